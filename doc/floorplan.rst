Floorplan, clocks and power
===========================

The block is laid out in the order in which the pixels flow. Beats enter at
the west edge, cross the three long 2048x39 memories that stand north to
south through the core, and leave at the east edge. The estimator sits
between the level-0 store and the other two long memories, with its kernel
memories along the south edge and the AXI4-Lite slave under the clock and
register pins at the north. Figures marked as estimates rest on the plan's
cell area, on the kit's typical-only memory models or on hand calculation.
Measured figures are kept in the run records.

The layout is built for the 1.2 GHz grade and signed off at both grades.
The outline, the positions of the macros, the power grid, the taps, the
placement density of 0.6 and the clock tree plan are those of release 1.1.
Nothing was moved, because the first layout at 0.833 ns met timing with
them. What changed is the way the pins are placed, as given in `Pins`_.
Release 2.1 adds spare cells to the same floorplan, as given in
`Spare cells`_, and changes nothing else. Release 3.0 adds a clock gate
beside each memory's clock pin and feeds the memories' clocks through
these gates, as given in `Memory clock gates`_, and changes where the spare
cells stand and how they are kept. Release 3.1 adds a second layout of
the same design in a narrower outline, as given in `Compact derivative
(release 3.1)`_, and leaves the mainline's floorplan as it is. Release 3.2
adds the 4K derivative, a second design with twelve smaller memories in an
outline of its own, as given in `4K derivative (release 3.2)`_, and leaves
both layouts of release 3.1 as they are. Release 3.3 keeps the mainline's
register file in the estimator band, as given in `Register file
placement`_.

Macros
------

Sizes are those of the kit's LEF abstracts. Every memory has its signal pins
on the M4 layer along its west edge, with the read data at the south end,
then the write data, and the address, control and clock pins at the north
end. The supply pins are horizontal M4 stripes across the whole macro, which
is obstructed on M1 to M4.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Size (um)
     - Count
     - Area (um\ :sup:`2`)
   * - ``fakeram7_2048x39``
     - level-0 store, pyramid store, glare map
     - 20.33 x 166.60
     - 3
     - 10,160.9
   * - ``fakeram_256x128``
     - kernel memories
     - 16.72 x 84.00
     - 4
     - 5,617.9
   * - ``fakeram7_128x64``
     - column accumulators, row cache
     - 16.72 x 21.60
     - 2
     - 722.3
   * - Total
     -
     -
     - 9
     - 16,501.2

Outline
-------

The outline is a rectangle of 1.6 : 1, sized so that the cells of the scan
netlist and the macros fill 52% of the core. It was derived by that rule from
the synthesis of the frozen RTL and then frozen with it, so the floorplan
keeps the die and core below whatever the synthesized area. The goal on die
area in the sign-off limits (at most 47,926 um\ :sup:`2`) holds it there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen outline
   * - Core
     - 274.752 x 170.910 um (5,088 sites of 0.054 um by 633 rows of 0.27 um),
       46,958 um\ :sup:`2`
   * - Die
     - 276.912 x 173.070 um, 47,925 um\ :sup:`2`, 1.6000 : 1
   * - Margin from die to core
     - 1.08 um on every side (4 rows, 20 sites)

The strips are 166.6 um long and must stand north to south over the full core
height (see `Macro placement`_), so the core needs at least 618 rows. At 633
rows each strip stands on the south or north edge of the core with 4.3 um to
the other. The margins leave the pin shapes outside the rows and the strips'
ends.

