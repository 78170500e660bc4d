Map hold ECO
============

Revision 3 adds the map hold control CTRL.HOLD and raises ID to
``0x56474303`` (see the specification, Map hold). Release 2.2 makes it as a
metal-only ECO on the spare cells of release 2.1: ``make eco-metal ECO=hold``
reads the routed database of release 2.1, makes the gate-level edit of
``eco/hold/edit.txt`` on its spares, routes the changed nets and lists the
masks that differ. Every figure below is from the build in ``build/vgc`` and
``build/vgc-hold`` of commit 6d96951, whose edit and layout inputs are
unchanged up to this record.

The edit
--------

The edit was written by hand from the RTL difference. It reuses the nets of
the base that already carry the CTRL write enable and its complement, the
write strobe, the decodes of CTRL and ID and their read values, the shadow
configuration's clock-gate enable, the end of the work and the map write
enable's next value. Every one of them is named by a pin of the base, so
that a buffer which timing repair put on a net cannot hide it.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Base pins moved
   * - HOLD register and its next state, on ``axil_clk``
     - 1 SDFHx1, 2 INVx2, 2 AO22x1, 1 AND2x2
     -
   * - read data: HOLD in CTRL bit 2, ID bit 0
     - 1 AO22x1, 1 OR2x2
     - 2
   * - copy of HOLD, loaded with the shadow configuration, on ``core_clk``
     - 1 SDFHx1, 2 INVx2, 1 NOR2x1, 1 AO22x1
     -
   * - MAP_VALID and map grid kept at the end of a held work
     - 1 AND2x2, 1 NAND2x1, 1 AO22x1
     - 16
   * - map write enable off while the copy is set
     - 1 AND2x2
     - 1
   * - total
     - 17
     - 19

No kind ran short near the edit, so no gate had to be composed from NAND,
NOR and inverters. Each gate is on the nearest free spare of its kind,
taken in the edit's order, measured from the centre of the cells that it
joins (``scripts/spare_cells.py --edit``):

.. code-block:: text

   spare                       used   nearest  nearest free spare of its kind
   spare_c01_flop_2         27.9 um   27.9 um  spare_c01_flop_2
   spare_c01_inv_1           0.5 um    0.5 um  spare_c01_inv_1
   spare_c29_inv_1           5.8 um    5.8 um  spare_c29_inv_1
   spare_c05_ao22_2          6.5 um    6.5 um  spare_c05_ao22_2
   spare_c05_and2_1          4.5 um    4.5 um  spare_c05_and2_1
   spare_c06_ao22_1          7.5 um    7.5 um  spare_c06_ao22_1
   spare_c05_ao22_1          8.6 um    8.6 um  spare_c05_ao22_1
   spare_c27_or2_1           7.8 um    7.8 um  spare_c27_or2_1
   spare_c43_flop_1          2.5 um    2.5 um  spare_c43_flop_1
   spare_c06_nor2_1          5.3 um    5.3 um  spare_c06_nor2_1
   spare_c43_inv_1           7.2 um    7.2 um  spare_c43_inv_1
   spare_c43_inv_2           2.9 um    2.9 um  spare_c43_inv_2
   spare_c43_ao22_1          4.8 um    4.8 um  spare_c43_ao22_1
   spare_c43_and2_2          5.9 um    5.9 um  spare_c43_and2_2
   spare_c43_nand2_2         8.4 um    8.4 um  spare_c43_nand2_2
   spare_c04_ao22_1          5.2 um    5.2 um  spare_c04_ao22_1
   spare_c01_and2_1          3.6 um    3.6 um  spare_c01_and2_1

The HOLD flop stands 27.9 um from ENABLE and BYPASS, since the six
``axil_clk`` spare flops stand in the three clusters beside the AXI4-Lite
slave's registers as the first placement put them, and the final placement
moved those registers. Its paths have over 700 ps of setup slack.

