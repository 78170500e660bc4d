Spare cells in the base layout
==============================

Release 2.1 is release 2.0 with spare cells in its base layers, so that a
late change of function can be made in the metal and via masks alone. The
RTL, testbench and model are unchanged (revision 2). The spare cells are
placed by the scan stage after its first global placement
(``flow/spares.tcl``) and kept from every later repair (see the floorplan,
Spare cells). All figures below are from the build in ``build/vgc`` of
commit 9d5601f, whose layout inputs are unchanged up to this record.

The plan as built
-----------------

.. code-block:: text

   spare_clusters.txt (scan stage)
     clusters 65, spare cells 1366
     register file region 125.8 102.4 173.2 153.5
   spare_cells.txt (make views)
     and2 122, ao22 122, buf 130, flop 122, inv 130, nand2 122, nor2 122,
     oa22 122, or2 122, tiehi 65, tielo 65, xor2 122
     flops by clock: axil_clk 6, core_clk 116
     1366 spare cells in 65 clusters, 2.30% of 59409 placed cells, taps and fill aside

Of the 65 clusters, 61 are whole (22 cells) and 4 are small (two inverters,
two buffers and the tie cells) in the kernel memories' middle channel. Seven
whole clusters stand beside the units where late changes land: three beside
the AXI4-Lite slave, three beside the control unit and one beside the map
write control, whose other two sites fell in the register file's region.
The other 54 were chosen by the logic area that they reach.

Distance from every logic cell to its nearest cluster:

.. code-block:: text

   distance from each of 58043 logic cells to its nearest cluster
      50th percentile    7.0 um
      90th percentile   15.2 um
      99th percentile   25.9 um
     100th percentile   32.6 um (input7607)
     98.53% within 25 um

The cells beyond 25 um stand in the north-east corner of the east band,
where the placer put part of lane 2's accumulator (about 273, 167 um), and
one input buffer at the south-west corner. No cell stands in the outer
channels between the kernel memories, which have no rows.

Free spares within 25 um of the logic that revision 3 changes, counted on
this layout before the ECO:

.. list-table::
   :header-rows: 1

   * - Logic
     - inv
     - and2
     - or2
     - nand2
     - nor2
     - ao22
     - axil_clk flops
     - core_clk flops
   * - CTRL logic of the AXI4-Lite slave
     - 26
     - 24
     - 24
     - 24
     - 24
     - 25
     - 4
     - 21
   * - shadow copy, MAP_VALID and map grid of the control unit
     - 16
     - 16
     - 15
     - 16
     - 16
     - 15
     - 2
     - 14
   * - map write enable register
     - 20
     - 20
     - 20
     - 20
     - 20
     - 19
     - 6
     - 13
   * - needed by the HOLD edit
     - 4
     - 3
     - 1
     - 1
     - 1
     - 5
     - 1
     - 1

The edit fits in each area's spares many times over. Its one ``axil_clk``
flop is the limit: the nearest stands 27.9 um from ENABLE and BYPASS.

Layout runs
-----------

Slacks are the router's at 0.833 ns, in ps, worst over the modes at the
slow and fast corners. Overflow is the placement stage's trial global
route, gcell edges over the routing reserve.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - Utilization
     - Outcome
   * - release 2.0
     - final
     - +30.6
     - 0
     - +8.4
     - 35
     - 54.8%
     - the reference
   * - 65 clusters chosen by the cells they reach
     - global route
     - -283.8
     - -6,530.3
     - -21.8
     - 1,204
     - 56% (router)
     - routed to -2.1 ps after the ECO stage; rejected
   * - 68 clusters chosen by logic area
     - placement
     - +11.9
     - 0
     -
     - 1,576
     -
     - rejected at placement
   * - 65 clusters chosen by logic area
     - final
     - +39.2
     - 0
     - +10.2
     - 9
     -
     - sign-off's netlist reader refused the tie nets' names
   * - the same, tie nets renamed (release 2.1)
     - final
     - +29.6
     - 0
     - +10.0
     - 9
     - 54.9%
     - SIGNOFF PASS at both grades

