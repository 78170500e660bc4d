Integration notes
=================

Each ISP pipe holds one instance of ``vgc_top``, between the demosaic stage at
its west edge and the tone-mapping stage at its east edge, with the AXI4-Lite
interconnect at its north edge. The block is delivered as one flat hard
macro. These notes give what the chip needs to place, connect, time and test
it. The function is given in :doc:`specification` and every port and
register in :doc:`interface`.

The block comes in two speed grades of one layout, with the core clock at
1.1 GHz or 1.2 GHz. Both grades have the same ports, pins, outline,
register map, ID and pixel latency (7 cycles), so the chip changes only the
clocks from one grade to the other. Release 2.0 replaces release 1.1 as a
drop-in. Its ports, pins and outline are identical to those of release 1.1,
as the sign-off's frozen check shows, and its netlist differs.

Releases 2.1 and 2.2 replace release 2.0 in the same way, at both grades.
Release 2.1 has the function of release 2.0 (revision 2) and adds spare
cells to the layout. Release 2.2 is revision 3, which adds the map hold
(CTRL.HOLD), made on the spare cells of release 2.1 in the metal and via
masks alone. Its base layers are those of release 2.1.

Release 3.0 replaces release 2.2 in the same way, at both grades. It has the
function, registers and ID of release 2.2 (revision 3) in new base layers,
in which each memory is clocked only at the edges that access it (see
`Power`_), and new spare cells.

Release 3.1 adds a compact derivative of release 3.0 for an SoC floorplan
whose slot for the block is narrower. It has the function, registers, ID,
ports, pin edges, pin order and grades of release 3.0 in a smaller outline
with its pins placed anew, so it replaces release 3.0 only where the chip's
floorplan takes its outline and pins (see `Compact derivative (release
3.1)`_). The release 3.0 layout stays as it is.

Release 3.2 adds the 4K derivative for a second SoC, whose sensors give
frames up to 3840 x 2160. It is a second design built from the same sources,
with the ports, clocks, grades, pin edges and pin order of release 3.0,
twelve smaller memories, and an outline, pin positions, cell name and ID of
its own (see `4K derivative (release 3.2)`_). It replaces neither layout of
release 3.1, which stay as they are.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - 1.1 GHz grade
     - 1.2 GHz grade
     - Shift and capture modes
     - Drives
   * - ``core_clk``
     - 1.1 GHz (0.909 ns)
     - 1.2 GHz (0.833 ns)
     - tester clock, 200 MHz
     - pixel path, estimator, every memory (through a clock gate of its
       own from release 3.0 on)
   * - ``axil_clk``
     - 550 MHz (1.818 ns)
     - 600 MHz (1.666 ns)
     - tester clock, 200 MHz
     - AXI4-Lite slave and register bank

``axil_clk`` is ``core_clk`` divided by two in the chip's clock controller,
and the two must reach the block's pins with their rising edges aligned. The
block times every path between them as synchronous, in one core period, and
has no synchronizer on them. Any skew between the two clock pins therefore
comes off those paths, which have about 813 ps (1.1 GHz) or 741 ps
(1.2 GHz) inside the block (see :doc:`floorplan`, Timing budgets). There is
no asynchronous clock.

The plan put both trees inside the block at about 280 ps of insertion delay
at the slow corner, within the limit of 350 ps at every corner. The mean and
latest clock arrivals of the layout at SS, TT and FF are given in the
insertion report handed over with the views (see `Hand-off views`_), for the
registers and the memories' clock pins apart. From release 3.0 on, the
memories' clock pins are reached through their clock gates. The stream
neighbours are expected to be built to the same latency, because the port
budgets count from the mean clock arrival at the registers on both sides.

Resets
------

``core_rst_n`` and ``axil_rst_n`` are active low. The block synchronizes
both their assertion and their release to the clock of each reset's domain,
so neither edge needs any timing relation to the clocks. From each reset
port to its synchronizer the delay is bounded to one core period of the
grade (0.909 or 0.833 ns). Each reset must be held low for at least 16
``core_clk`` cycles (8 ``axil_clk`` cycles) with both clocks running. When a
reset is asserted, the ready outputs of its domain fall one edge before the
logic behind them is reset, so no transfer is accepted into logic in reset.
The effect of each reset alone is given in :doc:`specification`, Resets. The
main points for the chip are these:

- A core reset alone drops the beats in flight, ends any frame, marks the
  glare map invalid, and lets the next frame pass uncorrected. AXI4-Lite
  accesses that need the core complete with SLVERR meanwhile.
- An AXI4-Lite reset alone returns the registers to their reset values. The
  core keeps running on the configuration that it took at the last start of
  frame or start command, the copy of HOLD included.
- A response in flight cannot be returned across an AXI4-Lite reset.
  ``axil_rst_n`` must therefore be asserted only while no transaction is
  outstanding, or together with the reset of the interconnect port that
  serves the block.