Placement, the clock tree, hold buffers and timing repair add cell area after
the scan netlist (10 to 25% in the flow's runs), which the free area of the
core absorbs. The floorplan check holds the die and core to the frozen
figures, and fails when cells and macros fill less than 50% or more than 58%
of the core. A synthesis outside that band needs a new outline and a new
freeze.

Macro placement
---------------

The long memories stand north to south in the R0 or MY orientation. Turned
by 90 degrees, they would bring their M4 pin squares onto a vertical edge
that M4 cannot reach cleanly. R0 and MY also keep the clock pin 1.9 um below
the memory's north end, near the clock roots, where MX or R180 would put it
at the south. R0 has the pins on the west side and MY on the east side.

Every macro keeps a 2 um halo, widened to 10 um on its pin side. The wider
side leaves room for pin access and for the hold buffers on the memory
inputs, about five for each input (estimate). The halo is left out where a
long memory meets the north or south edge of the core.

The core is divided into five bands. The three logic bands share the width
left beside the strips (213.762 um) in the ratio 36 : 120 : 50, an estimate
of their units' needs, and each strip's west edge is snapped to the site
grid. A pin-side channel is taken from the band that it faces. The table
gives the bands as built, in die coordinates. The floorplan stage compares
the nine memory origins with those of the release 1.1 footprint and stops on
any difference.

.. list-table::
   :header-rows: 1

   * - Band, west to east
     - Starts at (um)
     - Width (um)
     - Contents
   * - West
     - 1.080
     - 37.368
     - stream-in pins and registers, ``vgc_ingress``, ``vgc_front``, column
       accumulators
   * - Strip A
     - 38.448
     - 20.330
     - level-0 store, MY, pins east
   * - Estimator
     - 58.778
     - 124.498
     - AXI4-Lite slave under the north pins, register file with the lanes
       around it, coefficient buffer, kernel memories along the south edge,
       the transport registers of the pixel path
   * - Strips B and C
     - 183.276
     - 40.660
     - pyramid store, R0, pins west, abutting the glare map, MY, pins east
   * - East
     - 223.936
     - 51.896
     - row cache, ``vgc_rowcache``, ``vgc_correct``, ``vgc_egress``,
       stream-out pins
   * - Core
     - 1.080
     - 274.752
     -

The level-0 store faces the estimator, which reads it. The front end writes it
over the strip on M5 and above. The pyramid store faces the estimator too,
and the glare map faces the east band, whose row cache reads it during every
frame. The column accumulators stand at mid-height against the west side of
strip A, with their pins west toward the front end. The row cache stands at
mid-height in the middle of the east band, with its pins west toward the
glare map.

The four kernel memories take 66.88 um of the estimator band's south edge and
84 um of its height. They stand as two back-to-back pairs (R0 beside MY), so
each pair has its pins on its two outer sides. Each pair stands 10 um from
the strip beside it, so the pin sides of strip A and of the west pair share
one 10 um channel, and those of strip B and the east pair another. These
outer channels are halo over their whole width and have no rows. The rest
of the band, 37.6 um in the layout, is the middle channel. It takes the
inner pin sides of both pairs, keeps 17.6 um of rows between their halos
for the logic at the inner kernel pins, and leads north to the coefficient
buffer. Above the kernel memories and their halo,
about 80.9 um by 100 um remain for the register file, the lanes and the rest
of the estimator. This area is the densest in the block and the main
congestion risk.

The pixel bus crosses the strips on M6. Its two transport registers stand in
the estimator band, so no hop between registers is longer than about 110 um.

Pins
----

Every signal pin takes its layer, shape and position from a footprint of the
release 1.1 layout (``flow/footprint_release_1_1.def``), which
``scripts/footprint.py`` generates from that layout's final DEF. The
footprint holds the die, the rows joined across the macros, the nine
memories and its 356 pins, which are the 354 signal pins of the table below
and the two supply pins. The floorplan stops if a port has no pin or a pin
of the footprint names no port. The scan stitcher orders the chains and
leaves the scan pins in place. Chains are cut west to east, and
``scan_in[i]`` and ``scan_out[i]`` serve the i-th chain from the west.

Both sign-off configurations freeze the ports, pin shapes, pin order and
outline against the footprint. The first layout at 0.833 ns took its pins
from the pin placer and failed that check with 345 moved pins and 312
changes of pin order. Taking the pins from the footprint closed it.

Pins on the west and east edges use M4, and those on the north and south
edges use M5. No pin stands in front of a macro.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - stream in
     - 100
     - spread over the edge
   * - East
     - stream out
     - 100
     - spread over the edge
   * - North
     - AXI4-Lite (116), clocks and resets (4)
     - 120
     - within the estimator band, clocks at the centre of the edge
   * - South
     - scan
     - 34
     - below the west and east bands
   * - Total
     -
     - 354
     -

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layers
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - rails on every row boundary
   * - M5
     - vertical
     - straps that tie the rails and cross the macros' M4 supply pins
   * - M6
     - horizontal
     - straps
   * - M8
     - horizontal
     - mesh
   * - M9
     - vertical
     - mesh, whose straps over the full height are the block's ``VDD`` and
       ``VSS`` pins

M7 carries signals only, and the vias from M6 to M8 pass through it. The
static drop on each supply net is limited to 3% of the supply. The drop is
measured at the typical corner (0.70 V), which gives 21 mV on ``VDD`` and
21 mV on ``VSS``, fed from the M9 pins. The memories are taken at the powers
that the limits give, and the cells at the power of the workload run.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current at 0.70 V (mA)
     - Area (um\ :sup:`2`)
     - Current density (uA/um\ :sup:`2`)
   * - each ``fakeram7_2048x39``
     - 5
     - 7.1
     - 3,387
     - 2.1
   * - each ``fakeram_256x128``
     - 4
     - 5.7
     - 1,404
     - 4.1
   * - each ``fakeram7_128x64``
     - 2
     - 2.9
     - 361
     - 7.9
   * - all nine memories
     - 35
     - 50
     - 16,501
     -
   * - cells (estimate)
     - 30
     - 43
     - 28,046 free
     - 1.5
   * - block (estimate)
     - 65
     - 93
     - 44,548
     -

The small memories draw the densest current, so the straps over the column
accumulators and the row cache are at least as dense as over the cells. The
block's drop counts from its M9 pins, and the drop in the chip's grid down
to them comes on top.

Clocks
------

``core_clk`` and ``axil_clk`` enter side by side at the centre of the north
edge. Each tree runs a trunk south on M7 and branches east and west on M6,
which cross the strips, so both sides of every strip are reached without a
detour around its ends. The farthest registers lie about 300 um of wire from
the root (133.5 um across and 166.9 um down). The memories' clock pins hang
on the register tree, through a clock gate of their own from release 3.0 on,
so each memory is clocked with the registers that feed it and read it.
Flops, clock gates and clock buffers are LVT, and at most 35% of all cells
are SLVT.

Both trees are planned at about 280 ps of insertion delay at the slow
corner (estimate). That leaves 70 ps under the limit of 350 ps, which holds
for both clocks at every corner, and the typical and fast corners are
quicker. The arrivals of the routed layout are reported with the hand-off
views (see :doc:`integration`). The estimate for
the ``core_clk`` tree uses the kit's LVT buffers at moderate load.

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay at the slow corner (estimate, ps)
   * - trunk to the band centres, three buffers
     - 130
   * - branches to the leaf clusters, two buffers
     - 80
   * - clock gate with its leaf load
     - 60
   * - leaf wiring
     - 10
   * - total
     - 280

The ``axil_clk`` tree drives only the AXI4-Lite slave and its register bank,
which stand near the root, so it is built with added delay to the arrival of
the ``core_clk`` tree. Paths between the domains share no part of the two
trees, and any difference between their arrivals comes off those paths'
budget. The registers at the ports are kept near the mean arrival of their
clock, and the clock pins' slew is held within 60 ps at the typical corner.

Memory clock gates
------------------

From release 3.0 on, each memory's clock pin is driven by a clock gate of
its own, a drive-5 cell (see :doc:`microarchitecture`, Memory clock
gates). The floorplan fixes each gate on the free sites nearest its
memory's clock pin, outside the keep-outs, and keeps the gate and its output
net from every repair, so the wire to the pin stays a few micrometres long.
The floorplan stops where a memory's clock pin is not driven by a gate of
its own.

The memory pin must arrive with the registers that drive the memory's
inputs or capture its outputs, as it did when it hung on the tree itself,
so the gate's clock pin must arrive earlier than those registers by the
gate's own delay. The clock tree stage takes the gates off the tree while
the tree builder runs, so that the builder gives them no branch of their
own, and then feeds each gate from a buffer of the register tree. A gate is
first fed from the nearest buffer. The buffers within 60 um are then ranked
by how near their arrival plus the gate's delay comes to the mean arrival
of the memory's registers, and the best three are tried in turn on the
estimated wires. The gate keeps the feed whose memory pin lands nearest that
mean, each um from the gate counting as 0.1 ps. A second round ranks the
buffers again from the gate's delay at the best feed so far, because the
nearest buffer can drive the gate with a slow edge that overstates that
delay. The stage writes each memory's feed, gate delay and skew against its
registers at the slow corner to its report ``cts_memory_clocks.txt``.

Since the gate's clock pin arrives earlier by the gate's delay, the gate's
enable is timed against the period less that delay. Where an enable path
falls short, its enable is to be computed a cycle earlier and registered,
without changing the cycle of any access. ``make -f scripts/reports.mk
report-memory-clocks`` reports the enable slack, the hold into the memories
and the memory pins' arrival and slew at the slow, typical and fast
corners, on a placed or routed database.

The memory clock trial, in the run record of the power recovery, placed and
clocked the block with the gates at 0.833 ns and read that report ahead of
the base layout. It ran the flow of commit 331c939, before the second round
of ranking, on estimated wires. The release 3.0 base layout (flow of commit
aa8a67b, RTL of commit 189bc75) was read with the same report after routing,
with its extraction. Both are estimates, because the memories have
typical-corner views only:

.. list-table::
   :header-rows: 1

   * - Figure
     - Memory clock trial
     - Release 3.0 base layout, routed
   * - gate from the memory's clock pin
     - 2.5 to 3.4 um at the kernel memories, the column accumulators and
       the row cache, about 10.9 um at the three strips, whose pin-side
       keep-out is 10 um wide
     - the same
   * - gate delay, SS
     - 52.1 to 67.4 ps
     - 57.3 to 60.6 ps
   * - enable setup slack, SS
     - +141.8 ps (glare map, from ``u_control.phase[1]``) to +391.3 ps
     - +174.6 ps (column accumulators, from ``u_window.select[0]``) to
       +382.4 ps
   * - memory pin against the mean of its registers, SS and FF
     - -7.3 to +14.5 ps and -6.2 to +3.1 ps
     - -16.7 to +17.5 ps and -14.5 to +4.8 ps
   * - worst hold into a memory, FF
     - +12.4 ps
     - +15.7 ps
   * - latest memory pin, SS, TT and FF
     - 254.3, 186.2 and 148.7 ps
     - 263.6, 190.9 and 149.8 ps
   * - largest memory pin slew, SS, TT and FF
     - 61.8, 44.0 and 35.0 ps
     - 57.6, 39.7 and 30.4 ps

Every enable met its setup at SS in both, so no enable is computed a cycle
earlier. The memory pins' slew stays well inside the memories'
characterization of 227 ps, and at TT within the 60 ps held at clock pins
(see `Clocks`_). The routed memory pins stand further from their registers
than release 2.1's buffered pins (-5.2 to +13.3 ps at SS), and the latest
memory pin stays 86 ps inside the 350 ps limit at SS.

Timing budgets
--------------

The register-file read, from the address register through the 48-to-1
multiplexer and the bypass to the operand register, and the lane multiplier
set the clock. The budgets below are what each kind of path has inside the
block at each speed grade. The layout is built to the budgets of the
1.2 GHz grade, and the 1.1 GHz grade has wider ones. External delays count
from the mean clock arrival at the registers, so the insertion delay takes
nothing from them. Setup uncertainty is 27 ps, and on-chip variation is 5%,
early and late, on cells and nets.

At a port, the register's clock can arrive 5% of its 280 ps from the mean,
which costs 14 ps, and the path inside is derated by 5%, so the derated
budget is (budget - 14) / 1.05. Between registers of one clock, launch and
capture share the trunk, and the clock paths that they do not share cost
about 20 ps of derate (estimate, and twice what release 1.1 assumed). At
0.833 ns this leaves 833 - 27 - 20 = 786 ps, and about 749 ps of library
delay after the 5% late derate on data cells and nets. Between the two
clocks no tree is shared, which costs 28 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside (ps)
     - Clock period, 1.1 and 1.2 GHz (ps)
     - Inside, after uncertainty, 1.1 and 1.2 GHz (ps)
     - Inside, after variation, 1.1 and 1.2 GHz (ps, estimate)
   * - stream inputs, ``m_axis_tready`` to the output register enables,
       stream outputs
     - 360
     - 909 and 833
     - 522 and 446
     - 484 and 411
   * - AXI4-Lite inputs, ``s_axil_bready`` and ``s_axil_rready`` to the
       output register enables, AXI4-Lite outputs
     - 1,000
     - 1,818 and 1,666
     - 791 and 639
     - 740 and 595
   * - scan inputs and outputs in the shift mode, every port in the
       capture mode
     - 2,000
     - 5,000 and 5,000
     - 2,973 and 2,973
     - 2,818 and 2,818
   * - register to register on ``core_clk``
     -
     - 909 and 833
     - 882 and 806
     - 821 and 749
   * - between ``core_clk`` and ``axil_clk``, one core period
     -
     - 909 and 833
     - 882 and 806
     - 813 and 741

Every port other than the three ready inputs is registered at its edge, so
the port budgets are wide except for those enables. They fan out to about a
hundred flops for ``m_axis_tready`` and up to 35 for ``s_axil_rready``.
The memories have a typical-corner view only, so their own delays take 10%
of variation instead of 5%, and timing through a memory is an estimate.

``m_axis_tready`` drives the enable of the clock gate in front of the 98
egress output flops and the next state of 13 control flops. The gate's
clock pin is reached about 70 ps before its flops' clock pins, and its
enable needs 41 to 54 ps of setup at SS. Of the 446 ps at 0.833 ns, about
300 ps therefore remain from the port to the gate's enable after the derate
(estimate). This path was timed first, at placement with ideal clocks
(+97.4 ps before setup repair). With the built clock tree it has +129.1 ps
of slack at SS in the sign-off of release 2.0, so the egress stays where the
placer puts it.

Hold uncertainty is 8 ps, and the external minimum delays are zero. Each
input path therefore needs the capture flop's hold time, 8 ps and 14 ps of
variation beyond the mean clock arrival. Each memory input needs about 50 ps
(estimate), which the buffers in the pin-side channels provide. Hold is met
at the slow and the fast corner.

Placed timing at the slow corner, with scan flops, clock gates, variation and
uncertainty, must come within 5% of the period (45 ps) before the first
netlist is accepted.

Register file placement
-----------------------

In the mainline, the register file's entry flops that the first global
placement leaves outside the estimator band, between the level-0 store and
the pyramid store, are moved to the middle of the file before the scan
chains are stitched. Stitched where they stood, they joined chains of the
east band, and in a layout built without the move those chains pulled 381
of the 1,872 entry flops east of both stores. The reads from there to the
read decode crossed the two strips, one of them by a detour to the middle
of the die, and missed setup and slew after routing. The entry flops that
still stand east of the stores in the release layout are listed in the
README (Open items), and the run record "RTL mends and new layouts of
release 3.3" (Final layouts) gives how many were moved. The rule is
the mainline floorplan's (``regfile_band`` in the flow's settings). The
compact derivative's layout kept more setup slack without it (+8.2 ps
against +1.7 ps after the ECO stage, 1.2 GHz constraints), and the 4K
derivative's stores stand in the south half only.

