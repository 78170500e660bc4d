1.2 GHz speed grade
===================

Release 2.0 is one layout, built for the 1.2 GHz grade (``core_clk`` at
0.833 ns, ``axil_clk`` at 1.666 ns) and signed off at both grades. Its RTL,
testbench and model are revision 2, the correction bypass of release 1.1,
now in the mainline. The release build was a clean clone of commit 4aea386
with an empty build folder. ``make signoff SIGNOFF_FLAGS=--record`` built
the layout from synthesis, ran ``signoff/vgc.toml`` (1.1 GHz) and
``signoff/vgc_1200.toml`` (1.2 GHz) on it, and then the project's own
checks. The same final DEF (sha256 ``117377eb…``) came out of two earlier
builds of the same scripts in the work tree, so the build repeats exactly.

Measurement before design
-------------------------

The revision 2 netlist was synthesized with the 0.833 ns constraints and
placed in the release floorplan, with the release pins, scan flops and
clock gates, and timed with ideal clocks, 5% derates and 27 ps of setup
uncertainty (``make measure``, on the release build). Slew, load and fanout
were repaired as the placement stage repairs them, and setup was not
repaired. The ready path of the egress was timed first:

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by core_clk)
   Endpoint: u_egress.u_output_gate.u_icg
                   46.7    0.2  660.8 v u_egress.u_output_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                                 97.4   slack (MET)