In the shift and capture modes the synchronizers are bypassed, so the tester
drives the registers' resets directly from the reset ports. In capture mode
the reset ports are timed as inputs of the tester clock, with hold checked.

Stream ports
------------

The stream ports follow AXI4-Stream on ``core_clk``, with two 48-bit pixels a
beat. ``s_axis_tuser`` marks the first beat of a frame and ``s_axis_tlast``
the last beat of a line, and both are passed through unchanged beside the
corrected ``tdata``. The block counts beats against the configured frame size
and uses ``tlast`` only to forward it.

A beat leaves 7 ``core_clk`` cycles after it is accepted, in both grades,
provided that ``m_axis_tready`` was high from 8 cycles before its acceptance
until it leaves. The ISP's sideband metadata, which runs at a fixed delay
beside the pixels, relies on this latency. The block never stalls the stream
on its own account, so ``s_axis_tready`` is low only in reset and after
back-pressure. After a cycle with ``m_axis_tvalid`` high and
``m_axis_tready`` low, ``s_axis_tready`` stays low until the beats held
up have drained. With ``m_axis_tready`` held high, ``s_axis_tready`` never
falls outside reset.

Beats that arrive outside a frame are forwarded unchanged at the same
latency. This covers beats after a core reset, beats after the last beat of
the configured size, and every beat while ENABLE is clear. A start-of-frame
beat in the middle of a frame cuts that frame short, marks the map invalid
and sets the CUT status bit.

AXI4-Lite port
--------------

The slave serves one transaction at a time, a waiting write before a waiting
read. It answers OKAY, SLVERR for an access refused at that time and DECERR
for an empty address. Configuration is taken by the core only at a start of
frame or a start command, so registers can be written at any time and take
effect at the next one. The memories behind the windows are reachable only
while the core does not use them, as :doc:`interface` sets out under Memory
windows.

Port timing
-----------

Every stream and AXI4-Lite port is registered at its edge, except the ready
inputs ``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready``. These
drive the enables of their output registers directly, since a registered
ready would repeat or lose a transfer. No combinational path runs from an
input port to an output port. The external budgets below count from the mean
clock arrival at the block's registers. Every input is timed as driven by the
kit's ``BUFx4`` cell (``BUFx8`` for the clocks), and every output as driving
5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Outside the block, input and output
   * - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - functional
     - 360 ps of 909 or 833 ps
   * - ``s_axil_*``
     - ``axil_clk``
     - functional
     - 1,000 ps of 1,818 or 1,666 ps
   * - ``scan_in``, ``scan_out``
     - tester clock
     - shift
     - 2.0 ns of 5.0 ns
   * - every port but the clocks, resets included
     - tester clock
     - capture
     - 2.0 ns of 5.0 ns

The minimum external delay is zero at every port. The block holds its
outputs until after the mean clock arrival and accepts inputs that change
right after it, so any hold time that the neighbours' own registers need is
covered on their side.

Pins and supplies
-----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west
     - stream in
     - M4
   * - east
     - stream out
     - M4
   * - north
     - AXI4-Lite, clocks and resets
     - M5
   * - south
     - scan
     - M5

Signals inside the block use M1 to M7, and M8 and M9 carry its power mesh, so
no chip wiring crosses the block. The supply pins ``VDD`` and ``VSS`` are the
vertical M9 straps of that mesh over the full height of the block, and the
chip's grid connects to them there. The block keeps its static drop within 3%
of the supply from these pins. The drop in the chip's grid down to them adds
to it, so the chip's own share of the supply tolerance must leave the block
its 3%.

Scan
----

The block has 16 scan chains with full scan and clock gating. Its scan ports
are ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en`` and ``scan_mode``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``core_clk`` and ``axil_clk`` at the periods of the grade
   * - shift
     - 1
     - 1
     - both ports carry the 200 MHz tester clock
   * - capture
     - 0
     - 1
     - both ports carry the 200 MHz tester clock

``scan_en`` opens every clock gate through its test enable, the memories'
gates included, so every memory is clocked on every shift cycle, and
``scan_mode`` bypasses the reset synchronizers. Capture cycles lower
``scan_en`` while ``scan_mode`` stays high, so every functional path, the
clock gates' enables and the reset bypass run on the tester clock. All three
modes are signed off for setup and hold at the slow and fast corners. In
functional use both controls are tied low.

Hand-off views
--------------

