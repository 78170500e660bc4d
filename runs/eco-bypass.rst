Correction bypass ECO
=====================

Revision 2 adds CTRL.BYPASS and raises the revision in ID (see the
specification, Correction bypass ECO). It was made as a functional ECO on
the routed database of release 1.0. The release build was a clean clone of
commit 14237d2 with an empty build folder. ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt the release layout from synthesis, made the
patched copy, synthesized it, ran the ECO stage on the release's final
database, and then ran both sign-off configurations and the project's own
checks on both layouts.

Finding the edits
-----------------

The first comparison of the patched synthesis with the release synthesis
was by structure, from the register outputs on. It found 7,518 changed
register and memory inputs, since flat synthesis of the patched RTL had
mapped much of the unchanged logic differently. The comparison is now by
simulation over random values of every register output, memory output and
input port, drawn by name, in seven batches of different densities of
ones. Simulation alone found only the read data bits 0 and 1, and missed
the frame's correction flag (``u_control.correct_frame``), whose change shows
only when a start-of-frame beat meets a valid map of the same grid. An input
that a new register reaches is therefore a changed input as well unless z3
proves it unchanged, which it did for every other input that BYPASS reaches
through the shared write data. The edits then held three changed inputs and
the new register:

.. code-block:: text

   changed inputs   3
     u_axil.s_axil_rdata[0]$_DFFE_PP_ D (simulation)
     u_axil.s_axil_rdata[1]$_DFFE_PP_ D (simulation)
     u_control.correct_frame$_DFFE_PP_ D (new register, not proved equal)
   new registers    1
     u_axil.config_bypass$_DFFE_PP_
   proofs           1 sat, 101 unsat

The first layout from these edits failed equivalence with the patched
synthesis on three registers:

.. code-block:: text

   fail registers: 3 of 11638 registers' next states differ from the synthesised netlist: u_axil.config_bypass, u_axil.s_axil_rdata[0], u_control.correct_frame

Its cones stopped at release nets that were proved equal to the patched
nets in the release synthesis, and then found in the routed database by
name. Timing repair had rebuffered some of those nets with inverters, so a
name in the database no longer carried the synthesized value (``_013806_``
is driven there through ``rebuffer6025``). Each reused net is now proved
equal to the database's own net, with the database's cells, and the cone
copies the patched logic wherever that proof fails. The layout from these
edits passed equivalence:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 109 s

The cones brought in 60 cells of the patched synthesis: 12 AND2, 8 INV,
4 each of AND3, AO21, AO32, AO332, OR2 and OR4, 3 each of AND5 and NOR2,
2 each of AND4, AO33 and OR3, and one each of AOI21, NAND2, OA211 and
OR5. They stop at 69 nets of the database, each proved equal. The new
register is a scan flop (``SDFHx1``) on the clock leaf ``clknet_leaf_1_axil_clk``
of the nearest ``axil_clk`` register, ``u_axil.config_threshold[50]``,
0.5 um away, and goes ahead of it on chain 5, which grows from 428 to 429
flops. Five release cells drove only the old read data logic of bits 0 and
1 and were removed: ``_049649_`` and ``_049652_`` (AO33x2), ``_049650_`` and
``_049653_`` (AO21x1), and ``_081033_`` (AO32x1).

The stage
---------

The stage locks every release cell, places the new cells at the middle of
what they connect to, legalizes them, and repairs with every release cell
and net held, so that repair can only size new cells and buffer new nets.
Repair swapped the threshold of eight new cells and added no buffer. Hold
repair found one endpoint under its 10 ps margin and left it there
(RSZ-0064), and the sign-off's worst hold slack stayed at release 1.0's
+9.8 ps at FF. The 143 nets whose pins changed were routed again, and the
router ended with no violation after three passes (27, 2, then 0). In the
clean build the edits took 131 seconds and the stage 65.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 223 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 5 changes
           note: clock_tree: frozen.except allows 1 changes
   figures: cells_added=61 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=166

The picture shows the ECO's 61 cells highlighted where the stage placed
them, within x 69 to 107 um and y 99 to 140 um of the die, with fill,
supplies and wiring hidden (``make eco-image``). At the scale of the whole die the change
cannot be told apart, so the README keeps the picture of release 1.0.

.. image:: ../doc/images/vgc_eco_bypass.png
   :width: 480
   :alt: cells added by the correction bypass ECO, highlighted