Spare cells
-----------

From release 2.1 on, the base layers carry spare cells, so that a later
change of function can be made in the metal and via masks alone. The flow
places 1,366 of them in 65 clusters, 61 full and 4 small, which is 2.30% of
the 59,409 placed cells without taps and fill in release 2.1 and 2.26% of the
60,334 in release 3.0. Every spare is an LVT cell (``_ASAP7_75t_L``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Full cluster
     - Small cluster
     - In the layout
   * - ``inv``
     - ``INVx2``
     - 2
     - 2
     - 130
   * - ``buf``
     - ``BUFx2``
     - 2
     - 2
     - 130
   * - ``nand2``
     - ``NAND2x1``
     - 2
     - 0
     - 122
   * - ``nor2``
     - ``NOR2x1``
     - 2
     - 0
     - 122
   * - ``and2``
     - ``AND2x2``
     - 2
     - 0
     - 122
   * - ``or2``
     - ``OR2x2``
     - 2
     - 0
     - 122
   * - ``ao22``
     - ``AO22x1``
     - 2
     - 0
     - 122
   * - ``oa22``
     - ``OA22x2``
     - 2
     - 0
     - 122
   * - ``xor2``
     - ``XOR2x1``
     - 2
     - 0
     - 122
   * - ``flop``
     - ``SDFHx1``
     - 2
     - 0
     - 122
   * - ``tiehi``
     - ``TIEHIx1``
     - 1
     - 1
     - 65
   * - ``tielo``
     - ``TIELOx1``
     - 1
     - 1
     - 65
   * - Total
     -
     - 22
     - 6
     - 1,366

A spare is named by its cluster, kind and number, as ``spare_c12_nand2_1``
or ``spare_c03_flop_2``, and the tie cells as ``spare_c12_tiehi`` and
``spare_c12_tielo``. The cluster's tie nets are ``spare_c12_high`` and
``spare_c12_low``. They were first given the names of their tie cells,
which a netlist reader refused.

The clusters are placed after the first global placement, which orders the
scan chains and shows where each unit lies, and are fixed before the
placement that the layout keeps. From release 3.0 on, the first placement is
timing-driven and places the cells against the pins, like the placement that
the layout keeps, so that the units stand about where they end. Each cluster
stands in three rows, its cells left to right with one site between them.
The units where late changes most often land get clusters of their own
first, 9 um west, 9 um east and 9 um north of the centre of their registers:
three for the AXI4-Lite slave, three for the control unit (``u_control``)
and one for the recombination's map write control (``map_we``, ``map_en``
and ``blend_state``), whose other two sites fell in the register file's
region.