``make views`` builds every view from the final routed database, one
corner a session, so that each corner's timing model holds that corner's
delays alone. The views of release 3.0 are written to
``build/vgc/views/``. Those of releases 2.1 and 2.2 are built by ``make
views`` from the release 2.2 commit, which writes the release 2.1 layout's
views to ``build/vgc/views/`` and those of release 2.2, the metal-only
ECO's layout, to ``build/vgc-hold/views/``. Each set serves both grades,
except for the functional constraints, of which each grade has its own.
Every layout has the ports, pins and outline of release 1.1, so the chip's
floorplan and wiring stay as they are. On the release 3.0 layout, ``make
compare-pins`` found the hand-off LEF's size (276.912 x 173.07 um) and all
356 pins equal to those of release 1.1's hand-off LEF. The registers of release 2.1 are
those of revision 2, with BYPASS in bit 1 of CTRL and ID reading
``0x56474302``. Those of releases 2.2 and 3.0 are revision 3, which adds
HOLD in bit 2 of CTRL and reads ``0x56474303`` in ID (see
:doc:`interface`). Release 2.2 changes no port, pin, clock tree or chain
order of release 2.1, since its two new registers are spare flops that
were on their clock trees and chains already.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Contents
   * - ``vgc.gds``
     - GDS
     - layout of the block, with the kit's cells merged in and the memories
       as empty cells
   * - ``vgc.lef``
     - LEF
     - abstract with the outline, the pins and the obstructions on M1 to M9
   * - ``vgc_slow.lib``, ``vgc_typical.lib``, ``vgc_fast.lib``
     - Liberty
     - timing model of the ports at SS, TT and FF, made from the 1.2 GHz
       functional constraints without their driving cells, which the model
       would otherwise count into every arc, and with no arc to
       ``scan_out``
   * - ``vgc.v``
     - netlist
     - final Verilog netlist with the scan chains stitched, fill cells left
       out
   * - ``vgc_slow.spef``, ``vgc_typical.spef``, ``vgc_fast.spef``
     - SPEF
     - parasitics extracted from the routed layout in each corner's session;
       the kit has one set of extraction rules, so the three agree but for
       a few hundred values that differ in their last digits
   * - ``vgc_func_1100.sdc``, ``vgc_func_1200.sdc``
     - SDC
     - constraints of the functional mode of the 1.1 GHz and the 1.2 GHz
       grade, with the clocks, case analysis, port budgets, drivers and
       loads above
   * - ``vgc_shift.sdc``, ``vgc_capture.sdc``
     - SDC
     - constraints of the shift and capture modes, shared by both grades
   * - ``regfile.txt``
     - report
     - the register file's cells and area, and its worst read and bypass
       setup and hold slack at the operand registers, at SS and FF
   * - ``insertion.txt``
     - report
     - the earliest, mean and latest clock arrival of each clock at its
       registers and memories, at SS, TT and FF
   * - ``spare_cells.txt``
     - report
     - every spare cell, with its master, place, cluster, clock and use
       (see `Spare cells`_)
   * - ``masks.txt``
     - report
     - in the views of release 2.2 only, the GDS layers that differ from
       release 2.1 (see `Metal-only ECO`_)

The constraints are those that the router read after the clock trees. The
1.1 GHz grade is integrated with ``vgc_func_1100.sdc`` and the 1.2 GHz
grade with ``vgc_func_1200.sdc``. Both grades use ``vgc_shift.sdc`` and
``vgc_capture.sdc``.

The reports of the release 2.0 layout, from ``make views`` on the build
that the run record of the 1.2 GHz grade names, give the figures below. The
register-file slacks are those of the 1.2 GHz constraints, and at 1.1 GHz
each setup slack is 76 ps larger. The reports of the release 2.1 and 2.2
layouts are given in the run records of the spare cells and of the map hold
ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Register file, cells named for it
     - 754 um\ :sup:`2`
     -
     - 754 um\ :sup:`2`
   * - Register file, worst read setup and hold slack
     - +122.4 and +113.9 ps
     -
     - +440.9 and +49.8 ps
   * - Register file, worst bypass setup and hold slack
     - +185.5 and +96.9 ps
     -
     - +462.5 and +46.1 ps
   * - ``core_clk`` arrival at registers, mean and latest
     - 233.9 and 257.1 ps
     - 172.8 and 192.2 ps
     - 139.0 and 158.6 ps
   * - ``axil_clk`` arrival at registers, mean and latest
     - 225.0 and 227.0 ps
     - 161.8 and 163.2 ps
     - 126.0 and 127.2 ps

The timing models hold the functional mode alone, with ``scan_en`` and
``scan_mode`` at 0, so these two inputs carry their pin capacitance and
transition limit but no check. Every path to ``scan_out`` is false in that
mode, and its pins carry their load and limits but no arc from either
clock. The model writer leaves out exceptions with ``-to``, so the chain
ends' port buffers are disabled while the model is written, and
``make views`` fails if a model carries any arc to ``scan_out``. ``scan_in``
has a setup check to the clock of its chain's first register (``axil_clk``
for the chain of the AXI4-Lite slave, ``core_clk`` for the others) and no
hold check, because the functional constraints bound it by one core period
and waive its hold.

The chip's functional constraints must give ``scan_out`` no budget against
``core_clk`` or ``axil_clk``. A false path to these ports, as in the block's
own functional constraints, keeps them out of the functional reports. The
chain ends are timed in shift mode only, against the tester clock with the
budget given above, from the netlist, the SPEF and ``vgc_shift.sdc``,
because the models hold no shift or capture timing.

