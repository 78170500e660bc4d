RTL mends and new layouts of release 3.3
========================================

Release 3.3 mends three defects of the RTL that the three designs share,
each found by a case at the ports, and builds a new layout of each design
from the mended RTL. The mends are in commit 9574127, the bench runs that
show them in the merge 9704db2, and the flow changes of the new layouts in
commit 0bcbe70. Slacks are the router's at the slow corner with the 1.2 GHz
constraints unless a line names sign-off.

The defects
-----------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
   * - A START decided one cycle before a start-of-frame beat completed
       with OKAY and set OVERRUN, yet the map stayed valid and the frame was
       corrected with it.
     - The command reaches the control unit a cycle after the window's
       decision. There the beat drops it, but the beat's map validity did
       not count the dropped command as a stopped work.
     - The command in that cycle marks the map invalid, as a running work
       does (``vgc_control``).
   * - A start-of-frame beat that stopped a work fired the lanes' gate
       assertions until the next work.
     - The gate closed after the abort's single cycle, while the operand
       and coefficient registers, loaded at every edge from the sequencer's
       registers that the abort clears, changed for two more edges.
     - The gate stays open four cycles after a reset or an abort
       (``vgc_estimator``).
   * - An access offered as a core reset ended got SLVERR but was carried
       out.
     - The slave answered from its copy of the core's reset, and the window
       took the request in its first cycle out of reset.
     - The window leaves a request that was raised when its reset ended
       until it falls (``vgc_window``).

The memory wrappers' read-data gates were read for the second cause. Their
enable is the registered read of the cycle before, the exact condition under
which the register loads, so they need no change.

Runs on the release 3.2 RTL
---------------------------

Each new check fails on the release 3.2 RTL in both designs, in Verilator
and in the simulator, and passes on the mended RTL:

.. code-block:: text

   windows:       START against a start of frame, beat 6 edges after the START handshake:
                  beat accepted at 586839: seen 4b233d2b..., expected 4bab3dcb...
                  ... STATUS 00000105, expected 00000101
   reset_core:    START taken -1 edges after a core reset's release between AXI4-Lite edges:
                  STATUS 00000002, expected 00000000
                  level-0 write taken -1 edges ...: read of 13ff8: 205c2df2, expected dfa3d20d
   start_command: START work stopped 256 edges after the command
                  %Error: vgc_lane.sv:137: Assertion failed in ...g_lane[2].u_lane.g_multiply[0]

The run ``abort_sweep``, outside the twelve, stops a START work at every edge
from 6 after the handshake to its end and the works of frames at 1 to 32,
78 to 81 and 279 to 283 edges after their last beat. On the release 3.2 RTL
it fails for works stopped 227 to 237, 252 to 262, 571 to 581, 596 to 606,
781 to 791, 925 to 935, 950 to 960, 1,135 to 1,145, 1,279 to 1,291, 1,304 to
1,316 and 1,481 to 1,491 edges after the START, and for a frame's work
stopped 279 to 283 edges after its last beat. A STATUS write and a window
read at the core reset's release pass on both RTLs, since neither leaves a
trace at the ports when it is wrongly carried out.

The final synthesized netlists have 44,291 cells in the mainline and the
compact derivative (release 3.2: 44,164) and 43,832 in the 4K derivative
(43,752), as sign-off's size check counts them.

Outstanding writes
------------------

The 4K derivative's survivors of release 3.2 included the mutant that holds
``s_axil_wready`` high (``vgc_axil.sv`` line 106), listed as changing no
outcome that the specification fixes. That was untrue: with the mutant the
slave takes a second write's data while the first write's data are still
held, and the second write is never answered. No run had offered a second
write's data while a first write was held. The ``windows`` run of both
benches now keeps writes outstanding: two addresses back to back on AW and
their data back to back on W, started in both phases of the slave's
readies, and data of two more writes offered ahead of their addresses
while a response is held with ``s_axil_bready`` low (commit 5c30b03). On a
copy of the RTL with the mutant, the ``windows`` run of both designs fails
in Verilator, and the other eleven runs pass. The mainline's ``windows`` run
fails the same way in the simulator:

.. code-block:: text

   ERROR windows: back-to-back writes: 2 addresses, 2 data and 1 responses of 2 writes after 2001 edges: the slave hangs
   ERROR windows: read of 00018: 00000022, expected 00000011 (known bits ffffffff)

The sign-off's function checks on the new bench (``--only
design,bench,coverage,mutants``) then caught 19 of the 4K derivative's 20
control mutants, where release 3.2's bench caught 18. The one survivor is
the row cache refilled during an uncorrected frame.