From release 3.0 on, the clusters of the AXI4-Lite slave stand around its
configuration registers (``u_axil.config_*``), where a change of CTRL lands,
instead of around the whole slave (``u_axil``). In the first placement of
commit c031924, which made this change, this put the slave's six
``axil_clk`` spare flops 7.0 to 12.5 um from the centre of those registers.
In the final placement of release 3.0 they stand 1.5 to 9.4 um from the
nearest configuration register and 6.0 to 13.0 um from the centre of those
registers. In release 2.1 the nearest stood 27.9 um from the ENABLE and
BYPASS registers of CTRL.

The other 54 full clusters are chosen one at a time. Each stands at the
point of a 3 um grid that reaches the most logic area within 9 um that no
earlier cluster reaches, counted in 3 um bins that hold a cell. It keeps at
least 7 um from the other clusters and 5 um from the core edges, and never
stands in a row narrower than 20 um or in the register file's region. From
release 3.0 on, a site must also leave a whole cluster's width in its row.
The rows already leave out the macro halos and the 10 um pin-side channels.

The clusters are chosen by the area that they reach, not by the cells.
Chosen by cells, they crowded the densest logic of the estimator band, and
the first global route overflowed 61,063 tracks (22,151 in release 2.0),
with setup at -283.8 ps. Chosen by area, setup after global routing was
-0.3 ps in the first such layout and -42.5 ps in the release layout, which
routed to +29.6 ps. The run record of the spare cells gives the layouts.

In release 2.1 the register file's region is the spread of its entries in
the first placement without the outer twentieth on each side, 125.8 to 173.2
um by 102.4 to 153.5 um. It is kept free of spares, because the file and its
bypass are the block's main congestion risk. In release 2.1 the clusters
beside that region lengthened the operand wires, and the file's read setup
slack at SS with the 1.2 GHz constraints fell from +122.4 ps (release 2.0)
to +79.0 ps (see the run record of the spare cells). From release 3.0 on,
the keep-out therefore takes in the file's read region, with the sequencer's
read addresses, where the read decode runs, and the operand registers up to
the lanes, whose wires cross to them. In the release 3.0 layout the file's
read setup slack at SS is +119.5 ps and its bypass setup slack +161.6 ps.
The layouts made for release 3.0 showed that the loss lay in the read decode
and the wire across the strips rather than in the clusters, so every setup
repair now also holds the operand registers to 100 ps more than the rest
(see the run record of the power recovery).

Between the kernel memories only the middle channel has rows, and at
17.6 um they are too narrow for a full cluster. Four small clusters of
inverters, buffers and ties stand in the middle of that channel, at heights
of 11.8, 33.3, 54.7 and 76.2 um. The two outer channels have no rows, so
neither logic nor spares stand there. The aim was a cluster within about
25 um of every logic cell, and the spare-cell report of the release 2.1
layout measures the distance from each logic cell to the centre of its
nearest cluster:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - logic cells
     - 58,043
     - 58,968
   * - median distance
     - 7.0 um
     - 6.9 um
   * - 90th percentile
     - 15.2 um
     - 15.4 um
   * - 99th percentile
     - 25.9 um
     - 28.0 um
   * - largest distance
     - 32.6 um
     - 46.0 um
   * - cells within 25 um
     - 98.53%
     - 97.59%

The cells beyond 25 um stand in the north-east corner of the east band, where
cells of lane 2's accumulator lie near (273, 167) um at up to 31.5 um, and
at the south-west corner, where one input buffer lies at (9.1, 1.1) um,
32.6 um from the nearest cluster. In release 3.0 the farthest are hold and
rebuffer cells that repair placed at the west edge, about 19 to 36 um from
it and 47 to 61 um from the south edge, up to 46.0 um from a cluster.

The spare flops are clocked from the net of the clock port before the trees
are built, ``axil_clk`` in the three clusters of the AXI4-Lite slave
(6 flops) and ``core_clk`` in every other cluster (116 flops), so each tree
takes them as ordinary sinks. A flop with a tied clock pin would be an
unclocked register with unconstrained endpoints, which the placement check
and the sign-off's constrained check fail. Each spare flop has its data input
on its cluster's tie-low net and its scan enable on ``scan_en``, and it is
stitched into the chains of its clock by location like every other flop.
The chains hold 435 to 755 flops in release 2.1 and 436 to 756 in release
3.0. Every input of a spare gate is on the tie-low net too, so an unused gate
never switches, and its output is left open.