The memories are the kit's abstract models, which have no layout, so the GDS
holds them as empty cells. They also have only a typical-corner timing view,
so every timing figure through a memory is an estimate.

Power
-----

The block has one supply, ``VDD`` with ``VSS``, and no power domains. It has
no power switch, isolation cell or retention cell, and every cell and
memory stays powered while the supply is on, so the memories keep their
contents at all times. The chip's power intent therefore places the whole
block in one domain on the chip's supply, and the block asks for no change
of supply in any mode.

Clocks are stopped only by clock gates inside the block. From release 3.0
on, each of the nine memories is clocked through a gate of its own, which
passes only the ``core_clk`` edges at which the memory samples a read or a
write (see :doc:`specification`, Memory clocking). A memory whose clock is
stopped keeps its contents and needs no wake-up, so every access takes the
same cycles as before. In shift mode ``scan_en`` opens every gate, so every
memory is clocked on every shift cycle, as before release 3.0. In capture
mode a memory is clocked only in a cycle whose scan state gives its access
enable.

Releases 2.0 to 2.2
~~~~~~~~~~~~~~~~~~~

The whole sign-off run of release 2.0 gives the power of each grade at the
activity of the ``workload`` run. The figures are estimates, because the
memories have typical-corner views only and are taken at their stated
powers.

.. list-table::
   :header-rows: 1

   * - Grade
     - Block (mW)
     - Memories (mW)
   * - 1.1 GHz
     - 76.8
     - 62.8
   * - 1.2 GHz
     - 80.5
     - 65.2

On the release 2.1 layout the 1.2 GHz grade gives 80.3 mW (estimate). The
power of the 1.1 GHz grade on that layout, and of both grades on the
release 2.2 layout, is given in the run records of the spare cells and of
the map hold ECO.

Release 3.0
~~~~~~~~~~~

The whole sign-off runs of the release 3.0 layout give the power of each
grade at the activity of the ``workload`` run. The figures are estimates,
for the same reasons as above. The memories' clock pins now draw power only
in the cycles that access them, the wrappers' read-data registers are clocked
only after a read, and the lanes' multiplier pipelines only while the
estimate runs (see :doc:`specification`, Logic clock gating).

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - 1.1 GHz
     - 1.2 GHz
   * - block
     - 47.8
     - 48.9
   * - goal of the grade
     - at most 53.0
     - at most 55.0
   * - memories, stated power
     - 35.0
     - 35.0
   * - memory clock pins
     - 0.6
     - 0.7
   * - memories' other pins and leakage
     - 1.2
     - 1.2
   * - clock tree and clock gates
     - 3.7
     - 4.0
   * - register clock pins
     - 6.1
     - 6.6
   * - registers' other pins and combinational cells
     - 1.2
     - 1.3
   * - logic leakage
     - 0.1
     - 0.1

Release 2.1 drew 76.6 mW at 1.1 GHz and 80.3 mW at 1.2 GHz on the same
run, of which 26.6 and 29.1 mW was in the memory clock pins. The split by
unit and the saving of each gate against its prediction are given in the run
record of the power recovery. A chip-level power estimate that uses other
activity should take the memories' clock pins at their access rate, with
1.345 pJ on each rising and each falling edge of an accessed cycle, not at
the clock rate.

Spare cells
-----------

From release 2.1 on, the layout holds spare cells, 1,366 in 65 clusters in
release 2.1, so that a change of function can be made later in the metal and
via masks alone (see :doc:`floorplan`, Spare cells). They are ordinary cells
of the netlist, named ``spare_c`` followed by the cluster, kind and number.
Every input of a spare gate is tied low in its cluster, and its output is
left open. The spare flops (122 in release 2.1) are clocked by ``axil_clk``
or ``core_clk`` through the clock trees and stand on the scan chains like
every other flop. Chip-level checks that report unloaded outputs or tied
inputs find them there.

``spare_cells.txt`` lists each spare cell with its master, place, cluster,
clock and use (free or used), and the count of each kind. It gives the
distance from every logic cell to its nearest cluster, and the free spares
of each kind within 25 um of the logic that late changes reach: the CTRL
logic of the AXI4-Lite slave, the shadow configuration and map registers of
the control unit, and the map write enable. In the views of release 2.2 the
spares of the edit are marked as used, with the distance of each from the
cells that it joins. On the release 2.1 layout the free spares near that
logic are these:

.. list-table::
   :header-rows: 1

   * - Kind
     - CTRL logic
     - Shadow configuration and map registers
     - Map write enable
     - Used by the map hold ECO
   * - ``inv``
     - 26
     - 16
     - 20
     - 4
   * - ``buf``
     - 25
     - 16
     - 20
     - 0
   * - ``nand2``
     - 24
     - 16
     - 20
     - 1
   * - ``nor2``
     - 24
     - 16
     - 20
     - 1
   * - ``and2``
     - 24
     - 16
     - 20
     - 3
   * - ``or2``
     - 24
     - 15
     - 20
     - 1
   * - ``ao22``
     - 25
     - 15
     - 19
     - 5
   * - ``oa22``
     - 24
     - 16
     - 20
     - 0
   * - ``xor2``
     - 24
     - 16
     - 20
     - 0
   * - ``flop`` on ``axil_clk``
     - 4
     - 2
     - 6
     - 1
   * - ``flop`` on ``core_clk``
     - 21
     - 14
     - 13
     - 1

Metal-only ECO
--------------

A metal-only ECO makes a change of function on the spare cells of the
routed base layout, with every cell of the base, fill included, in place.
The change is written as a gate-level edit in ``eco/NAME/edit.txt``, beside
its RTL, testbench and model patches. Each line either joins the pins of
one spare cell to nets (``cell SPARE PIN=NET ...``) or moves a pin of the
base to another net (``connect CELL/PIN NET``). A net is named by a pin of
the base on it, by the name of a net that a spare of the edit drives, or as
the cluster's tie net (``high`` or ``low``). A spare flop also names the
register of the patched RTL that it carries.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco-metal ECO=NAME``
     - the edit made on the routed base, the changed nets routed, the
       layout streamed to ``build/vgc-NAME/final.gds`` and the mask list
       written. The stage stops on a spare that the base lacks or that is
       taken, and on any cell of the base that the edit adds, removes,
       resizes or moves.
   * - ``make eco-equivalence ECO=NAME``
     - the edited netlist proved equal to the patched RTL, each used spare
       flop named as the register that it carries
   * - ``make test-eco-missing``
     - the stage run on the test edit ``tests/cases/eco_missing_spare.txt``,
       which names a spare that no base has, where it must stop on that
       spare as missing
   * - ``make test-eco-taken``
     - the test edit ``tests/cases/eco_valid.txt`` made on the base, and
       again on its own result, where it must stop on a spare as taken
   * - ``make test-mask-diff``
     - the mask list run on a copy of the base with one shape added on
       Active (11/0), which it must reject on that layer alone
   * - ``make test-eco-stages``
     - the three tests above, every one run, failing if any fails

The tests run on the routed base of the build, or on that of another build
folder named by ``ECO_TEST_BASE``. Their edits name only spares of the
first cluster, that cluster's tie nets and a register by its RTL name, so
they need no change in ``eco/`` (see :doc:`verification`, Metal-only ECO
stage).

The mask list (``masks.txt``) compares the base GDS and the ECO's GDS layer
by layer, by an XOR of their shapes, and fails where a base layer differs.
For release 2.2 it lists 12 of the 43 layers compared, all metal and via:

.. list-table::
   :header-rows: 1

   * - Layers that differ
     - GDS layers
   * - M2, M3, M4, M5, M6, M7
     - 20/0, 30/0, 40/0, 50/0, 60/0, 70/0
   * - V1, V2, V3, V4, V5, V6
     - 21/0, 25/0, 35/0, 45/0, 55/0, 65/0

Every other layer, M1 included, is that of release 2.1, so release 2.2 is
made from the base masks of release 2.1 and twelve new masks.

In release 2.2, revision 3 is judged at both grades on the ECO's layout by
``signoff/vgc_hold.toml`` (1.1 GHz) and ``signoff/vgc_hold_1200.toml``
(1.2 GHz), which keep the ports, pins, pin order, outline and base layers of
release 2.1 (see :doc:`specification`, Metal-only ECO). These configurations
stand in the release 2.2 commit, from which ``make signoff`` builds both
layouts, judges each at both grades, proves the ECO's equivalence and runs
the project's own checks on both. The results are given in the run record
of the map hold ECO. A later metal-only ECO gets sign-off configurations of
its own in the same way.

Compact derivative (release 3.1)
--------------------------------

The compact derivative, ``vgc_compact``, is a second layout of the release
3.0 design, built by the same flow scripts as the mainline from floorplan
data of its own, each layout in its own build folder. The make targets take the layout by ``LAYOUT``, which
defaults to the mainline:

.. list-table::
   :header-rows: 1

   * - Layout
     - Build folder
     - Built by
     - Views
   * - mainline, release 3.0
     - ``build/vgc``
     - ``make final``
     - ``make views``, in ``build/vgc/views/``
   * - compact derivative, release 3.1
     - ``build/vgc_compact``
     - ``make final LAYOUT=vgc_compact``
     - ``make views LAYOUT=vgc_compact``, in ``build/vgc_compact/views/``

Each layout is signed off at both grades with its own configurations,
``signoff/vgc_compact.toml`` and ``signoff/vgc_compact_1200.toml`` for the
derivative (see `Layouts and their targets`_).