Before setup repair, 223 endpoints failed at the slow corner. A first
measurement, on the first layout below, whose pins came from the pin placer,
had found 99 (worst -162.5 ps, in the pyramid's average). With the release
pins the placement differs throughout, and the list is this:

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Endpoints
     - Ending in
     - Starting in
     - Worst path
   * - -267.0
     - 54
     - pyramid
     - pyramid
     - tag to the 2 x 2 sum
   * - -257.8
     - 4
     - pyramid
     - level-0 store wrapper
     - read data to the final sum
   * - -171.7
     - 15
     - coefficient buffer
     - sequencer
     - tap select to the lane coefficients
   * - -143.2
     - 33
     - recombination
     - recombination
     - result lane to the blend difference
   * - -97.5
     - 10
     - zone unit
     - zone unit
     - squares to their sum
   * - -76.1
     - 23
     - lanes
     - coefficient buffer
     - coefficient to the partial products
   * - -62.4
     - 17
     - kernel memory wrappers
     - kernel memory wrappers
     - read pending to the read data register
   * - -59.6
     - 1
     - coefficient buffer
     - kernel memory wrappers
     - read data to the next word
   * - -57.6
     - 24
     - lanes
     - lanes
     - partial products to the product
   * - -38.8 to -4.9
     - 42
     - zone unit, lanes, recombination, register file, correction, front
       end
     - sequencer, register file, lanes, recombination, row cache, front
       end, correction
     - among them the row cache queue to the correction's running sum
       (-21.1 ps, 8 endpoints) and the front end's block area (-20.6 ps)

Most of these are paths of the estimate, whose cycles are cheap, and a few
are on the pixel path and the front end, whose cycle timing is frozen. The
placement stage's repair (sizing, buffering and threshold swaps) closed all
of them:

.. code-block:: text

   worst slack max 13.4
   Design area 24940 um^2 53% utilization.

So no RTL change was made for the grade. Every later stage kept the
slack, and the sign-off at 0.833 ns found the worst path in the lanes'
accumulation (below), so no path called for a pipeline stage. The estimate
keeps its 126,070 cycles and the pixel path its 7.

Layout runs
-----------

Both runs start from synthesis at 0.833 ns. Slacks are the flow's own, in
ps, at the slow and fast corner over func, shift and capture, from
estimates before routing and extraction after it. Overflow counts gcell
edges short of tracks, with those over the routing reserve in brackets.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - Utilization
     - SLVT
     - Cells
   * - first layout, pins from the pin placer
     - placement
     - +15.1
     - 0
     -
     -
     - 53%
     - 5.0%
     - 50,984
   * -
     - clock trees, repaired
     - +25.0
     - 0
     - +9.4
     -
     - 54%
     -
     -
   * -
     - routed
     - +23.1
     - 0
     - +7.9
     -
     - 55%
     -
     -
   * -
     - final
     - +23.1
     - 0
     - +9.0
     -
     - 55%
     -
     -
   * - release 2.0, pins from the release 1.1 footprint
     - placement
     - +13.4
     - 0
     -
     - 0 (35)
     - 53%
     - 6.2%
     - 51,043
   * -
     - clock trees, repaired
     - +24.7
     - 0
     - +10.0
     -
     - 54%
     -
     -
   * -
     - routed
     - +30.6
     - 0
     - -1.3
     - 0 (17)
     - 55%
     -
     -
   * -
     - final, after the ECO stage's hold repair
     - +30.6
     - 0
     - +8.4
     -
     - 55%
     - 11.8%
     - 58,365

The routed layout of release 2.0 (``make layout-image``) keeps the three
memory strips, the kernel memories along the south edge and the two small
memories of release 1.1:

.. image:: ../doc/images/vgc_layout.png
   :width: 480
   :alt: routed layout of release 2.0

The first layout placed its pins with the pin placer, as release 1.0 did,
and so moved them. The frozen check against the release 1.1 footprint
failed:

.. code-block:: text

   fail pins: 345 changes: axil_rst_n (was M5 104.736 172.986 104.76 173.07, is M5 104.064 172.986 104.088 173.07), ...
   fail pin_order: 312 changes: ...

The floorplan now takes every signal pin from the footprint of the release
1.1 layout, and the scan stitcher leaves the scan pins where they are. With
one pin cut out of a scratch copy of the footprint, the floorplan stopped:

.. code-block:: text

   Error: floorplan.tcl, 265 port m_axis_tdata[0] has 0 pins after the footprint is read

The frozen check then passed with no change of ports, pins, pin order or
outline. ``make compare-pins`` held the hand-off LEF of the release 2.0
layout to the hand-off LEF of release 1.1 (size, and each pin's direction,
use, layers and rectangles), and failed on a copy with one pin moved by
48 nm:

.. code-block:: text

   PASS size 276.912 x 173.07 um and 356 pins the same as .../release-1.1/views/vgc.lef
   FAIL 1 differences between .../release-1.1/views/vgc.lef and /tmp/moved.lef

Sign-off
--------

``make signoff`` in the clean clone gave:

.. code-block:: text

   SIGNOFF PASS vgc: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vgc_1200 (not signed off): 28 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults, record
           fail final/test=edges: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

Lock was not applicable to the first run, because the clone had no lock
beside it at first. The 1.2 GHz run was started while a release run of the
1.1 GHz grade and the hand-off views shared the machine, at a load of about
30 on 15 cores. Its edges run on the final netlist, which took 855 to 868 s
in the 1.1 GHz run on a quieter machine (and 832 s in release 1.1), had no
verdict after the check's 20 minutes, and the release run of the 1.1 GHz
grade failed in the same way. Both configurations now set ``patience = 2``,
which doubles every tool's time-out and changes no check. The 1.2 GHz
configuration, run again on the same layout from commit 3294150, gave:

.. code-block:: text

   SIGNOFF PASS vgc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release runs of both configurations on the same layout, one at a time,
from commit 91c1faa, which adds the recorded figures of both grades and
changes no input of the layout, gave:

.. code-block:: text

   SIGNOFF PASS vgc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each compared its figures with ``runs/signoff.csv`` (record 19 of 19).

Worst paths of the 1.2 GHz grade at SS:

.. code-block:: text

   +35.4  u_estimator.g_lane[2].u_lane.product_first[2]$_DFF_P_/QN -> u_estimator.g_lane[2].u_lane.accumulator[87]$_DFF_P_/D
   +43.4  u_axil.config_height[0]$_DFFE_PP_/QN -> u_control.last_line[12]$_DFF_P_/D
   +43.7  u_estimator.g_lane[2].u_lane.product_first[2]$_DFF_P_/QN -> u_estimator.g_lane[2].u_lane.accumulator[78]$_DFF_P_/D
   +47.9  u_estimator.u_sequencer.u_zone.square[0]$_DFF_P_/QN -> u_estimator.u_sequencer.u_zone.total[14]$_DFF_P_/D
  +129.1  m_axis_tready -> u_egress.u_output_gate.u_icg/ENA
  +146.5  u_egress.m_axis_tdata[28]$_DFF_P_/QN -> m_axis_tdata[28]
  +224.3  s_axis_tdata[67] -> u_ingress.in_data[67]$_DFF_P_/D

Paths through the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories have typical-only timing views, so every slack below is an
estimate. Each read ends at the wrapper's register beside the memory, and
each write starts at a register of the window or the unit that owns the
port. Worst slack in ps in func at 1.2 GHz:

.. list-table::
   :header-rows: 1

   * - Memory
     - Read, macro to wrapper register
     - Write, register to macro pins
   * - level-0 store
     - +424.2
     - +127.1 (window select to the address)
   * - pyramid store
     - +349.0
     - +146.9
   * - glare map
     - +413.7
     - +167.1 (control to the chip enable)
   * - kernel memories
     - +339.9
     - +224.0
   * - column accumulators
     - +445.5
     - +186.9
   * - row cache
     - +361.2
     - +156.8

Hold into the memories' pins is at least +68.3 ps at SS (kernel write
data).

The read paths keep +339.9 ps or more at SS, so a memory at SS would
have to be that much slower than its 10% derated typical view before one
failed.

Own checks
----------