The first choice of sites weighed each candidate by the cells that it
reaches. That put about 26 clusters over the estimator band's densest
logic, around the register file, where every cluster's 42 tied inputs take
pin access. The trial global route at placement went from 35 to 1,204
edges over the reserve, the first global route overflowed 61,063 tracks
(22,151 in release 2.0, 23,226 in release 2.1), and setup read -283.8 ps at
global route. Sites
are now weighed by the logic area that they reach (3 um bins that hold any
cell), so the clusters spread evenly, about 21 um apart, and the same 65
clusters left 9 edges over the reserve. A probe with 68 clusters left 1,576
edges and a farthest cell 34.7 um away, so the count stayed at 65.

Sign-off's netlist reader refused that layout's final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\spare_c01_tiehi' because a signal with the same name was already created

The tie nets had the tie cells' own names. They are now ``spare_cNN_high``
and ``spare_cNN_low``. The renamed nets moved the placer's result a little:
global route read -42.5 ps (against -0.3), and the routed layout +29.6 ps.

Sign-off
--------

Whole runs of both configurations on the layout of commit 9d5601f, with
``--record`` (``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS vgc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

No check flagged the spare cells, so no configuration lists them. The
equivalence and RTL checks pass with the 122 spare flops in the chains and
the 1,244 unloaded logic spares and ties, and ``structure`` finds no
constant output or unread input among them. The project's own checks all
passed on this layout (``make own-checks``): scan chains traced through
11,760 flops and flushed, reset values known, insertion delay, SLVT share,
floorplan and register-file report.

Before and after
----------------

Release 2.0 figures are from its release runs (run record, 1.2 GHz speed
grade).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup at 1.2 GHz (SS, func)
     - +35.4 ps
     - +36.0 ps
   * - setup at 1.1 GHz (SS, func)
     - +111.4 ps
     - +112.0 ps
   * - hold at FF, both grades
     - +7.3 ps
     - +7.6 ps
   * - placed cells
     - 58,365
     - 59,409, of which 1,366 spares
   * - cell area
     - 9,101.7 um2
     - 9,136.7 um2
   * - utilization
     - 54.83%
     - 54.91%
   * - SLVT share (own check)
     - 11.77%
     - 7.24%
   * - power at 1.2 and 1.1 GHz (estimate)
     - 80.5 and 76.8 mW
     - 80.3 and 76.6 mW
   * - static IR drop (estimate)
     - 1.60%
     - 1.60% (11.2 mV)
   * - insertion delay, latest register at SS, TT and FF
     - 257.1, 192.2 and 158.6 ps
     - 251.0, 188.5 and 153.7 ps
   * - register file at SS: read and bypass setup
     - +122.4 and +185.5 ps
     - +79.0 and +86.5 ps
   * - register file at SS: read and bypass hold
     - +113.9 and +96.9 ps
     - +135.3 and +89.2 ps
   * - register file at FF: read and bypass hold
     - +49.8 and +46.1 ps
     - +64.0 and +45.9 ps
   * - wire length
     - 578,507 um
     - 601,651 um
   * - scan chains
     - 16, 429 to 748 flops
     - 16, 435 to 755 flops

The spare cells add 1,366 cells but only 35 um2 of cell area, since the
repair of this placement took fewer buffers than release 2.0's (placed
cells rose by 1,044). Wire length rose by 4%, most of it on M5 and M6. The
register file's read setup slack fell by 43 ps, because the clusters beside
its region lengthen its operand wires, and is still positive at both grades.

Release runs
------------

From a clean checkout of commit ea05d0d with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt the layout byte for byte (final
DEF compared with the build above) and judged it with the release bars, one
configuration at a time, with the record within 2% of the figures above:

.. code-block:: text

   SIGNOFF PASS vgc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

What failed or went unchecked
-----------------------------

- The two rejected layouts above, and the netlist reader's refusal of the
  tie nets' names.
- 1.47% of the logic cells lie beyond 25 um of a cluster, the farthest
  32.6 um. More clusters moved the placement into congestion, as the probe
  with 68 showed.
- The spare flops are protected from repair only after the clock tree is
  built. No repair before it changed one (all 122 are SDFHx1 in the final
  layout), but nothing stops it.
- Free and used spares are judged by their connections in the netlist; no
  check compares the spares' masters and places with the plan apart from
  the counts by kind in the report.