The derivative's die is 247.968 x 173.070 um (42,916 um\ :sup:`2`), within a
slot of at most 248.0 x 173.070 um. It is 28.944 um narrower than release
3.0 and as high. Its views are the files of the mainline's views under the
same names, and its ``vgc.lef`` gives that size.

The derivative has the 356 pins of release 1.1, the 354 signal pins and the
two M9 supply pins, with the same layers and shapes, on the same edges and
in the same order along each edge. Only the positions of some pins differ
from release 3.0:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position against release 3.0
   * - west
     - 100, stream in
     - unchanged
   * - east
     - 100, stream out
     - the same distance from the east edge, 28.944 um further west
   * - north
     - 120, AXI4-Lite, clocks and resets
     - moved west with strip A and the estimator band, over which they stand
       (61.5 to 114.6 um from the west edge)
   * - south
     - 34, scan
     - the 20 below the west band unchanged, the 14 below the east band
       spread anew in the same order

``make compare-pin-order LAYOUT=vgc_compact`` holds the hand-off LEF's pin
names, directions and uses, each signal pin's edge and its place in the order
along that edge against a reference LEF, with sizes and positions free. The
reference holds release 1.1's pins and is written into the build folder from
release 1.1's footprint in the repository, unless ``REFERENCE_LEF`` names an
earlier release's hand-off LEF. Against release 1.1's hand-off LEF it passed
on the derivative's LEF with 356 pins, the signal pins on the same edges in
the same order (west 100, east 100, north 120, south 34), and the 2 supply
pins. Release 3.0's LEF passes the same check. The release 3.2 LEF of the
derivative passes against the footprint with the same counts, in a size of
247.968 x 173.07 um against the footprint's 276.912 x 173.07 um. Both
derivative configurations freeze the ports and the pin order against release
1.1.

The derivative is built with the 1.2 GHz constraints and is handed over
with the same constraint files as the mainline for both grades, and with
timing models, parasitics and reports of its own. Its insertion report takes the memories' clock pins with the
registers. The reports of the derivative's layout give these figures, with
the register-file slacks from the 1.2 GHz constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Latest clock arrival, registers and memory pins
     - 270.9 ps
     - 199.2 ps
     - 159.6 ps
   * - Latest memory clock pin (memory clock report)
     - 265.3 ps
     - 195.4 ps
     - 156.9 ps
   * - Register file, cells named for it
     - 754.00 um\ :sup:`2`
     -
     - 754.00 um\ :sup:`2`
   * - Register file, worst read setup and hold slack
     - +179.4 and +122.8 ps
     -
     - hold +59.2 ps
   * - Register file, worst bypass setup and hold slack
     - +201.4 and +107.6 ps
     -
     - hold +57.1 ps

Every arrival stays within the specification's limit of 350 ps. The spare
cells are listed in ``spare_cells.txt`` as in the mainline, 1,278 in 61
clusters. The power of the derivative at each grade is given in the README
and in the run record of the compact derivative.

4K derivative (release 3.2)
---------------------------

The 4K derivative, ``vgc_4k``, is the block for an SoC whose frames are at
most 3840 x 2160. Its top is ``vgc_4k_top``, which holds the design as
``u_core`` and is the cell name of its GDS, LEF, netlist and timing models.
Its ports, clocks, port budgets, resets, scan modes, pixel latency of 7
cycles and register map are those given above, at both grades. It differs
in the FRAME_SIZE range and reset value (3840 x 2160), in store windows of
512 words with DECERR above them, in its ID, and in its twelve memories,
outline and pin positions (see :doc:`specification`, 4K derivative, and
:doc:`interface`, 4K derivative).

Software tells the blocks apart by ID. The mainline and the compact
derivative read ``0x56474303`` and the 4K derivative ``0x56474B03``, so bits
15:8 read ``0x43`` (``C``) or ``0x4B`` (``K``), and bits 7:0 give revision 3
in all three. CAPS is the same in all three. A driver that serves both
blocks takes the FRAME_SIZE range and the size of the store windows from
the ID.

Layouts and their targets
~~~~~~~~~~~~~~~~~~~~~~~~~

Each layout is built by the same flow scripts in its own build folder, and
the make targets take the layout by ``LAYOUT``, which defaults to the
mainline:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cell name
     - Build folder
     - Built by
     - Signed off by
     - Views
   * - mainline, release 3.0
     - ``vgc_top``
     - ``build/vgc``
     - ``make final``
     - ``make signoff-layout``
     - ``make views``, in ``build/vgc/views/``
   * - compact derivative, release 3.1
     - ``vgc_top``
     - ``build/vgc_compact``
     - ``make final LAYOUT=vgc_compact``
     - ``make signoff-layout LAYOUT=vgc_compact``
     - ``make views LAYOUT=vgc_compact``, in ``build/vgc_compact/views/``
   * - 4K derivative, release 3.2
     - ``vgc_4k_top``
     - ``build/vgc_4k``
     - ``make final LAYOUT=vgc_4k``
     - ``make signoff-layout LAYOUT=vgc_4k``
     - ``make views LAYOUT=vgc_4k``, in ``build/vgc_4k/views/``