Layouts
-------

Every layout was built by ``make final`` at eight threads. The layouts in
this table are of the mended RTL of commit 9574127. The release 3.2
mainline was rebuilt from its own commit for comparison.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 3.2 mainline, rebuilt
     - Mainline, first run
     - Mainline
     - Compact, repair to zero
     - Compact
     - 4K
   * - placement
     - +19.9
     - +9.3
     - +25.0
     - +9.2
     - +9.2
     - +9.0
   * - clock trees
     - +6.1
     - +25.1
     - +5.1
     - +18.0
     - +18.0
     - +15.0
   * - detailed route, extracted
     - +28.3
     - -1.9
     - +27.9
     - -18.4
     - -18.4
     - +36.8
   * - after the ECO stage
     - +28.4
     - -95.9
     - +27.9
     - +0.9
     - +8.2
     - +36.9
   * - hold after the ECO stage
     - +10.1
     - +10.0
     - +7.4
     - +10.0
     - +10.0
     - +10.1
   * - register file entry flops east of the store strips
     - 118
     - 381
     - 138
     - 179
     - 179
     - none (no strip)

The first mainline run met setup after detailed routing within 2 ps, but the
ECO stage left -95.9 ps and slew up to 546 ps against the 320 ps limit. Every
failing path is a register file read from an entry that the placement put
east of both store strips. Repair put two buffers on one such read, from
(249, 164) um to the read decode at (155, 160) um, and judged them on
estimated wires. The router took that net south to y = 75 um to cross the
strips, 55 fF in all:

.. code-block:: text

   u_estimator.u_regfile.g_entry[13].value[10]$_DFF_P_/QN   65.45   407.12
   load_slew32211/Y (BUFx3_ASAP7_75t_R)      55.15 fF  307.39  534.47
   load_slew32212/Y (BUFx2_ASAP7_75t_R)      10.32 fF  311.80  846.27
   u_estimator.u_regfile.operand[88]$_DFF_P_/D                 1144.07
                                                  -95.86   slack (VIOLATED)

A second ECO round on the extracted layout reached +2.7 ps, but left three
slew violations of up to 466 ps, so the cause was taken at placement. The
first placement had left 80 entry flops outside the estimator band. The
chains, stitched by location, tied them to flops of the east band, and the
placement that the layout keeps pulled 381 east. A placement region for the
file was tried first. The placer treated it as a fence, setup at placement
fell to -4.2 ps and the trial global route overflowed along it, so it was
dropped. The scan stage now moves the entries that the first placement
leaves outside the band to the middle of the file before the chains are
stitched (see the floorplan notes, Register file placement). 85 were moved,
138 end east of the strips, and the routed layout keeps +27.9 ps.

The compact derivative's ECO stage repaired setup to zero and left its lanes
at +0.9 ps, which sign-off timed at +6.4 ps at 1.2 GHz. The ECO stage now
repairs to the 10 ps margin of the stages before it, which gives +8.2 ps on
the same routed layout. Its first placement left 19 entries outside the band,
and moving them gave -0.4 ps after the ECO stage, +1.7 ps with the margin,
so the move stays the mainline's. The 4K derivative's ECO stage, and the
mainline's with the moved entries, give byte-identical databases with the
margin. The 4K layout rebuilt with the final flow is byte for byte the one
whose figures were recorded.

Reset synchronizer
------------------

The figures of these layouts were recorded (commit a5db918) and whole
sign-off runs of four configurations started. The crossings check failed in
all three designs:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
         fail synchroniser/core_rst_n: core_rst_n to u_core_reset.logic_rst: stage 1 of 2
         (u_core_reset.logic_rst) must feed one flip-flop of its own clock and nothing else,
         and feeds u_axil.core_in_reset, u_control.alpha[0], u_control.alpha[1] and 664 more

Synthesis had mapped the input mux of the reset register (``scan_mode ?
~rst_n : ~stable_delayed``) as an OA222 that holds the mux's consensus term,
so with ``scan_mode`` held low the port still reached the register through
that term in the netlist's structure. Release 3.2's netlists had an AO32
without it. The bypass term is now a kept net, ``bypass_rst = scan_mode &
~rst_n``, that both reset registers OR in (commit b7b4a6c). In the new
netlists the register's input is an AO21 of ``~scan_mode`` and
``stable_delayed`` with ``bypass_rst``, which a NOR2 of ``~scan_mode`` and
the port drives. The runs were stopped and the three layouts built again.