The spare gates, the tie cells and the tie nets are marked as not to be
touched from the start. In release 2.1 the spare flops were marked once the
clock trees were built, since the tree builder stops on a flop that may not
be touched. From release 3.0 on, they are marked in the scan stage, once
they are stitched, and the mark is lifted only while the tree builder runs.
No repair, buffer removal, resizing, threshold swap or fill then removes,
resizes or moves a spare, and all 1,366 spares of release 3.0 reach the
final layout unmoved and unchanged. No scan chain begins or ends on a spare
flop, because repair may not buffer its pins. In a layout made for release
3.0 a chain ended on one, which left ``scan_out[13]`` with no buffer, and the
sign-off's port buffer check failed at 1.1 GHz.

The sign-off of the 1.2 GHz grade gave SIGNOFF PASS on the three layouts,
with these figures:

.. list-table::
   :header-rows: 1

   * - Figure at 1.2 GHz
     - Release 2.0
     - Release 2.1
     - Release 3.0
   * - setup at SS, func
     - +35.4 ps
     - +36.0 ps
     - +35.6 ps
   * - worst hold
     - +7.3 ps
     - +7.6 ps
     - +10.1 ps
   * - wire length
     - 578,507 um
     - 601,651 um
     - 625,341 um
   * - cell area
     - 9,101.7 um\ :sup:`2`
     - 9,136.7 um\ :sup:`2`
     - 9,195.6 um\ :sup:`2`

In the router's timing at 0.833 ns the release 2.1 layout has +29.6 ps of
setup and +10.0 ps of hold slack, and the release 3.0 layout +28.4 ps
and +10.1 ps. The figures of the 1.1 GHz grade are given in the run records
of the spare cells (release 2.1) and of the power recovery (release 3.0).

Compact derivative (release 3.1)
--------------------------------

Release 3.1 adds a second layout of the same design, ``vgc_compact``, for a
narrower slot of at most 248.0 um by 173.070 um (see :doc:`specification`,
Compact derivative). The three long memories fix the height, so the
derivative keeps release 1.1's 633 rows and gives up 28.944 um of width, all
of it from the three logic bands. The order of the data flow, the macros,
their orientations and halos, and the pin edges are those of the mainline.
The derivative is built with the 1.2 GHz constraints and judged at both
grades.

.. image:: images/vgc_compact_layout.png
   :width: 480
   :alt: routed layout of vgc_compact

One floorplan script, ``flow/floorplan.tcl``, builds both layouts. It finds
every object by query and takes the outline, the band widths, the kernel
arrangement and the source of the memory and pin places from a floorplan of
the flow's settings (``flow/settings.tcl``), chosen by ``FLOORPLAN``, which
the Makefile sets from ``LAYOUT``. The mainline's data are the floorplan as
built, with the shares of 36 : 120 : 50 snapped as before and the memories
and pins of the release 1.1 footprint. Rebuilt with this script from commit
d1e628b, the mainline gave a final DEF, netlist, SPEF and GDS byte for byte
equal to those of release 3.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative
   * - Core
     - 245.808 x 170.910 um (4,552 sites by 633 rows), 42,011 um\ :sup:`2`
   * - Die
     - 247.968 x 173.070 um, 42,916 um\ :sup:`2`, 1.4328 : 1
   * - Margin from die to core
     - 1.08 um on every side, as in the mainline
   * - Starting utilization
     - 57.73% (7,750.6 um\ :sup:`2` of scan netlist cells and
       16,501.2 um\ :sup:`2` of memories)

The floorplan check reads the outline, rows and utilization band of each
layout from the same floorplan data. It holds the derivative's die within
its slot and fails when cells and memories fill less than 56% or more than
64% of its core.

Bands
~~~~~

In the release 3.0 layout the timing-driven placer puts the four lanes
mostly in the east band, beside the glare map (1,096 of their 1,676
registers), and the register file in the north-east of the estimator band
(1,827 of its 2,028 registers). The lanes' operand wires and their traffic
with the estimator cross strips B and C on M6, the only horizontal signal
layer over the strips. The derivative's bands keep these units where the
placer puts them. That sets the width of the east band, and the estimator
band gives up the rest.

The floorplan data give the west band 29.5 um and the estimator band
109.4 um, and the east band takes the rest. Each strip's west edge is
snapped to the site grid, so the bands as built are these, in die
coordinates:

.. list-table::
   :header-rows: 1

   * - Band, west to east
     - Starts at (um)
     - Width (um)
     - Contents
   * - West
     - 1.080
     - 29.484
     - as in the mainline
   * - Strip A
     - 30.564
     - 20.330
     - level-0 store, MY, pins east
   * - Estimator
     - 50.894
     - 109.378
     - as in the mainline, the register file in the north-east
   * - Strips B and C
     - 160.272
     - 40.660
     - pyramid store, R0, pins west, abutting the glare map, MY, pins east
   * - East
     - 200.932
     - 45.956
     - as in the mainline, with the four lanes beside the glare map
   * - Core
     - 1.080
     - 245.808
     -

These widths were set by placement and global route, as the run record of
the compact derivative gives. A first floorplan took most of the width from
the west and east bands, whose rows release 3.0 fills to 28.8% and 30.8%,
and left the east band 38.0 um. The lanes no longer fitted there, spread to
both sides of strips B and C, and split the register file with them, so far
more nets crossed the strips on M6. Its first global route had 2,166 gcell
edges over the routing reserve, against 120 in release 3.0. An east band of
41.9 um did no better. At 45.9 um the placer keeps every lane register in
the east band and all but 105 of the file's registers in the estimator
band, and the first global route has 136 edges over the reserve. The
estimator band gives up the width instead and is the fullest band, with its
rows 69.1% full in the final layout.

The derivative places at a target density of 0.70 instead of the mainline's
0.6, above the estimator band's row fill, so that the band keeps its cells
rather than spreading them across the strips. At the same bands, 0.70 kept
5,729 um\ :sup:`2` of cells in the estimator band at placement against
5,003 um\ :sup:`2` at 0.6. The density is part of the derivative's floorplan
data, and the mainline keeps 0.6.

Kernel memories and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kernel memories stand as two back-to-back pairs along the estimator
band's south edge, as in the mainline, at x = 60.912 (R0), 77.632 (MY),
116.856 (R0) and 133.576 um (MY). The narrower band leaves a middle channel
of 22.5 um between the pairs (37.6 um in the mainline), which is 2.5 um of
rows between the two 10 um pin halos.

Stacked pairs would free the band's south for logic but were not used. The
clock gates of the pair whose pins face strip A's channel would stand about
40 um from their clock pins, and a row of gates between the stacked pairs
needs 639 rows, more than the 633 that the slot's height allows.

Every pin-side channel keeps 10 um. These channels have no rows, so the
hold buffers on the memory inputs stand outside them at any width, and
their width governs only how the pins' wires escape. A channel would be
narrowed only where a global route of the narrower channel showed no
overflow there. The tightest spots of every floorplan tried lie over the
strips or at the strips' pin channels, so no narrower channel was tried.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative has the 356 pins of release 1.1, with their layers and
shapes, on the same edges and in the same order along each edge. Only their
positions change:

- The west pins keep their positions.
- The east pins keep their distance from the east edge, so they move
  28.944 um west with it.
- The north pins (AXI4-Lite, clocks and resets) move with strip A, by its
  shift rounded to the M5 track pitch of 0.048 um, so they keep their place
  over the estimator band. They span 61.5 to 114.6 um of a band from 50.9 to
  160.3 um.
- The 20 south pins below the west band keep their positions. The 14 below
  the east band are spread evenly in release 1.1's order, on M5 tracks, from
  10 um east of the east band's edge, past the glare map's pin channel, to
  2 um short of the core's east edge.

Both derivative configurations freeze the ports and the pin order against
release 1.1's footprint, and the pin positions are free.

Grid, taps, clock gates and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid, the tap cells, the memory clock gates beside each clock pin
and the spare clusters follow the rules of release 3.0, applied to the new
outline. The memory clock gates stand 2.5 to 10.9 um from their pins, as in
release 3.0. The flow places 1,278 spare cells in 61 clusters, of the same
kinds as in release 3.0, which is 2.14% of the 59,592 placed cells without
taps and fill.

The figures below are those of the derivative's layout, built from commit
d0b294b, and of the release 3.0 layout. The memory clock figures come from
the memory clock report of the routed layouts with their extraction, and
are estimates, because the memories have typical-corner views only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Compact derivative
   * - die
     - 276.912 x 173.070 um, 47,925 um\ :sup:`2`
     - 247.968 x 173.070 um, 42,916 um\ :sup:`2`
   * - core
     - 274.752 x 170.910 um
     - 245.808 x 170.910 um
   * - west, estimator and east band
     - 37.368, 124.498 and 51.896 um
     - 29.484, 109.378 and 45.956 um
   * - final cells in the west, estimator and east band
     - 1,540, 5,660 and 1,996 um\ :sup:`2`
     - 1,414, 5,376 and 2,419 um\ :sup:`2`
   * - rows of the west, estimator and east band
     - 5,343, 10,366 and 6,471 um\ :sup:`2`
     - 3,996, 7,782 and 5,533 um\ :sup:`2`
   * - row fill, west, estimator and east band
     - 28.8%, 54.6% and 30.8%, 41.5% in all
     - 35.4%, 69.1% and 43.7%, 53.2% in all
   * - starting utilization
     - 51.65%
     - 57.73%
   * - utilization of the final layout
     - 55.0% (sign-off)
     - 61.18% (floorplan check)
   * - memory pin against the mean of its registers, SS
     - -16.7 to +17.5 ps
     - -6.5 to +17.0 ps
   * - latest memory pin, SS
     - 263.6 ps
     - 265.3 ps
   * - largest memory pin slew, SS, TT and FF
     - 57.6, 39.7 and 30.4 ps
     - 57.8, 39.9 and 30.7 ps
   * - worst enable setup slack, SS
     - +174.6 ps
     - +119.4 ps (glare map)
   * - worst hold into a memory, FF
     - +15.7 ps
     - +12.7 ps (kernel memory 3)
   * - spare cells
     - 1,366 in 65 clusters, 2.26%
     - 1,278 in 61 clusters, 2.14%
   * - median and largest distance to a cluster
     - 6.9 and 46.0 um
     - 6.7 and 33.5 um
   * - logic cells within 25 um of a cluster
     - 97.59%
     - 98.03%
   * - tightest spot of the first global route
     - 105% at (166.4, 150.5) um, 120 edges over the reserve
     - 106% at (143.6, 141.4) um, 136 edges over the reserve

Both tightest spots lie in the estimator band just west of the pyramid
store's pin channel. The derivative's farthest logic cells from a cluster
stand at x 147.5 to 149.8 um and y 128 to 129 um, in the register file's
read region, which is kept free of spare cells. The sign-off figures of the
derivative at both grades are given in the run record of the compact
derivative.

4K derivative (release 3.2)
---------------------------

Release 3.2 adds ``vgc_4k``, the design for frames up to 3840 x 2160 in
which each 2048x39 store is made of two ``fakeram_256x64`` banks (see
:doc:`specification`, 4K derivative). Its tallest memories are 84 um high,
so no memory spans its core, and its floorplan was drawn anew from the order
of the data flow rather than scaled from the mainline's. The layout is built
with the 1.2 GHz constraints and judged at both grades. The picture shows
the routed layout, drawn by ``make layout-image LAYOUT=vgc_4k``.

.. image:: images/vgc_4k_layout.png
   :width: 480
   :alt: routed layout of vgc_4k

The floorplan is a third entry in the flow's settings, chosen by
``LAYOUT=vgc_4k``, and ``flow/floorplan.tcl`` builds it with the same
queries as the other two. The design stands in ``vgc_4k_top`` as the
instance ``u_core``, so every instance name inside it begins with
``u_core.``. The entry names the top and that prefix, the store master, the
count of twelve memories, the core, the utilization band, the width of the
band's west end, the rows between facing pin channels and the way the pins
are placed. The floorplan check reads the same entry.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Size (um)
     - Count
     - Area (um\ :sup:`2`)
   * - ``fakeram_256x64``
     - level-0 store, pyramid store and glare map, two banks each
     - 16.72 x 42.00
     - 6
     - 4,213.4
   * - ``fakeram_256x128``
     - kernel memories
     - 16.72 x 84.00
     - 4
     - 5,617.9
   * - ``fakeram7_128x64``
     - column accumulators, row cache
     - 16.72 x 21.60
     - 2
     - 722.3
   * - Total
     -
     -
     - 12
     - 10,553.7

The areas are those of the LEF abstracts. The memories' Liberty views give
10,319.6 um\ :sup:`2` in all. A bank has its signal pins on M4 along its
west edge like every other memory, with its clock pin 0.3 um below its
north end.

Outline of the 4K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the specification's rule, sized from the derivative's
own first synthesis. That synthesis gave 43,764 cells with the twelve
memories, and the floorplan stage counts 7,715.5 um\ :sup:`2` of scan
netlist cells (each flop as its scan twin) and 10,553.7 um\ :sup:`2` of
memories. At 52% these ask for a core of 35,133 um\ :sup:`2`. On the site
and row grid, the core nearest to that area whose die is 1.6 : 1 has 4,400
sites and 547 rows:

.. list-table::
   :header-rows: 1

   * - Figure
     - 4K derivative
   * - Core
     - 237.600 x 147.690 um (4,400 sites by 547 rows), 35,091 um\ :sup:`2`
   * - Die
     - 239.760 x 149.850 um, 35,928 um\ :sup:`2`, 1.6000 : 1
   * - Margin from die to core
     - 1.08 um on every side, as in the mainline
   * - Starting utilization
     - 52.06%