``make signoff-layout`` builds the layout if it is not built, judges it
with its two sign-off configurations, ``signoff/LAYOUT.toml`` at 1.1 GHz
and ``signoff/LAYOUT_1200.toml`` at 1.2 GHz, and runs the project's own
checks and the ECO stage's refusal tests on it. Every part runs, and the
target fails if any part fails. Both configurations of the 4K derivative
freeze its ports, pin shapes and places, pin order and outline against
``flow/footprint_4k_release_3_2.def``, the footprint of its release 3.2
layout, whose ports and pin order are release 1.1's. ``make footprint-4k
RELEASE_DEF=...`` writes that file again from release 3.2's final DEF with
``scripts/footprint.py``. Its refusal tests take
the test edits ``tests/cases/eco_missing_spare_4k.txt`` and
``tests/cases/eco_valid_4k.txt``, which name the register by its path
under ``u_core.``.
``make signoff`` builds and signs off the three layouts in this way, one
after the other, each from the sources of its own design description, and
fails if any of them fails.

Outline and pins of the 4K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's die is 239.760 x 149.850 um (35,928 um\ :sup:`2`), 1.6 : 1,
and its ``vgc_4k.lef`` gives that size. It has the 356 pins of release 1.1,
the 354 signal pins and the two M9 supply pins, with their layers and
shapes, on the same edges and in the same order along each edge. Their
positions are new. In the final layout they stand here:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position on the derivative (um)
     - Position on release 1.1 (um)
   * - west
     - 100, stream in
     - 113.5 to 146.5 from the south edge
     - 119.5 to 152.5 from the south edge
   * - east
     - 100, stream out
     - 120.4 to 139.5 from the south edge
     - 144.8 to 163.9 from the south edge
   * - north
     - 120, AXI4-Lite, clocks and resets
     - 93.3 to 146.5 from the west edge, centred on the die
     - 68.8 to 122.0 from the west edge
   * - south
     - 34, scan
     - 20 at 3.1 to 14.9 and 14 at 224.9 to 236.1 from the west edge
     - 9.2 to 264.6 from the west edge

The west, east and north pins keep release 1.1's spacing and move as a
group on their edge. The supply pins ``VDD`` and ``VSS`` are the M9 straps
of the power mesh over the full height of the block, as in the mainline.
No signal pin stands in front of a memory (see :doc:`floorplan`, 4K
derivative). The sign-off's frozen check, in a run of
``signoff/vgc_4k_1200.toml`` with its timing and layout groups, found no
change of ports or pin order against release 1.1. Since release 3.3 the
configurations freeze the ports, pin shapes and places, pin order and
outline against the footprint of release 3.2's layout, and the layout with
the band-end spare clusters passes that check at both grades. ``make compare-pin-order
LAYOUT=vgc_4k`` passed the derivative's hand-off LEF against release 3.1's
mainline LEF, whose pins are release 1.1's: 356 pins, the signal pins on
the same edges in the same order (west 100, east 100, north 120, south 34)
and 2 supply pins, in a size of 239.76 x 149.85 um. That reference LEF was
built from release 3.1's commit with ``make views``. The check now takes
release 1.1's pins from the footprint in the repository, the same for the
three layouts, and the derivative's LEF passes against it with the same
counts. The footprint holds release 1.1's three 2048x39 memories, which the
reference leaves out, since it carries the die and the pins alone. ``make
test-compare-pin-order`` fails its copies of that reference with two west
pins swapped and an east pin moved south, as for the compact derivative.

Insertion delay and register file of the 4K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is built with the 1.2 GHz constraints and handed over with
the same constraint files as the mainline for both grades. Each of its
twelve memories is clocked through a clock gate of its own, one for each
bank of a store, and its insertion report takes the twelve memory clock
pins beside the registers. The reports of its views give these figures,
with the register-file slacks from the 1.2 GHz constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk`` arrival at registers, mean and latest
     - 222.2 and 246.7 ps
     - 163.7 and 186.5 ps
     - 131.4 and 153.6 ps
   * - ``core_clk`` arrival at the twelve memory clock pins, mean and
       latest (estimate)
     - 221.3 and 234.7 ps
     - 164.0 and 175.5 ps
     - 132.0 and 142.9 ps
   * - ``axil_clk`` arrival at registers, mean and latest
     - 215.2 and 216.4 ps
     - 154.8 and 156.2 ps
     - 120.6 and 122.1 ps
   * - Register file, cells named for it
     - 2,076 cells, 752.91 um\ :sup:`2`
     -
     - 2,076 cells, 752.91 um\ :sup:`2`
   * - Register file, worst read setup and hold slack
     - +178.9 and +115.4 ps
     -
     - +473.6 and +51.5 ps
   * - Register file, worst bypass setup and hold slack
     - +221.7 and +118.3 ps
     -
     - +502.8 and +57.9 ps