Final layouts
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Mainline
     - Compact
     - 4K
   * - placement
     - +28.1
     - +19.9
     - +15.7
   * - clock trees
     - +9.3
     - +10.2
     - +18.2
   * - detailed route, extracted
     - +26.8
     - +8.5
     - +26.1
   * - after the ECO stage
     - +26.7
     - +9.8
     - +26.1
   * - hold after the ECO stage
     - +10.1
     - +10.1
     - +10.0
   * - hold buffers of the ECO stage
     - 921
     - 830
     - 632
   * - register file entry flops moved, and east of the strips
     - 115, 48
     - none moved, 116
     - no strip

Sign-off
--------

Each configuration then had a whole sign-off run with ``--record`` on the
layouts of commit b7b4a6c, up to six at a time with three or four cores
each, from commit 685f17f. ``--release`` refuses ``--record`` ("CI and
releases compare figures with the record; write it in a run of your own"),
so no release run was made.

.. code-block:: text

   SIGNOFF PASS vgc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc_4k: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc_4k_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vgc``
     - ``vgc_4k``
     - ``vgc_4k_1200``
   * - setup at SS, func
     - +106.7 ps
     - +108.7 ps
     - +32.7 ps
   * - hold at SS, TT and FF
     - +28.8, +16.3, +9.5 ps
     - +28.2, +16.5, +9.7 ps
     - the same
   * - scan shift and capture at SS
     - +623.7 and +2,593.5 ps
     - +601.7 and +2,655.2 ps
     - the same
   * - power at the workload
     - 47.7 mW
     - 50.8 mW
     - 51.8 mW
   * - static IR drop, VDD and VSS
     - 0.74% and 0.82%
     - 0.92% and 1.12%
     - 0.93% and 1.13%
   * - lines and branches covered
     - 99.8% and 99.7%
     - 99.8% and 99.7%
     - the same
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 30 of 30 (one set aside), 19 of 20
     - the same
   * - twelve bench runs in the bench check
     - 50 s
     - 63 s
     - 70 s

The mainline's survivors are the row cache's weight flag
(``vgc_rowcache.sv`` line 92), the pyramid store's read flag
(``vgc_sram_2048x39.sv`` line 35) and, in control logic, the row cache's
refill condition (line 271). The 4K derivative's one survivor is the row
cache refilled during an uncorrected frame (``vgc_control.sv`` line 76).
The own checks and the ECO stage's refusal tests pass on all three layouts.

The mainline's run at 1.2 GHz was stopped after 25 checks had passed,
with its final netlist's gate-level runs, mutants and DRC unfinished. Six
runs at once ran out of memory: the kernel ended the compact derivative's
first 1.1 GHz run at 12:36, with each run's main process holding about
6 GB. It was started again with four other runs
beside it. The final netlists' gate-level runs and the mutants then took
most of each run, the 4K derivative's runs about three hours on
the loaded machine. The compact derivative's runs were stopped at 14:12 to
leave the machine to the other runs, the 1.1 GHz run after
20 checks had passed (slack, power, ir, frozen and lvs among them) and the
1.2 GHz run after 11, which left the compact derivative without a
finished whole run until the release runs below. Its figures, and the mainline's at 1.2 GHz, were recorded
by runs of the figure checks (``--only bench,size,placement,routing,power,
timing --record``): setup +92.9 and +16.9 ps, hold +8.6 ps and 47.6 and
48.7 mW for the compact derivative, and setup +30.7 ps, hold +9.5 ps and
48.7 mW for the mainline at 1.2 GHz.

Release runs
------------

A clean checkout of commit df60278 with an empty build folder built the
three layouts with ``make final``, the three side by side with five
threads each. Each final DEF, netlist, SPEF and GDS equals byte for byte
the layout of the runs above. ``signoff run signoff/NAME.toml --release``
then judged each configuration on that checkout, up to five at a time with
two to eight cores each, each against its figures in ``runs/signoff.csv``.
The first starts of ``vgc_1200`` and ``vgc_compact_1200`` failed every
check at once, because the 1.2 GHz design description
(``build/LAYOUT/design_1200.json``, which ``make signoff-layout`` builds
first) had not been built; they were started again once ``make
grade-design`` had built it. The kernel ended the first run of ``vgc_4k``
for memory about eight minutes in, with four runs and the own checks on the
machine, and it was started again. The 4K derivative's run at
1.2 GHz, started with two cores, was joined at 19:59 by a second run of
the same configuration with eight cores in an output folder of its own;
that run passed at 21:00, and the first, then still in its final netlist's
gate-level runs, was stopped.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vgc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vgc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vgc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vgc_compact_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vgc_4k: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vgc_4k_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vgc_1200``
     - ``vgc_compact``
     - ``vgc_compact_1200``
   * - setup at SS, func
     - +30.7 ps
     - +92.9 ps
     - +16.9 ps
   * - hold at SS, TT and FF
     - +28.8, +16.3, +9.5 ps
     - +28.0, +17.1, +8.6 ps
     - the same
   * - scan shift and capture at SS
     - +623.7 and +2,593.5 ps
     - +670.8 and +2,605.5 ps
     - the same
   * - power at the workload
     - 48.7 mW
     - 47.6 mW
     - 48.7 mW
   * - static IR drop, VDD and VSS
     - 0.81% and 0.89%
     - 1.15% and 0.62%
     - 1.25% and 0.63%
   * - lines and branches covered
     - 99.8% and 99.7%
     - the same
     - the same
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - the same
     - the same
   * - twelve bench runs in the bench check
     - 36.8 s
     - 36.6 s
     - 35.0 s

The mainline's release run at 1.1 GHz and the 4K derivative's at both
grades gave the figures of their record runs (setup +106.7, +108.7 and
+32.7 ps, hold +9.5 and +9.7 ps, 47.7, 50.8 and 51.8 mW). Their twelve
bench runs took 34.1 s in the mainline and 41.8 and 41.9 s in the 4K
derivative, where the bench check notes that over 40 s slows the
gate-level runs and the mutants. The compact derivative's cell area in sign-off is 9,272.2 um\
:sup:`2`, and its own utilization check reads 9,264.9 um\ :sup:`2` of
cells without the fill. The survivors are those of the record runs. On the
same checkout, ``make own-checks`` and ``make test-eco-stages`` passed on
each layout:

.. code-block:: text

   floorplan check of vgc: 14 of 14 items hold, 0 open, 0 failed
   floorplan check of vgc_compact: 14 of 14 items hold, 0 open, 0 failed
   floorplan check of vgc_4k: 15 of 15 items hold, 0 open, 0 failed
   missing: stopped, Error: metal_eco.tcl, 130 tests/cases/eco_missing_spare.txt:3: spare spare_c00_nand2_1 is missing from the base layout
   taken: stopped, Error: metal_eco.tcl, 130 tests/cases/eco_valid.txt:3: spare spare_c01_inv_1 is taken: its pin A is on _011467_
   changed base layer: rejected, base layers differ: 11/0

Release runs with each layout's own sources
-------------------------------------------

At commit df60278 the 4K derivative's make, started by ``make signoff``
from the make of the mainline, takes the mainline's source list, and its
synthesis stops with "there is no module 'vgc_4k_top' to be a top"; the
release runs above started each layout's make on its own and did not meet
it. Commit ffd48fa assigns each layout's list in its own make. Three clean
checkouts of that commit, each with an empty build folder, ran ``make
signoff LAYOUTS=NAME THREADS=5 SIGNOFF_FLAGS="--release -j 5"`` side by
side, one for each layout, from 08:50 to between 13:02 and
13:21 on 2026-12-28. Each starts its layout's make from the make of the
mainline, as ``make signoff`` does. All three passed, the record check at
19 of 19 items (20 of 20 for the 4K derivative) in each configuration:

.. code-block:: text

   SIGNOFF PASS vgc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_compact_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_4k: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_4k_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   floorplan check of vgc_4k: 15 of 15 items hold, 0 open, 0 failed
   missing: passed, the stage refused the edit with Error: metal_eco.tcl, 130 tests/cases/eco_missing_spare_4k.txt:3: spare spare_c00_nand2_1 is missing from the base layout
   taken: passed, the stage refused the edit with Error: metal_eco.tcl, 130 tests/cases/eco_valid_4k.txt:4: spare spare_c01_inv_1 is taken: its pin A is on _011441_
   changed base layer: passed, the list rejected the base with base layers differ: 11/0
   sign-off of vgc_4k passed: both grades, own checks and ECO stage tests
   sign-off passed: vgc_4k

The mainline's and the compact derivative's own checks and ECO stage tests
passed in the same way (floorplan checks 14 of 14). With the three runs on
the machine, the twelve bench runs took 56 and 60 s in the mainline, 45 and
55 s in the compact derivative and 75 and 76 s in the 4K derivative, over
the 40 s of the bench check's note. A single ``make signoff`` of the three
layouts in turn was not run.

A CI run from a clean checkout of commit 898894c, started at the lowest
priority beside these runs, passed 28 of its 29 steps. The 4K derivative's
bench step failed: its ``banks`` run gave no verdict within sign-off's 10
minutes, and the step's twelve runs took 652 s in all. Another CI run of
the same commit passed, in 1594 s.