.. code-block:: text

   PASS slvt_share: 11.77 % of 58365 cells are SLVT, limit 35 %
   PASS scan_chains: 16 chains traced through 11638 scan flops
   PASS scan_shift: 16 chains of 11638 flops, flush and 1496 pseudo-random bits a chain arrive intact after each chain's length
   PASS reset_x: every control output known for 400 cycles after release
   PASS insertion_SS: every clock arrival at most 350 ps, the latest 257.1 ps
   PASS insertion_FF: every clock arrival at most 350 ps, the latest 158.6 ps
   PASS insertion_TT: every clock arrival at most 350 ps, the latest 192.2 ps
   floorplan check: 13 of 13 items hold, 0 open, 0 failed
   PASS regfile_SS: 2076 named cells, 754.33 um2, worst read and bypass slack 96.9 ps
   PASS regfile_FF: 2076 named cells, 754.33 um2, worst read and bypass slack 46.1 ps

The register-file report is made with the 1.2 GHz constraints. It gives
setup and hold apart:

.. code-block:: text

   corner SS
     group   check    slack endpoints  start -> end
     read    setup    122.4       156  u_estimator.u_sequencer.read_entry[5]$_DFF_P_/QN -> u_estimator.u_regfile.operand[23]$_DFF_P_/D
     read    hold     113.9       156  u_estimator.u_regfile.g_entry[31].value[36]$_DFF_P_/QN -> u_estimator.u_regfile.operand[75]$_DFF_P_/D
     bypass  setup    185.5       156  u_pyramid_memory.rdata[7]$_DFFE_PP_/QN -> u_estimator.u_regfile.operand[85]$_DFF_P_/D
     bypass  hold      96.9       156  u_pyramid_memory.rdata[23]$_DFFE_PP_/QN -> u_estimator.u_regfile.operand[62]$_DFF_P_/D
   corner FF
     read    setup    440.9       156  u_estimator.u_sequencer.read_entry[2]$_DFF_P_/QN -> u_estimator.u_regfile.operand[23]$_DFF_P_/D
     read    hold      49.8       156  u_estimator.u_regfile.g_entry[32].value[23]$_DFF_P_/QN -> u_estimator.u_regfile.operand[140]$_DFF_P_/D
     bypass  setup    462.5       156  u_pyramid_memory.rdata[10]$_DFFE_PP_/QN -> u_estimator.u_regfile.operand[88]$_DFF_P_/D
     bypass  hold      46.1       156  u_pyramid_memory.rdata[23]$_DFFE_PP_/QN -> u_estimator.u_regfile.operand[62]$_DFF_P_/D

The read setup slack at SS is +122.4 ps against the +85 ps that the plan
scaled from release 1.1.

Before and after
----------------

Release 1.1 is the bypass ECO layout, judged at 1.1 GHz. Release 2.0 is
judged at both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 1.1 GHz
     - Release 2.0 at 1.1 GHz
     - Release 2.0 at 1.2 GHz
   * - setup slack, func at SS (ps)
     - +36.6
     - +111.4
     - +35.4
   * - hold slack, worst over modes at FF (ps)
     - +9.8
     - +7.3
     - +7.3
   * - cells, synthesized and placed
     - 44,701 and 58,316
     - 45,749 and 58,365
     - the same layout
   * - cell area without taps and fill (um\ :sup:`2`)
     - 8,996.3
     - 9,101.7
     - the same layout
   * - SLVT share of the final cells (own check)
     - 7.4%
     - 11.8%
     - the same layout
   * - power at the workload (mW, estimate)
     - 76.6
     - 76.8
     - 80.5
   * - latest clock arrival at SS, TT and FF (ps, own check)
     - 235.9, 174.8 and 142.7
     - 257.1, 192.2 and 158.6
     - the same layout
   * - register file, read and bypass setup slack at SS (ps)
     - +160.9 and +169.7
     - not reported (76 ps more than at 1.2 GHz)
     - +122.4 and +185.5
   * - register file, read and bypass hold slack at FF (ps)
     - +59.4 and +69.9
     - +49.8 and +46.1
     - +49.8 and +46.1
   * - estimate, cycles from START
     - 126,070
     - 126,070
     - 126,070
   * - wire length (um)
     - 581,010
     - 578,507
     - the same layout
   * - static IR drop (estimate)
     - 1.51%
     - 1.52%
     - 1.60%

What failed or was not checked
------------------------------

- The first layout at 0.833 ns failed the frozen check on its pins, as
  above.
- A first whole sign-off at 1.2 GHz was started on the first layout, and
  the layout was rebuilt under it by a later make call. Its figures are not
  used.
- The gate-level edges run timed out in both configurations while two whole
  runs shared the machine, as above. A later release run of the 1.1 GHz
  grade, started beside the second 1.2 GHz run, was ended by the kernel for
  want of memory after six minutes. Whole runs are now made one at a time.
- Hold at FF has +7.3 ps of slack, less than release 1.1's +9.8 ps.
- Timing, power and drop through the memories rest on their typical-only
  views, so those figures are estimates.
- No pipeline stage was tried, so the area and power that one would save
  are not known.