The edited netlist is proved equal to revision 3, synthesized from the
patched copy, with each used spare flop named as the register it carries
(``make eco-equivalence ECO=hold``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Prediction and result
---------------------

The stage lists the nets whose pins change before it routes them. That
list set the goals of both sign-off configurations before their runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Predicted
     - Goal
     - Measured by sign-off
   * - spare cells used
     - 17
     -
     - 17 (spare-cell report)
   * - nets rerouted
     - 45
     - at most 56
     - 46
   * - cells added, removed, resized, moved
     - 0
     - 0
     - 0, 0, 0, 0

The stage stops on a spare that is missing or taken (``make test-eco-metal
ECO=hold``), and both cases were seen:

.. code-block:: text

   missing: stopped, spare spare_c99_flop_2 is missing from the base layout
   taken: stopped, spare spare_c01_flop_2 is taken: its pin D is on eco_hold_hold_next

Masks
-----

The mask list compares every GDS layer of the two layouts by XOR
(``build/vgc-hold/reports/masks.txt``):

.. code-block:: text

   20/0    M2         795 shapes       2.0787 um2      0 labels
   21/0    V1         264 shapes       0.0855 um2      0 labels
   25/0    V2         247 shapes       0.0800 um2      0 labels
   30/0    M3         567 shapes       2.1942 um2      0 labels
   35/0    V3         135 shapes       0.0583 um2      0 labels
   40/0    M4         339 shapes       5.1791 um2      0 labels
   45/0    V4          89 shapes       0.0513 um2      0 labels
   50/0    M5         248 shapes       4.8493 um2      0 labels
   55/0    V5          45 shapes       0.0346 um2      0 labels
   60/0    M6          96 shapes       7.3852 um2      0 labels
   65/0    V6          18 shapes       0.0184 um2      0 labels
   70/0    M7          27 shapes       1.2382 um2      0 labels
   43 layers compared, 12 differ, 0 of them base layers

A copy of the base GDS with one shape added on the active layer is rejected
(``make test-mask-diff ECO=hold``): ``changed base layer: rejected, 11/0
differs``.

Timing
------

The paths through the edit in the router's timing on extracted wires at
0.833 ns, the base's from ``make eco-paths ECO=hold`` and the ECO's from the
stage's own report:

.. list-table::
   :header-rows: 1

   * - Path end
     - Base setup
     - ECO setup
     - Base hold (FF)
     - ECO hold (FF)
   * - map write enable register
     - +147.5
     - +104.8
     - +47.3
     - +55.5
   * - HOLD register
     -
     - +730.7
     -
     - +64.0
   * - copy of HOLD
     -
     -
     -
     - +50.6
   * - CTRL read data bits 0 and 2
     -
     - +415.6, +459.6
     -
     - +107.5, +84.3
   * - map grid and MAP_VALID
     -
     - +177.5 (worst)
     -
     - +82.1 (worst)

The map write enable loses 42.7 ps of setup to the AND2, which stands
11 um from the register, and keeps over 100 ps. The copy of HOLD, whose
output reaches that AND2 over about 43 um, launches at the clock edge and
is not on the critical path. The new short paths need no
hold repair: the least hold slack through the edit is +50.6 ps at FF, so no
spare buffer and no longer route was used.

Sign-off
--------

Whole runs of both configurations on the ECO layout, with ``--record``
(``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS vgc_hold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc_hold_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed
   PASS  goals        10 of 10 items passed

Sign-off counted 46 rerouted nets against the 45 that the stage routed, so
the router moved one net aside. The project's own checks passed on the ECO
layout: scan chains traced and flushed through the unchanged chains, reset
values known on revision 3's RTL and the ECO netlist, insertion delay, SLVT
share, floorplan and register-file report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - setup at 1.2 GHz (SS, func)
     - +36.0 ps
     - +36.0 ps
   * - setup at 1.1 GHz (SS, func)
     - +112.0 ps
     - +112.0 ps
   * - hold at FF, both grades
     - +7.6 ps
     - +8.6 ps
   * - map write enable register, setup and hold at 0.833 ns (router)
     - +147.5 and +47.3 ps
     - +104.8 and +55.5 ps
   * - power at 1.2 and 1.1 GHz (estimate)
     - 80.3 and 76.6 mW
     - 80.3 and 76.6 mW
   * - wire length
     - 601,651 um
     - 602,090 um
   * - synthesized cells (reference)
     - 45,749
     - 45,388 (revision 3)

Hold at FF reads +8.6 ps on the ECO layout against +7.6 ps on the base;
the path that moved was not traced. The workload never sets HOLD, so its
power is the base's.

Picture
-------

.. image:: ../doc/images/vgc_eco_hold.png
   :width: 480
   :alt: the spare cells that the map hold ECO uses, highlighted

Release runs
------------

The same clean ``make signoff SIGNOFF_FLAGS=--release`` from commit
ea05d0d rebuilt the ECO layout byte for byte (final DEF compared), listed
the same masks, judged it at both grades with the release bars after the
base, proved it equal to revision 3 and ran the own checks on it:

.. code-block:: text

   SIGNOFF PASS vgc_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_hold_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0)

What failed or went unchecked
-----------------------------

- The spare cells were first kept from every repair by the flow's hold on
  them, which also stops the database from moving their pins (ODB-0370).
  The stage now lifts the hold on a spare and its nets for the moment a pin
  moves, and puts it back.
- The project's own equivalence job first gave no answer (exit 2): the
  checker found no partner for the two spare flops, whose names are not
  the registers'. The proof now runs on a copy of the netlist in which each
  used spare flop takes the name of the register it carries, as the edit
  states. The sign-off's own equivalence check paired them unaided.
- The first spare choice of the report measured from stale places and put
  two AO22s on spares that were not the nearest (44 nets to route). The edit
  was chosen again with the fixed report (45 nets).
- Reading the base's parasitics inside the stage changed how the router
  ordered the edit's nets, and so its wires. The base's paths are therefore
  reported by a separate step (``make eco-paths``), and the stage reads no
  parasitics before it routes.
- That a core reset clears the copy of HOLD, and that a held work leaves the
  map's grid record alone, cannot be seen at the ports and are not checked
  by the testbench. The equivalence proof covers both in the netlist.
- The composition of a gate from NAND, NOR and inverters where no spare of
  its kind is near is a rule of the edit, not of the stage, and was not
  needed here.