The prediction made before the stage gave 61 cells added, 5 removed and 148
nets rerouted. The sign-off counts 166 rerouted nets, 23 more than the stage
touched, which the router moved aside. All three lie within the goals.

Sign-off
--------

The release 1.0 layout that ``make signoff`` rebuilt has a final DEF
identical, byte for byte, to that of the release 1.0 build, and so has the
ECO layout to the one built on the work tree. The whole run took 79
minutes: the rebuild of both layouts, about 35 minutes of sign-off for
each, and the own checks. It recorded the ECO's figures in ``runs/signoff.csv`` and
ended:

.. code-block:: text

   SIGNOFF PASS vgc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  equiv        6 of 6 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  frozen       7 of 7 items passed, 223 s
   PASS  slack        54 of 54 items passed, 377 s
   PASS  drc          3 of 3 items passed, 1492 s
   PASS  ir           2 of 2 items passed, 1608 s
   PASS  mutants      2 of 2 items passed, 1717 s
   PASS  gatesim      24 of 24 items passed, 1905 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vgc_bypass: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup and hold are met in the functional, shift and capture modes at SS,
TT and FF. The own checks passed on both layouts. On the ECO layout:

.. code-block:: text

   PASS slvt_share: 7.44 % of 58316 cells are SLVT, limit 35 %
   PASS scan_chains: 16 chains traced through 11638 scan flops
   PASS scan_shift: 16 chains of 11638 flops, flush and 1496 pseudo-random bits a chain arrive intact after each chain's length
   PASS reset_x: every control output known for 400 cycles after release      (patched RTL and ECO netlist)
   PASS insertion_SS: every clock arrival at most 350 ps, the latest 235.9 ps
   PASS utilization: 54.30 % (cells 8994.8 um2, memories 16501.2 um2)
   PASS scan_chains: 16 chains of 429 to 748 flops, 0 flops off the chains
   PASS regfile_SS: 2076 named cells, 753.03 um2, worst read and bypass slack 140.3 ps
   PASS regfile_FF: 2076 named cells, 753.03 um2, worst read and bypass slack 59.4 ps

``make views`` then built the hand-off views of the ECO layout in the same
build folder in 35 seconds. Each corner's model passed the check that no
timing group stands on ``scan_out``, and the register-file and insertion
reports give the figures of the integration notes.

On the same layout and build folder, ``signoff run
signoff/vgc_bypass.toml --release`` ran from a clone of commit 2d6864d.
Since 14237d2 it adds the recorded figures, documents and simulator make
file changes, and no input of the layouts. It compared its figures with the recorded ones and ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 132 s
   PASS  frozen       7 of 7 items passed, 193 s
   PASS  slack        54 of 54 items passed, 353 s
   PASS  gatesim      24 of 24 items passed, 2299 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vgc_bypass: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 38 minutes. CI (``.ci/run``) passed from a fresh clone of commit
7d6a10e with an empty HOME, 10 passed and 0 failed in 14 minutes, and again
from a clone of 2d6864d in 19 minutes while this release run shared the
machine.

Before and after
----------------

Release 1.0 figures are those recorded by its release run. The ECO's are
from the whole sign-off run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision 2 (ECO)
   * - setup slack, func SS
     - +36.6 ps
     - +36.6 ps
   * - hold slack, worst of every mode and corner
     - +9.8 ps (FF)
     - +9.8 ps (FF)
   * - synthesized cells
     - 44,840
     - 44,701 (patched synthesis)
   * - placed cells
     - 58,260
     - 58,316
   * - cell area
     - 8,990.9 um2
     - 8,996.3 um2
   * - wire length
     - 580,088 um
     - 581,010 um
   * - power at the workload (estimate)
     - 76.6 mW
     - 76.6 mW
   * - static IR drop (estimate)
     - 1.51%
     - 1.51%
   * - latest clock arrival, SS
     - 235.9 ps
     - 235.9 ps
   * - chain 5
     - 428 flops
     - 429 flops

Failed or unchecked
-------------------

- The search for changed inputs rests on simulation and on the reach of new
  registers. A change that simulation misses and that no new register
  reaches would be left out of the edits. The equivalence of the ECO layout
  with the patched synthesis, which passed, is what rules that out.
- The stage repairs only new cells and nets. A release path that the new
  loads slowed would be seen by sign-off's timing, not mended by the stage.
- That a core reset clears the copied BYPASS cannot be seen at the ports,
  and the bench does not check it (test plan, Revision 2).