The die is 25% smaller than the mainline's and within the specification's
goal of 36,400 um\ :sup:`2`. The floorplan check holds the derivative to the
mainline's utilization band of 50 to 58%, because repair grows its cells
as it grows the mainline's. The final layout fills 55.46% of the core, with
8,909.3 um\ :sup:`2` of cells.

Memory band
~~~~~~~~~~~

Ten of the twelve memories stand in seven columns of 84 um along the south
edge of the core, each store as two banks stacked, under the units that use
them. Their order is that of the data flow, west to east. The band is
84.5 um high, and above it the logic has the full width of the core beside
the two small memories. Every
memory keeps release 3.0's halos, 10 um on its pin side and 2 um elsewhere,
with none at the core edge or between the backs of a pair. The table gives
the band as built, in die coordinates.

.. list-table::
   :header-rows: 1

   * - Part, west to east
     - Starts at (um)
     - Width (um)
     - Contents
   * - West end
     - 1.080
     - 16.514
     - rows, with the 20 west scan pins below them
   * - Level-0 column
     - 17.594
     - 28.720
     - pin channel, level-0 banks at 27.594 (R0, pins west), back halo
   * - Rows
     - 46.314
     - 5.408
     - rows
   * - First kernel pair
     - 51.722
     - 53.440
     - pin channel, kernel memories 0 at 61.722 (R0) and 1 at 78.442 (MY)
       back to back, pin channel
   * - Rows
     - 105.162
     - 5.420
     - rows
   * - Second kernel pair
     - 110.582
     - 53.440
     - pin channel, kernel memories 2 at 120.582 (R0) and 3 at 137.302
       (MY) back to back, pin channel
   * - Rows
     - 164.022
     - 5.420
     - rows
   * - Pyramid and map
     - 169.442
     - 53.440
     - pin channel, pyramid banks at 179.442 (R0, pins west) and glare map
       banks at 196.162 (MY, pins east) back to back, pin channel
   * - East end
     - 222.882
     - 15.798
     - rows, with the 14 east scan pins below them
   * - Core
     - 1.080
     - 237.600
     -

Every memory has its pins on its west edge, so each stands with that edge
towards the logic that uses it. The level-0 banks face west towards the
front end, which writes them. They stand inboard, with the band's west end
beside their pin channel for the front end's logic at their pins, the
lower bank's clock gate and the hold buffers on their inputs. The kernel
memories stand in two back-to-back pairs under the estimator, with their
pins outward, as in the mainline. The pyramid banks face west towards the
estimator and the glare map's banks east towards the row cache, back to
back.

The lower bank of each store has its pins and its clock pin about 43 um
below the top of the band. With the pin channels of neighbouring columns
meeting, as in the first floorplan tried, the lower banks' clock gates
stood 10.8 um (level-0 store and glare map) and 44.4 um (pyramid store)
from their clock pins, and the hold buffers of those pins had no rows
nearer than the top of the band or its ends. The band therefore keeps
5.4 um of rows (100 sites) between each pair of facing pin channels and
between the level-0 banks' back and the first kernel's channel. They hold
the pyramid's lower clock gate and the hold buffers at the kernel and
pyramid pins, and every lower bank's gate stands 10.8 um from its clock
pin, across its channel.

Two rows (0.54 um) separate the stacked banks of each store. Abutted, the
upper bank's lowest pin, ``rd_out[0]``, lies 0.048 um above the seam and
within M4 spacing of the lower bank's obstruction, and the route of the
floorplan with abutted banks left one M4 spacing violation at each of the
three seams. With the two rows the router left none.

The column accumulators and the row cache stand above the band against the
west and east core edges, from 89.6 to 111.2 um in die coordinates, with
their pins inward, the column accumulators in MY and the row cache in R0.
At mid-height of the core, about 63 to 85 um from its south edge, they
would stand in the band, whose columns and channels would then need more
than the core's width (about 242 um by the design review's estimate) and
leave no row at that height for the ingress, the front end or the
egress.

The band's logic ends are 16.5 um wide in the west and 15.8 um in the
east. The run record of the 4K derivative gives the three floorplans
tried, the cells in each part of the band at placement and the congestion
of each.

Pins of the 4K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the 356 pins of release 1.1, the 354 signal pins and the
two supply pins, with their layers and shapes, on the same edges and in the
same order along each edge. The floorplan takes them from release 1.1's
footprint and moves them onto the new outline:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
     - Place on the final layout (um)
   * - West
     - 100, stream in
     - release 1.1's spacing, moved as a group to the stretch of the edge
       above the column accumulators
     - 113.5 to 146.5 from the south edge
   * - East
     - 100, stream out
     - release 1.1's spacing, moved as a group to the stretch of the edge
       above the row cache
     - 120.4 to 139.5 from the south edge
   * - North
     - 120, AXI4-Lite, clocks and resets
     - release 1.1's spacing, centred on the die
     - 93.3 to 146.5 from the west edge
   * - South
     - 34, scan
     - release 1.1's 20 pins of the west half spread evenly over the band's
       west end and its 14 pins of the east half over the east end, on the
       M5 tracks
     - 3.1 to 14.9 and 224.9 to 236.1 from the west edge

No signal pin stands in front of a memory. The floorplan check's item
``pins_clear`` holds this on every layout (see :doc:`verification`, 4K
derivative). Both derivative configurations freeze the ports and the pin
order against release 1.1, and the pin positions are free.

Grid, taps and clock gates of the 4K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid, the tap cells, the memory clock gates and the clock tree
follow the rules of release 3.0 on the new outline. The grid has the layers,
widths and pitches of `Power grid`_, with straps on M5 and M6 every 5.4 um
across the memories' M4 supply pins and an M8 and M9 mesh at 21.6 um, whose
M9 straps over the full height are the block's ``VDD`` and ``VSS`` pins.
Tap cells stand every 25 um in the rows left by the keep-outs.

The specification takes 3.0 mW for each ``fakeram_256x64`` in the static
drop. The twelve memories then draw 38 mW, against the mainline's 35 mW, on
a die 25% smaller (estimate, from the specification's powers). The static
drop of each grade comes from the derivative's whole sign-off runs and is
given with them in the run record of the 4K derivative.

Each of the twelve memory clock pins is driven by a drive-5 clock gate of
its own, placed by the floorplan on the free sites nearest the pin and
fixed. The floorplan report gives these distances:

.. list-table::
   :header-rows: 1

   * - Memories
     - Gate from the clock pin
   * - kernel memories
     - 2.7 um
   * - column accumulators and row cache
     - 2.5 um
   * - upper banks
     - 2.6 to 4.3 um
   * - lower banks
     - 10.8 um, across the pin channel, in the band's west end (level-0
       store), the rows west of the pyramid's channel (pyramid store) and
       the band's east end (glare map)