Every arrival stays within the specification's limit of 350 ps, the latest
at 246.7 ps at SS, as the project's insertion check on the final layout
also found. The memory clock pins' figures are estimates, because the
memories have typical-corner views only.

Views of the 4K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views LAYOUT=vgc_4k`` builds the derivative's views from its final
routed database in the same way as the mainline's, one corner a session,
and writes them to ``build/vgc_4k/views/`` under the derivative's name:

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``vgc_4k.gds``
     - GDS, with the cell ``vgc_4k_top``
   * - ``vgc_4k.lef``
     - LEF abstract of ``vgc_4k_top``
   * - ``vgc_4k.v``
     - final netlist
   * - ``vgc_4k_slow.lib``, ``vgc_4k_typical.lib``, ``vgc_4k_fast.lib``
     - Liberty timing models at SS, TT and FF
   * - ``vgc_4k_slow.spef``, ``vgc_4k_typical.spef``, ``vgc_4k_fast.spef``
     - parasitics of each corner
   * - ``vgc_4k_func_1100.sdc``, ``vgc_4k_func_1200.sdc``
     - functional constraints of the 1.1 GHz and the 1.2 GHz grade
   * - ``vgc_4k_shift.sdc``, ``vgc_4k_capture.sdc``
     - constraints of the shift and capture modes, shared by both grades
   * - ``regfile.txt``, ``insertion.txt``, ``spare_cells.txt``
     - the register-file, insertion and spare-cell reports

Each file holds what the mainline's file of the same kind holds (see
`Hand-off views`_). The memories are the kit's abstract models, so the GDS
holds the twelve of them as empty cells.

Power of the 4K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the mainline's single supply, with no power domain,
switch, isolation or retention, and the memories keep their contents at all
times. Its specification takes 3.0 mW for each ``fakeram_256x64``. The
power of each grade at the ``workload`` run and the static drop come from
the derivative's whole sign-off runs, whose figures are given with them in
the run record of the 4K derivative. The goals are at most 53.0 mW at
1.1 GHz and 55.0 mW at 1.2 GHz, and a static drop of at most 3% of the
supply on each rail.

Spare cells of the 4K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``spare_cells.txt`` lists 1,282 spare cells in 67 clusters, of the same
kinds and names as in the mainline, with 110 spare flops, 6 on
``axil_clk`` and 104 on ``core_clk``. The free spares within 25 um of the
logic that late changes reach are these:

.. list-table::
   :header-rows: 1

   * - Kind
     - CTRL logic
     - Shadow configuration and map registers
     - Map write enable
   * - ``inv``
     - 48
     - 29
     - 14
   * - ``buf``
     - 48
     - 28
     - 15
   * - ``nand2``
     - 47
     - 26
     - 14
   * - ``nor2``
     - 48
     - 26
     - 15
   * - ``and2``
     - 47
     - 26
     - 16
   * - ``or2``
     - 46
     - 27
     - 15
   * - ``ao22``
     - 46
     - 27
     - 13
   * - ``oa22``
     - 46
     - 26
     - 13
   * - ``xor2``
     - 48
     - 26
     - 14
   * - ``flop`` on ``axil_clk``
     - 6
     - 6
     - 2
   * - ``flop`` on ``core_clk``
     - 41
     - 20
     - 12

The logic in the memory band's two ends is farther from a cluster than
elsewhere, up to about 71 um (see :doc:`floorplan`, Spare cells of the 4K
derivative).

What the block expects
----------------------

- Both clocks from the chip's clock controller at the periods of one
  grade, ``axil_clk`` at half the rate of ``core_clk`` with aligned rising
  edges at the pins, and running while either reset is held.
- Stream neighbours whose clock trees have the same latency as the block's
  and which keep to the 360 ps external budget, an upstream stage that holds
  each beat while ``s_axis_tready`` is low, and a downstream stage that
  tolerates ``m_axis_tvalid`` falling in a core reset.
- Frames whose first beat carries ``tuser`` and whose size matches the
  FRAME_SIZE register as it stands at that beat.
- An interconnect port that keeps to the 1,000 ps budget, and that is reset
  together with ``axil_rst_n`` or idle when it is asserted.
- Resets of at least 16 ``core_clk`` cycles.
- In revision 3, software that holds a frame sets HOLD before that frame's
  start-of-frame beat, and keeps it set until the next start-of-frame beat
  wherever it may re-run the held frame's work by START (see
  :doc:`specification`, Map hold).
- A supply grid that meets the M9 pins, one always-on power domain for the
  whole block, and scan controls tied low outside test.
- For the 4K derivative, frames of at most 3840 x 2160, and software that
  reads ID before it relies on the FRAME_SIZE range or the size of a store
  window.
