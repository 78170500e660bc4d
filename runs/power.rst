Power recovery
==============

Release 2.1 drew 80.3 mW at 1.2 GHz and 76.6 mW at 1.1 GHz at the
``workload`` run, against the goals of release 3.0 of at most 55.0 and
53.0 mW (see the specification, Speed grades). Release 3.0 clocks each of the
nine memories through a gate of its own (specification, Memory clocking),
clocks the wrappers' read-data registers and the lanes' multiplier pipelines
through logic clock gates (specification, Logic clock gating), and is a new
base layout with spare cells. Before any change was made, the power of
release 2.1 was split by kind and by unit at both grades and the accesses of
each memory were counted, so that each change had its saving predicted
before its run. Every power figure rests on the memories' typical-only views
and stated powers and is an estimate.

Method
------

Sign-off writes the internal, switching and leakage power of each instance
to its power folder, and adds the stated memory powers (5 mW per 2048x39,
4 mW per 256x128 and 2 mW per 128x64, 35.0 mW for the nine) as a constant.
``make -f scripts/power.mk power-split POWER_RUN=FOLDER`` splits one such
run in the router, loaded as sign-off's power step loads its own: the same
Liberty, parasitics, port loads and activity, and the DEF that sign-off
wrote from the layout. The session gives every instance sign-off's power
again, within 0.0002 mW in all.

Sign-off's table does not separate a register's or a memory's clock pin
from its other pins, so the split takes their internal power again with
every other pin of the registers and memories held still, which leaves that
of the clock pins alone. Cells with a clock at an output are the clock tree,
and its ICG cells are the clock gates. Units are named by the hierarchy
prefix of the instance. Cells that synthesis flattened to the top and repair
buffers are shared out among the units that they feed. The clock-tree
buffers form a unit of their own.

The split fails when an input is missing, a line of the instance table cannot
be read or an instance is missing from it, or the parts miss sign-off's total
by more than 0.005 mW. ``make -f scripts/power.mk test-power-split`` runs it
on an instance table cut to 300,000 lines, on a run folder without
sign-off's clock report, and with the 2048x39 stated at 6.0 mW. Each was
refused on the release 2.1 run at 1.1 GHz:

.. code-block:: text

   FAIL power_split: .../cases/truncated/power/instances.tsv has no line for FILLER_497_2835 (299999 lines)
   FAIL power_split: no file .../cases/no_clocks/power/clocks.log
   FAIL power_split: the parts sum to 79.611 mW, and sign-off gives 76.611 mW

Release 2.1 is split from its whole sign-off runs, made from a clean checkout
of commit ea05d0d (SIGNOFF PASS at both grades). Release 3.0 is split from
the whole runs of its base layout (see `Sign-off`_), with ``POWER_RUN``
``build/vgc/signoff_1200`` and ``build/vgc/signoff``. Each split gave
sign-off's total again:

.. code-block:: text

   PASS power_split: vgc_1200 48.887 mW in parts against sign-off's 48.887 mW (build/power/split_r30_1200.txt)
   PASS power_split: vgc 47.831 mW in parts against sign-off's 47.831 mW (build/power/split_r30_1100.txt)

Split by kind
-------------

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - 1.1 GHz, release 2.1
     - 1.1 GHz, release 3.0
     - 1.2 GHz, release 2.1
     - 1.2 GHz, release 3.0
   * - Memory clock pins
     - 26.634
     - 0.634
     - 29.064
     - 0.692
   * - Memories, other pins
     - 0.019
     - 0.009
     - 0.021
     - 0.010
   * - Memories, stated power (constant)
     - 35.000
     - 35.000
     - 35.000
     - 35.000
   * - Clock-tree buffers
     - 4.470
     - 3.643
     - 4.878
     - 3.975
   * - Clock gates
     - 0.045
     - 0.062
     - 0.049
     - 0.068
   * - Register clock pins
     - 8.060
     - 6.068
     - 8.795
     - 6.621
   * - Registers, other pins
     - 0.430
     - 0.422
     - 0.470
     - 0.461
   * - Combinational cells
     - 0.693
     - 0.732
     - 0.757
     - 0.798
   * - Leakage
     - 1.260
     - 1.262
     - 1.260
     - 1.262
   * - All
     - 76.611
     - 47.831
     - 80.292
     - 48.887

Each memory's clock pin draws 1.345 pJ on each rising and each falling edge,
the same for all three macros in the kit's Liberty, which was 2.959 mW a
memory at 1.1 GHz and 3.229 mW at 1.2 GHz while every memory was clocked on
every cycle. The logic of release 2.1 (every cell but the macros) drew
13.80 and 15.05 mW, 91% of it in its clocking: register clock pins, clock
tree and clock gates. Of the register clock pins' 8.06 mW at 1.1 GHz,
7.69 mW was in registers whose clock passed no gate. The logic's leakage is
0.10 mW, half of it in SLVT cells, so no threshold voltage was worth
changing.