The clock tree stage feeds each gate from a buffer of the register tree as
in release 3.0. Its memory clock report at the slow corner, on the
estimated wires of that stage, gives gate delays of 55.5 to 69.8 ps and the
memory pins -10.5 to +11.8 ps from the mean arrival of their registers. On
the routed layout with its extraction, the insertion check finds the
latest memory pin at 234.7 ps at SS, 175.5 ps at TT and 142.9 ps at FF,
and the memory clock slew check the largest slew at 56.6, 38.9 and 29.7 ps,
at the lower bank of the glare map. These are estimates, because the
memories have typical-corner views only. The memory clock report of the
routed layout with its extraction (``make -f scripts/reports.mk
report-memory-clocks``) gives the gates' enable setup slack at +128.9 ps at
worst (the lower pyramid bank, SS), the hold into the memories at +13.3 ps
at worst (a kernel memory's ``wd_in[79]``, FF), and the memory pins 10.4 ps
before to 9.2 ps after the mean arrival of their registers at SS.

Spare cells of the 4K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare cells have release 3.0's kinds, names, tie-off, keeping and
report, and their clusters are placed by release 3.0's rules and one rule of
the derivative's own for the band's logic ends. The spare cell report of the
final layout (``build/vgc_4k/views/spare_cells.txt``) counts 1,370 spare
cells in 71 clusters, 2.38% of the 57,672 placed cells without taps and
fill, with 118 spare flops (6 on ``axil_clk`` and 112 on ``core_clk``). The
scan stage's cluster report (``build/vgc_4k/reports/spare_clusters.txt``)
gives their places:

.. list-table::
   :header-rows: 1

   * - Clusters
     - Count
     - Where
   * - beside the units where late changes land
     - 7 full
     - three around the AXI4-Lite slave's configuration registers, three
       around the control unit and one at the map write control
   * - chosen by the logic area that they reach
     - 48 full
     - above the band
   * - in channels too narrow for a full cluster
     - 12 small
     - four in each of the three 5.4 um strips of rows between the
       columns, at heights of 11.8, 33.3, 54.7 and 76.2 um
   * - in the band's logic ends
     - 4 full
     - two on the middle of each end (x 6.8 and 228.3 um), at heights of
       22.6 and 65.7 um

Release 3.0's rules place a full cluster only in a row of at least 20 um,
and a small one only in a channel between memories, so by them no cluster
stands in the band's two logic ends, which are 16.5 and 15.8 um wide, 86 um
high, and meet the core edge. Release 3.2 had no cluster there, and 5,316
of its logic cells beyond 25 um of a cluster stood in the two ends. The
derivative's floorplan therefore sets ``spare_end_pitch`` to 44 um. The
scan stage then places, in each row span narrower than 20 um that meets a
core edge and holds a cluster's row, one full cluster on the middle of the
span for each 44 um of its height. These clusters are numbered after the
others, so that the clusters of release 3.2 keep their places and names,
and the test edits of the ECO stage still name the same cells. No other
layout sets the pitch, and the mainline and the compact derivative rebuilt
with the rule are byte for byte those of release 3.2.

The report measures the distance from each logic cell to the centre of its
nearest cluster:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - 4K derivative, release 3.2
     - 4K derivative
   * - logic cells
     - 58,968
     - 55,948
     - 56,302
   * - median distance
     - 6.9 um
     - 6.8 um
     - 6.6 um
   * - 90th percentile
     - 15.4 um
     - 25.8 um
     - 15.9 um
   * - 99th percentile
     - 28.0 um
     - 51.5 um
     - 24.8 um
   * - largest distance
     - 46.0 um
     - 70.9 um
     - 28.0 um
   * - cells within 25 um
     - 97.59%
     - 89.46%
     - 99.12%

No logic cell of the band's ends is now beyond 25 um of a cluster, the
farthest there being 23.2 um in the west end and 22.5 um in the east end.
The cells beyond 25 um stand in the register file's read region, which is
kept free of spare cells, the farthest 28.0 um from a cluster. The lower
cluster of each end stands in rows that are mostly empty, since the end's
logic gathers in its upper half, and serves mainly the scan pins' buffers
and the area of the lower banks' clock gates.

The 4K derivative beside release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's layout was built from the flow of commit b7a1883 and the
RTL of commit 889f529 in ``build/vgc_4k``, at eight threads. Release 3.0's
figures are those of its layout rebuilt with this repository's flow, which
is byte for byte release 3.1's mainline. The stage figures are the router's
at the slow corner with the 1.2 GHz constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - 4K derivative
   * - die
     - 276.912 x 173.070 um, 47,925 um\ :sup:`2`
     - 239.760 x 149.850 um, 35,928 um\ :sup:`2`
   * - memories
     - 9, 16,501.2 um\ :sup:`2`
     - 12, 10,553.7 um\ :sup:`2`
   * - starting utilization
     - 51.65%
     - 52.06%
   * - utilization of the final layout
     - 55.0% (sign-off)
     - 55.46% (floorplan check)
   * - setup after placement
     - +19.9 ps
     - +15.8 ps
   * - first global route, edges over the reserve
     - 120
     - 0
   * - tightest spot of the first global route
     - 105%
     - 101%, in the rows between the kernel pairs
   * - wire at the first global route
     - 745,600 um
     - 588,961 um
   * - setup at the first global route
     - -61.7 ps
     - +6.8 ps
   * - router violations
     - 0
     - 0
   * - routed setup and hold, router's timing at 0.833 ns
     - +28.4 and +10.1 ps
     - +35.6 and +7.7 ps
   * - latest clock arrival with the memory pins, SS, TT and FF
     - 270.5, 203.2 and 165.0 ps
     - 246.7, 186.5 and 153.6 ps
   * - largest memory pin slew, SS, TT and FF (estimate)
     - 57.6, 39.7 and 30.4 ps
     - 56.6, 38.9 and 29.7 ps
   * - SLVT share
     - 7.03% of 60,334 cells
     - 7.40% of 57,230 cells
   * - spare cells
     - 1,366 in 65 clusters, 2.26%
     - 1,282 in 67 clusters, 2.24%

A run of ``signoff/vgc_4k_1200.toml`` with its timing and layout groups
alone passed on this layout, with setup at +39.2 ps and hold at +9.5 ps at
1.2 GHz. Its frozen check found no change of ports or pin order against
release 1.1, and its DRC check sampled 72 of 360 windows, whose 38,151
markers all lie in the 14 rules that the kit's stock blocks break. The
mainline and compact layouts, rebuilt with this release's RTL and flow,
have final DEFs, netlists, SPEF and GDS byte for byte equal to those of
release 3.1, built from commit a567f69 in a checkout of their own.