In release 3.0 a memory's clock pin draws power only in the cycles that
access it, 0.634 and 0.692 mW for the nine. The register clock pins fell by
1.99 and 2.17 mW with the lanes' and the read-data registers' gates, and the
clock-tree buffers by 0.83 and 0.90 mW, since the memory pins' own BUFx12f
buffers of release 2.1, clocked on every cycle, gave way to the gates, and the
lanes' subtrees now stop behind their gates. The 22 new gates (nine memory,
nine read-data and four lane gates) add 0.02 mW. The logic (every cell but
the macros) now draws 11.03 and 12.03 mW.

Split by unit
-------------

Units that draw at least 0.3 mW at either grade in either release are listed,
and the rest are summed. The memories' row holds the macros with their stated
power, their gates and their wrappers' registers.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - 1.1 GHz, release 2.1
     - 1.1 GHz, release 3.0
     - 1.2 GHz, release 2.1
     - 1.2 GHz, release 3.0
   * - ``u_ingress``
     - 0.430
     - 0.433
     - 0.469
     - 0.472
   * - ``u_front``
     - 0.931
     - 0.928
     - 1.016
     - 1.012
   * - ``u_estimator.g_lane[0..3]``
     - 1.554
     - 0.534
     - 1.693
     - 0.581
   * - ``u_estimator.u_regfile``
     - 0.430
     - 0.457
     - 0.468
     - 0.496
   * - ``u_estimator.u_sequencer``
     - 0.775
     - 0.791
     - 0.846
     - 0.862
   * - ``u_estimator.u_recombine``
     - 0.562
     - 0.564
     - 0.613
     - 0.615
   * - ``u_estimator.u_pyramid``
     - 0.285
     - 0.292
     - 0.311
     - 0.318
   * - ``u_correct``
     - 0.895
     - 0.890
     - 0.977
     - 0.970
   * - ``u_rowcache``
     - 0.667
     - 0.669
     - 0.728
     - 0.730
   * - ``u_egress``
     - 0.442
     - 0.483
     - 0.481
     - 0.527
   * - ``u_axil``
     - 0.316
     - 0.317
     - 0.345
     - 0.345
   * - ``u_window``
     - 0.352
     - 0.355
     - 0.384
     - 0.387
   * - memories (nine macros, gates and wrappers' registers)
     - 63.904
     - 36.880
     - 66.434
     - 36.945
   * - clock tree
     - 4.474
     - 3.646
     - 4.882
     - 3.979
   * - other units (coefficient buffer, loader, the estimator's own registers,
       control, reset synchronizers, spare cells)
     - 0.592
     - 0.593
     - 0.646
     - 0.646
   * - All
     - 76.609
     - 47.832
     - 80.293
     - 48.885

The lanes fell from 1.55 to 0.53 mW at 1.1 GHz and from 1.69 to 0.58 mW at
1.2 GHz, the memories from 63.90 to 36.88 mW and from 66.43 to 36.95 mW, and
the clock tree from 4.47 to 3.65 mW and from 4.88 to 3.98 mW. Every other
unit moved by less than 0.05 mW, the egress unit the most (+0.05 mW), with
the new layout's tree and repair.

Memory accesses in the workload run
-----------------------------------

``make -f scripts/power.mk power-counts`` runs the bench's ``workload`` test
with a counting module (``scripts/access_count.sv``) bound beside the locked
bench into each SRAM wrapper, the estimator and the top. It counts the
cycles in which each wrapper's ``en`` is high, and of them those that read,
the cycles in which the estimator is busy and those in which a beat enters.
The run was made at commit 83e7b8a and passed (estimate 126,070 cycles,
latency 7, stalls 0) in 623,821 cycles. The counts are the same at 0.833 ns
and on the revision 2 RTL of commit ea05d0d, since neither the map hold nor
the gates move an access.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Accesses
     - Share of cycles
     - Reads
     - Writes
   * - ``u_column_memory`` (column accumulators)
     - 128x64
     - 12,304
     - 1.97%
     - 6,160
     - 6,144
   * - ``u_row_memory`` (row cache)
     - 128x64
     - 3,480
     - 0.56%
     - 3,336
     - 144
   * - ``u_level0_memory`` (level-0 store)
     - 2048x39
     - 58,344
     - 9.35%
     - 54,240
     - 4,104
   * - ``u_pyramid_memory`` (pyramid store)
     - 2048x39
     - 21,844
     - 3.50%
     - 20,450
     - 1,394
   * - ``u_map_memory`` (glare map)
     - 2048x39
     - 6,336
     - 1.02%
     - 4,272
     - 2,064
   * - ``g_kernel[0].u_kernel_memory`` (kernels, level 0)
     - 256x128
     - 17,243
     - 2.76%
     - 16,383
     - 860
   * - ``g_kernel[1].u_kernel_memory`` (kernels, level 1)
     - 256x128
     - 7,095
     - 1.14%
     - 6,235
     - 860
   * - ``g_kernel[2].u_kernel_memory`` (kernels, level 2)
     - 256x128
     - 4,042
     - 0.65%
     - 3,182
     - 860
   * - ``g_kernel[3].u_kernel_memory`` (kernels, level 3)
     - 256x128
     - 2,924
     - 0.47%
     - 2,064
     - 860
   * - All nine
     -
     - 133,612
     - 2.38%
     - 116,322
     - 17,290

The last row's share is of the nine memories' cycles together. The
estimator is busy for 130,465 cycles (20.9%), and 196,608 beats enter
(31.5% of the cycles).

Predictions
-----------

Given the counts (``POWER_COUNTS``), the split writes these predictions at
the run's own clock and activity. A memory clocked only on the cycles that
access it keeps its clock pin's power in its share of accessed cycles and
saves the rest:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Gated, 1.1 GHz
     - Saving, 1.1 GHz
     - Gated, 1.2 GHz
     - Saving, 1.2 GHz
   * - ``u_column_memory``
     - 0.058
     - 2.901
     - 0.064
     - 3.166
   * - ``u_row_memory``
     - 0.017
     - 2.943
     - 0.018
     - 3.211
   * - ``u_level0_memory``
     - 0.277
     - 2.683
     - 0.302
     - 2.927
   * - ``u_pyramid_memory``
     - 0.104
     - 2.856
     - 0.113
     - 3.116
   * - ``u_map_memory``
     - 0.030
     - 2.929
     - 0.033
     - 3.196
   * - ``g_kernel[0].u_kernel_memory``
     - 0.082
     - 2.877
     - 0.089
     - 3.140
   * - ``g_kernel[1].u_kernel_memory``
     - 0.034
     - 2.926
     - 0.037
     - 3.193
   * - ``g_kernel[2].u_kernel_memory``
     - 0.019
     - 2.940
     - 0.021
     - 3.208
   * - ``g_kernel[3].u_kernel_memory``
     - 0.014
     - 2.945
     - 0.015
     - 3.214
   * - All nine
     - 0.634
     - 26.000
     - 0.692
     - 28.372

The nine ICGx5 gates were expected to cost about 0.005 mW, and the net from
each gate to its pin, which switches on access cycles alone, to save about
0.1 mW more. Release 2.1 with the memory gates alone was therefore predicted
at 50.5 mW at 1.1 GHz and 51.8 mW at 1.2 GHz.

A unit gated while it is idle saves its ungated registers' clock pins and
the leaf buffers that drive them in its idle share of the cycles: 79.1% for
the estimator's units, which are idle while the estimator is not busy, and
68.5% for the pixel path's, while no beat enters. The pixel path's figures
are a ceiling, since its gates must stay open through the gaps of a frame
and the close of each block row.

.. list-table::
   :header-rows: 1

   * - Unit
     - Saving, 1.1 GHz
     - Saving, 1.2 GHz
   * - ``u_estimator.g_lane[0..3]``
     - 1.404
     - 1.532
   * - ``u_estimator.u_regfile``
     - 0.364
     - 0.397
   * - ``u_estimator.u_sequencer``
     - 0.770
     - 0.840
   * - ``u_estimator.u_recombine``
     - 0.602
     - 0.657
   * - ``u_estimator.u_pyramid``
     - 0.313
     - 0.342
   * - ``u_estimator.u_coefbuf``
     - 0.242
     - 0.264
   * - ``u_estimator.u_loader``
     - 0.125
     - 0.136
   * - ``u_ingress``
     - 0.324
     - 0.354
   * - ``u_front``
     - 0.766
     - 0.836
   * - ``u_correct``
     - 0.699
     - 0.763
   * - ``u_rowcache``
     - 0.632
     - 0.690
   * - ``u_egress``
     - 0.031
     - 0.034

The read-data register of each memory wrapper was clocked on every cycle and
loaded only on the cycle after a read. Clocked only on that cycle, the nine
would save 1.020 mW at 1.1 GHz and 1.113 mW at 1.2 GHz, from 0.05 to 0.19 mW
a wrapper (the kernel memories' 128-bit registers the most).

Only the lanes (1.40 and 1.53 mW) and the read-data registers (1.02 and
1.11 mW) had about 1 mW or more at stake, and these two were gated
(specification, Logic clock gating). Every other unit had less than 1 mW at
stake, and the pixel path must stay clocked through the gaps of a frame.

Memory clock trial
------------------

Before the base layout was built, the block was placed and clocked with the
nine memory gates at 0.833 ns, the 1.2 GHz constraints that the base layout
is built with. The trial ran in ``build/trial`` from commit 331c939 (RTL of
commit d68c5ad, memory gates without the logic gates) through synthesis,
floorplan, scan, placement and the clock tree stage with its repair. Its
figures come from ``make -f scripts/reports.mk report-memory-clocks
MEMORY_CLOCK_DB=build/trial/cts.odb``, one session a corner, on wires
estimated from the placement. They are estimates, since nothing was routed
and the memories have typical views only.

The floorplan fixes each gate on the free sites nearest its memory's clock
pin, 2.5 to 3.4 um away at the kernel memories, the column accumulators and
the row cache, and about 10.9 um away at the three strips, whose pin-side
keep-out is 10 um wide. The clock tree stage feeds each gate from the tree
buffer that brings its memory pin nearest the mean arrival of the memory's
registers, so the gate's clock pin arrives earlier than those registers by
the gate's delay, 52.1 to 67.4 ps at SS, and the enable is timed against the
period less that delay.

Skew is the memory pin's arrival less the mean arrival of the registers that
drive its inputs or capture its outputs. Hold is the worst of the memory's
address, write enable, write data and chip enable inputs. Times are in ps.

.. list-table::
   :header-rows: 1

   * - Memory
     - Enable setup, SS
     - Hold into the memory, FF
     - Skew, SS
     - Skew, FF
     - Insertion, SS
     - Slew, SS
   * - ``u_column_memory``
     - +174.7
     - +18.1
     - +0.7
     - +1.8
     - 238.4
     - 52.7
   * - ``u_level0_memory``
     - +288.3
     - +18.2
     - -4.5
     - -6.2
     - 230.6
     - 60.9
   * - ``u_pyramid_memory``
     - +348.8
     - +23.1
     - -3.9
     - -2.5
     - 232.4
     - 60.0
   * - ``u_map_memory``
     - +141.8
     - +15.2
     - -7.3
     - -4.1
     - 227.2
     - 61.8
   * - ``u_row_memory``
     - +163.1
     - +18.0
     - +1.6
     - -3.2
     - 237.8
     - 52.7
   * - ``g_kernel[0].u_kernel_memory``
     - +297.3
     - +16.1
     - +11.3
     - -0.5
     - 249.9
     - 53.8
   * - ``g_kernel[1].u_kernel_memory``
     - +391.3
     - +16.9
     - +0.3
     - -1.4
     - 240.5
     - 52.9
   * - ``g_kernel[2].u_kernel_memory``
     - +376.2
     - +12.4
     - +1.1
     - -0.4
     - 241.0
     - 52.9
   * - ``g_kernel[3].u_kernel_memory``
     - +357.9
     - +19.5
     - +14.5
     - +3.1
     - 254.3
     - 53.0

Every enable met its setup at SS. The thinnest was the glare map's,
+141.8 ps from ``u_control.phase[1]``, so no enable had to be computed a
cycle earlier. The memory pins arrived within -7.3 to +14.5 ps of their
registers at SS, about as the buffered memory pins of the release 2.1 tree
did. Their slew was at most 61.8 ps at SS and 44.0 ps at TT, far inside the
memories' characterization of 227 ps. Release 2.1 was read from the clock
tree database of the release 2.2 build with the same report:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Release 2.1, BUFx12f at each memory pin
     - Trial, ICGx5 at each memory pin
   * - memory pin against its registers, SS
     - -5.2 to +13.3
     - -7.3 to +14.5
   * - memory pin against its registers, FF
     - -0.9 to +6.2
     - -6.2 to +3.1
   * - worst hold into a memory, FF
     - +12.4
     - +12.4
   * - latest memory pin, SS, TT and FF
     - 248.3, 180.6, 145.7
     - 254.3, 186.2, 148.7
   * - largest memory pin slew, SS, TT and FF
     - 40.0, 33.7, 30.6
     - 61.8, 44.0, 35.0
   * - worst enable setup, SS
     - no gate
     - +141.8

After the tree's repair the whole design read +29.1 ps of setup and +9.6 ps
of hold in the router's timing (``cts_timing.txt``).

Base layout
-----------

The base layout was built in ``build/vgc`` by ``make final`` from the flow
of commit aa8a67b on the RTL of commit 189bc75 (revision 3 with the memory
and logic gates), in about 4 minutes. Its final DEF equals, byte for byte, the
one built in ``build/base`` from the same commit. The reports below are the
flow's, in the router's timing at 0.833 ns, worst over the modes at the slow
and fast corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Gcell edges over the routing reserve
   * - placement, with its trial global route
     - +19.9
     -
     - 308, all with free tracks (release 2.1: 9)
   * - global route, before repair
     - -61.7 (TNS -1,085.7)
     - -5.6
     - 120, all with free tracks (release 2.1: 21)
   * - global route, after repair
     - +26.5
     - +10.0
     - 312, all with free tracks (release 2.1: 16)
   * - detailed route, extracted
     - +28.3
     - +3.7
     - 0 routing violations
   * - final, after the ECO stage's repair on extracted wires
     - +28.4
     - +10.1
     - 0 routing violations

The overflow over the reserve is higher than in release 2.1 because more
wires cross the strips: 1,132 nets cross strips B and C against about 860
before, since 38% of the lanes' registers now land west of the strips with
the lanes' gates. Every such edge still has free tracks,
and the detailed route left no violation.

Layouts before this one decided the register file's keep-out and its read
margin. All are in ``build/runs-kept``:

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL
     - Edges over the reserve at placement
     - Setup, final (ps)
     - Register file read setup, SS (ps)
     - Outcome
   * - keep-out box from the file up to the lanes
     - memory gates only
     - 19
     - +25.3
     - +102.8
     - 93.5% of logic cells within 25 um of a cluster, and ``scan_out[13]``
       on a spare flop (see below). The keep-out was cut to a corridor and
       chain ends kept off spares (commit b24deff).
   * - keep-out of the entries, read addresses and a corridor to the lanes
     - memory gates only
     - 8
     - +34.6
     - +90.9
     - 98.0% within 25 um. The read margin was added (commit 28ab4a6).
   * - the same with 100 ps of read margin in the placed-wire setup repair,
       two layouts
     - memory gates only
     - 14 and 12
     - +28.8 and +38.5
     - +124.6 and +130.0
     - Commit 28ab4a6. The second was measured for power (see
       `Sign-off`_).
   * - the same flow with the logic gates
     - commit 189bc75
     - 118
     - +30.6
     - +94.9
     - The routed strip crossings lost up to 57 ps. The margin was held in
       every repair (commit 1b6c383).
   * - read margin in every repair
     - commit 189bc75
     - 118
     - +27.7
     - +147.7
     - The corridor lay empty inside the file, and the glare map's pin
       drifted to +38.4 ps. The corridor was redrawn and the feeds chosen
       again (commit d5a1048).
   * - base layout
     - commit 189bc75
     - 308
     - +28.4
     - +119.5
     - Kept.

The read setup of release 2.1 (+79.0 ps) and of the first layouts (+90.9 to
+102.8 ps) was lost in the read decode and the wire across the strips, not
to the clusters beside the file. Every setup repair now holds the operand
registers to 100 ps more than the rest, through a pin uncertainty set for the
repair alone, which neither the constraints nor sign-off see. Clusters are
also kept off the file's read region and a corridor from the file to the
operand registers. The routed read setup at SS is +119.5 ps and the bypass
setup +161.6 ps, and read hold at FF +55.3 ps (``make -f scripts/reports.mk
report-regfile``):

.. code-block:: text

   read    setup    119.5       156  u_estimator.u_sequencer.read_entry[12]$_DFF_P_/QN -> u_estimator.u_regfile.operand[95]$_DFF_P_/D
   bypass  setup    161.6       156  u_estimator.u_recombine.coarse_tag_entry[14]$_DFF_P_/QN -> u_estimator.u_regfile.operand[93]$_DFF_P_/D
   read    hold      55.3       156  u_estimator.u_regfile.g_entry[36].value[19]$_DFF_P_/QN -> u_estimator.u_regfile.operand[58]$_DFF_P_/D   (FF)

Memory clock gates
~~~~~~~~~~~~~~~~~~

The memory gates stand 2.5 to 3.4 um from the clock pins of the kernel
memories, the column accumulators and the row cache, and about 10.9 um from
those of the three strips. ``make -f scripts/reports.mk report-memory-clocks``
on the final layout, with its extraction, gives these figures (ps):

.. list-table::
   :header-rows: 1

   * - Memory
     - Enable setup, SS
     - Hold into the memory, FF
     - Skew, SS
     - Skew, FF
     - Insertion, SS
     - Slew, SS
   * - ``u_column_memory``
     - +174.6
     - +19.3
     - +6.1
     - +1.0
     - 250.2
     - 53.6
   * - ``u_level0_memory``
     - +243.1
     - +23.1
     - +2.7
     - +3.1
     - 241.8
     - 56.9
   * - ``u_pyramid_memory``
     - +382.4
     - +29.3
     - -16.7
     - -14.5
     - 229.2
     - 56.9
   * - ``u_map_memory``
     - +184.7
     - +23.9
     - -7.0
     - -4.0
     - 236.9
     - 57.6
   * - ``u_row_memory``
     - +186.5
     - +19.7
     - +2.3
     - +3.2
     - 246.4
     - 53.5
   * - ``g_kernel[0].u_kernel_memory``
     - +363.1
     - +18.1
     - +8.4
     - +0.4
     - 252.5
     - 54.0
   * - ``g_kernel[1].u_kernel_memory``
     - +361.9
     - +18.1
     - +6.4
     - -2.5
     - 251.2
     - 53.7
   * - ``g_kernel[2].u_kernel_memory``
     - +356.0
     - +15.7
     - +11.7
     - +2.0
     - 254.6
     - 53.9
   * - ``g_kernel[3].u_kernel_memory``
     - +363.2
     - +16.9
     - +17.5
     - +4.8
     - 263.6
     - 53.9

The worst enable is the column accumulators', +174.6 ps at SS from
``u_window.select[0]``. The gate delay is 57.3 to 60.6 ps at SS. The memory
pins land -16.7 to +17.5 ps from their registers at SS, wider than release
2.1's -5.2 to +13.3 ps, and hold into the memories keeps at least +15.7 ps
at FF. The largest memory pin slew is 57.6, 39.7 and 30.4 ps at SS, TT and
FF, and the latest memory pin arrives at 263.6, 190.9 and 149.8 ps.

Spare cells
~~~~~~~~~~~

.. code-block:: text

   1366 spare cells in 65 clusters, 2.26% of 60334 placed cells, taps and fill aside
   distance from each of 58968 logic cells to its nearest cluster
      50th percentile    6.9 um (hold22762)
      90th percentile   15.4 um (_069643_)
      99th percentile   28.0 um (_071798_)
     100th percentile   46.0 um (rebuffer15592)
     97.59% within 25 um

Release 2.1 had 98.53% within 25 um, the farthest at 32.6 um. The farthest
cells now are hold and rebuffer cells at the west edge, about 19 to 36 um
east and 47 to 61 um north, which repair put there after the clusters were
placed. The six ``axil_clk`` spare flops stand 1.5 to 9.4 um from the nearest
configuration register of the AXI4-Lite slave and 6.0 to 13.0 um from the
centre of those registers. In release 2.1 the nearest stood 27.9 um from the
ENABLE and BYPASS registers of CTRL. The spare flops are marked as not to be
touched from the scan stage on and freed only while the tree builder runs,
and all 1,366 spares reach the final layout unmoved and unchanged.

No scan chain begins or ends on a spare flop. In the first layout above a
chain ended on one, whose pins repair may not touch, and left
``scan_out[13]`` without a buffer. Sign-off's electrical group failed there
at 1.1 GHz:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 325 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[13]

Own checks
~~~~~~~~~~

``make own-checks`` passed on the base layout:

.. code-block:: text

   PASS slvt_share: 7.03 % of 60334 cells are SLVT, limit 35 %
   PASS scan_chains: 16 chains traced through 11762 scan flops
   PASS scan_shift: 16 chains of 11762 flops, flush and 1512 pseudo-random bits a chain arrive intact after each chain's length
   PASS reset_x: every control output known for 400 cycles after release      (RTL)
   PASS reset_x: every control output known for 400 cycles after release      (final netlist)
   PASS insertion_SS: every clock arrival at most 350 ps, the latest 270.5 ps
   PASS insertion_FF: every clock arrival at most 350 ps, the latest 165.0 ps
   PASS insertion_TT: every clock arrival at most 350 ps, the latest 203.2 ps
   floorplan check: 13 of 13 items hold, 0 open, 0 failed
   PASS regfile_SS: 2076 named cells, 753.86 um2, worst read and bypass slack 115.8 ps
   PASS regfile_FF: 2076 named cells, 753.86 um2, worst read and bypass slack 55.3 ps

The insertion check takes the nine memory clock pins with the registers. Its
latest sink is a register at every corner, and the memory pins' latest is
263.6, 190.9 and 149.8 ps. ``make test-eco-stages`` ran the metal-only ECO
stage's refusal tests on this base:

.. code-block:: text

   missing: stopped, Error: metal_eco.tcl, 130 tests/cases/eco_missing_spare.txt:3: spare spare_c00_nand2_1 is missing from the base layout
   valid: made on build/vgc/final.odb, metal-only edit: 2 spare cells, 1 new nets, 4 nets to route
   taken: stopped, Error: metal_eco.tcl, 130 tests/cases/eco_valid.txt:3: spare spare_c01_inv_1 is taken: its pin A is on _011463_
   changed base layer: rejected, base layers differ: 11/0

Sign-off
--------

A power-only sign-off run at 1.2 GHz on the third layout of the table above
(commit 28ab4a6, memory gates without the logic gates) measured the memory
gates alone, against 51.8 mW predicted:

.. code-block:: text

   PASS  power        4 of 4 items passed, 959 s
   figures: power_mw=51.879

Its goals group ended in an error, since a run of one group measures none
of the bench's or the layout's figures that the goals also read.

On the base layout, runs of the timing groups (``--only
slack,electrical,clocks``) passed at both grades before the whole runs:

.. code-block:: text

   figures: period_ns=0.833 setup_slack_ns=0.035581 hold_slack_ns=0.010061
   SIGNOFF PARTIAL vgc_1200 (not signed off): 3 passed; not run: ...
   figures: period_ns=0.909 setup_slack_ns=0.11158 hold_slack_ns=0.010061
   SIGNOFF PARTIAL vgc (not signed off): 3 passed; not run: ...

Setup is +35.6 ps at 1.2 GHz and +111.6 ps at 1.1 GHz (release 2.1: +36.0
and +112.0 ps), and hold +10.1 ps at FF at both grades.

The whole runs then ran one at a time on the base layout, with ``--record``
(``runs/signoff.csv``): ``signoff run signoff/vgc_1200.toml --record --out
build/vgc/signoff_1200`` in about 42 minutes and ``signoff run
signoff/vgc.toml --record --out build/vgc/signoff`` in about 44. Both passed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  bench        16 of 16 items passed, 104 s
   PASS  placement    4 of 4 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  frozen       4 of 4 items passed, 193 s
   PASS  grid         7 of 7 items passed, 276 s
   PASS  crossings    6 of 6 items passed, 317 s
   PASS  lvs          7 of 7 items passed, 379 s
   PASS  electrical   19 of 19 items passed, 401 s
   PASS  parasitics   3 of 3 items passed, 406 s
   PASS  corners      14 of 14 items passed, 410 s
   PASS  slack        54 of 54 items passed, 411 s
   PASS  rtl          7 of 7 items passed, 494 s
   PASS  constrained  26 of 26 items passed, 857 s
   PASS  exceptions   3 of 3 items passed, 858 s
   PASS  clocks       24 of 24 items passed, 858 s
   PASS  sdc          33 of 33 items passed, 858 s
   PASS  power        4 of 4 items passed, 1308 s
   PASS  routing      6 of 6 items passed, 1414 s
   PASS  ir           2 of 2 items passed, 1656 s
   PASS  macros       15 of 15 items passed, 1656 s
   PASS  drc          3 of 3 items passed, 1751 s
   PASS  mutants      2 of 2 items passed, 2038 s
   PASS  gatesim      24 of 24 items passed, 2490 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vgc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run at 1.1 GHz passed the same checks with the same counts of items:

.. code-block:: text

   SIGNOFF PASS vgc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Their figures and the power goals:

.. code-block:: text

   figures: ... cell_area_um2=9195.6 wire_length_um=6.2534e+05 power_mw=48.887 period_ns=0.833 setup_slack_ns=0.035581 hold_slack_ns=0.010061 ...
   power_mw pass 48.887 (at most 55)
   figures: ... cell_area_um2=9195.6 wire_length_um=6.2534e+05 power_mw=47.831 period_ns=0.909 setup_slack_ns=0.11158 hold_slack_ns=0.010061 ...
   power_mw pass 47.831 (at most 53)

The bench's figures are unchanged (estimate 126,070 cycles, latency 7,
stalls 0, close 3,374), since no gate moves a cycle. The mutants check caught
27 of 30 mutants over all modules and 19 of 20 in control logic at both
grades, one more than release 2.1's 26 of 30. Static IR drop is 0.74% at
1.2 GHz and 0.69% at 1.1 GHz, against 1.60% and 1.52% in release 2.1.

From a clean checkout of commit 3b8d0ec, which records these figures, with
an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the
layout in about five minutes. Its final DEF equals, byte for byte, the one
judged above. It then ran both configurations one at a time with the release
bars, each comparing its figures with the recorded ones, and the own checks
and the ECO stage's refusal tests on the same layout:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vgc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first start of that run was stopped, because the clean checkout's copy of
the locked files beside it was an older one and the lock check failed. The
copy was replaced, and the run started again from an empty build folder.

Predicted and measured
----------------------

Each change is measured as the parts of the split that it acts on, release
3.0 against release 2.1, in mW:

.. list-table::
   :header-rows: 1

   * - Change
     - Parts measured
     - Predicted, 1.1 GHz
     - Measured, 1.1 GHz
     - Predicted, 1.2 GHz
     - Measured, 1.2 GHz
   * - memory gates
     - memory clock pins
     - 26.00
     - 26.00
     - 28.37
     - 28.37
   * - memory gates
     - the memories' share of the clock tree
     - about 0.1
     - 0.67
     - about 0.1
     - 0.73
   * - read-data gates
     - read-data register clock pins
     - 1.02
     - 1.02
     - 1.11
     - 1.11
   * - lane gates
     - the lanes' register clock pins and share of the clock tree, less
       their gates
     - 1.40
     - 1.47
     - 1.53
     - 1.61
   * - the rest of the block
     - every other part
     - 0
     - -0.38
     - 0
     - -0.41
   * - block
     - sign-off's power
     - 48.1
     - 47.83
     - 49.2
     - 48.89

The clock pins of the memories and of the read-data registers are measured
as predicted, to the digit, because sign-off's activity comes from the same
``workload`` run as the counts, and a gated clock pin switches in exactly
the cycles that the counts found. The power-only run of the memory gates
alone (51.879 mW at 1.2 GHz against 51.8 mW) agreed as well.

Three parts differ. The memories' share of the clock tree fell by 0.67 and
0.73 mW, not about 0.1 mW: the prediction counted only the switching of the
net from each gate to its memory, while the gates also replaced the nine
BUFx12f buffers of release 2.1 that drove the memory pins on every cycle
(0.20 mW at 1.2 GHz) and took the read-data registers' leaf buffers behind
their gates. The lanes saved 1.47 and 1.61 mW against 1.40 and 1.53 mW: their
clock pins saved 0.99 and 1.08 mW, as predicted, and their share of the
clock tree 0.49 and 0.53 mW against the 0.41 and 0.45 mW predicted for the
leaf buffers alone, since the whole subtree behind each lane's gate now
stops with it. The rest of the block rose by 0.38 and 0.41 mW, most of it
the other units' share of the new layout's clock tree (+0.36 mW at 1.2 GHz)
and the egress unit and register file (+0.05 and +0.03 mW). The block as a
whole came 0.3 mW under the prediction at both grades, 5.2 and 6.1 mW under
the goals of 53.0 and 55.0 mW.

Before and after
----------------

Release 2.1's figures are from its whole runs from a clean checkout of
commit ea05d0d, its own checks and its run record (spare cells). Powers are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - power at 1.2 GHz, goal 55.0 mW
     - 80.29 mW
     - 48.89 mW
   * - power at 1.1 GHz, goal 53.0 mW
     - 76.61 mW
     - 47.83 mW
   * - of it the memories' stated power, both grades
     - 35.00 mW
     - 35.00 mW
   * - of it the memory clock pins, 1.2 and 1.1 GHz
     - 29.06 and 26.63 mW
     - 0.69 and 0.63 mW
   * - of it the logic (every cell but the macros), 1.2 and 1.1 GHz
     - 15.05 and 13.80 mW
     - 12.03 and 11.03 mW
   * - of it the clock tree, gates and register clock pins, 1.2 and 1.1 GHz
     - 13.72 and 12.58 mW
     - 10.66 and 9.77 mW
   * - setup at 1.2 GHz (SS, func)
     - +36.0 ps
     - +35.6 ps
   * - setup at 1.1 GHz (SS, func)
     - +112.0 ps
     - +111.6 ps
   * - hold at FF, both grades
     - +7.6 ps
     - +10.1 ps
   * - insertion delay, latest sink at SS, TT and FF (own check)
     - 251.0, 188.5 and 153.7 ps
     - 270.5, 203.2 and 165.0 ps
   * - insertion delay, latest memory pin at SS, TT and FF
     - 243.5, 177.6 and 141.1 ps
     - 263.6, 190.9 and 149.8 ps
   * - memory pins against their registers at SS
     - -5.2 to +13.3 ps
     - -16.7 to +17.5 ps
   * - SLVT share (own check)
     - 7.24%
     - 7.03%
   * - placed cells
     - 59,409, of which 1,366 spares
     - 60,334, of which 1,366 spares
   * - cell area
     - 9,136.7 um2
     - 9,195.6 um2
   * - utilization
     - 54.91%
     - 55.03%
   * - register file cell area
     - 753.30 um2
     - 753.86 um2
   * - register file at SS: read and bypass setup
     - +79.0 and +86.5 ps
     - +119.5 and +161.6 ps
   * - register file at SS: read and bypass hold
     - +135.3 and +89.2 ps
     - +122.7 and +115.8 ps
   * - register file at FF: read and bypass hold
     - +64.0 and +45.9 ps
     - +55.3 and +60.3 ps
   * - wire length
     - 601,651 um
     - 625,341 um
   * - static IR drop at 1.2 GHz
     - 1.60% (11.2 mV)
     - 0.74% (5.2 mV)
   * - logic cells within 25 um of a spare cluster, and the farthest
     - 98.53%, 32.6 um
     - 97.59%, 46.0 um
   * - median distance to a spare cluster
     - 7.0 um
     - 6.9 um
   * - ``axil_clk`` spare flops from the configuration registers
     - 27.9 um from ENABLE and BYPASS at the nearest
     - 1.5 to 9.4 um from the nearest register
   * - scan chains
     - 16, 435 to 755 flops
     - 16, 436 to 756 flops
   * - mutants caught, all and control logic
     - 26 of 30 and 19 of 20
     - 27 of 30 and 19 of 20

The gates took 31.4 mW at 1.2 GHz and 28.8 mW at 1.1 GHz off the block. The
new layout costs 59 um2 of cells and 4% more wire, with more nets across the
strips, and keeps the setup slack of release 2.1 within 0.4 ps. The
insertion delay rose by about 20 ps at SS and stays 80 ps inside the
specification's limit of 350 ps.

What failed or went unchecked
-----------------------------

- Sign-off's clock slew check reads the register clock pins (11,762 of the
  tree's 11,771), not the nine memory clock pins. Their slew (at most 57.6,
  39.7 and 30.4 ps at SS, TT and FF) comes from the flow's memory clock
  report alone, which no check holds to a limit.
- The mutants check has a new survivor in lane 0, ``operand_valid`` loaded
  with ``read_valid`` stuck at 1 (``vgc_lane.sv`` line 55), new with the
  lanes' gates and not analysed. It stays open with the other three
  survivors (see Verification, Logic clock gates).
- The RTL check's equivalence is not a full proof at one compare point, which
  rests on 20,000 random cycles
  (``u_estimator.u_sequencer.u_zone.partial[50]``).
- Every power figure, the IR drop and every timing figure through a memory
  rest on the memories' typical-only views and stated powers, and are
  estimates.
- 2.41% of the logic cells lie beyond 25 um of a spare cluster, the farthest
  46.0 um, against 1.47% and 32.6 um in release 2.1. They are hold and
  rebuffer cells at the west edge that repair placed after the clusters.
- The register file's read margin is a pin uncertainty set in the setup
  repair alone, so neither the constraints nor sign-off hold the file to it.
  Sign-off judges the file's paths against the ordinary margins.
- The global route of the base layout left 312 gcell edges over the routing
  reserve after repair, against 16 in release 2.1. All have free tracks, and
  the detailed route left no violation.
