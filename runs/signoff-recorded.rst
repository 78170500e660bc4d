Whole sign-off with the ECO stage
=================================

With the description of the design and its bench in the repository, the
whole sign-off ran twice on layouts that the flow built with its ECO stage.
The first, on the RTL of commit 2244c6f, passed every check of the layout,
its timing, its decks, power and drop. It failed on two rows of the pending
list that no longer had anything under them, on the mutation run, whose
bench did not pass on the RTL as the second reader took it, and on the
recorded figures, which still came from the layout of :doc:`eco`.

The second ran on the RTL and constraints of commit 2ecc5b4, rebuilt from
synthesis, with ``--record``, in 24 minutes. It wrote the main figures to
``runs/signoff.csv``.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1328 s
           fail pending/all: nothing fails under the pending row vgc:mutants:all: remove the row
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vgc (not signed off): 27 passed; failed: mutants; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

Every other check passed. The mutants check failed only because the pending
list still named it while this draw caught enough mutants. Once the row was
removed from the list (commit 65163bd), a third run on the same DEF and GDS
passed whole in 24 minutes 32 seconds, its figures within the recorded ones:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1286 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vgc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
     - core_clk mean arrival (ps)
     - axil_clk mean arrival (ps)
   * - func
     - SS
     - +44.3
     - +23.9
     - 238.6
     - 237.3
   * - func
     - TT
     - +259.7
     - +16.7
     - 176.6
     - 171.2
   * - func
     - FF
     - +308.5
     - +7.0
     - 142.4
     - 133.7
   * - shift
     - SS
     - +757.9
     - +23.9
     - 238.6
     - 237.3
   * - shift
     - TT
     - +808.6
     - +16.7
     - 176.6
     - 171.2
   * - shift
     - FF
     - +834.8
     - +7.0
     - 142.4
     - 133.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core, utilisation with taps and memories
     - 274.752 x 170.91 um, 54.6%
   * - placed cells without fill and taps
     - 58,466, 9,009 um\ :sup:`2`
   * - router violations, DRC markers beyond the stock rules
     - 0, 0
   * - wire
     - 572,796 um, 596,830 vias
   * - clock skew, port skew, clock pin slew
     - 42.1 ps, 13.4 ps, 27.9 ps
   * - power (workload, typical corner)
     - 76.3 mW, of which the memories 62.8 mW
   * - static drop
     - 1.52% (10.6 mV)
   * - bench figures
     - 126,070 estimate cycles, latency 7 cycles, no stall

The insertion delay, read on the ECO's extraction one corner a session with
the late derate, stays under 350 ps at every corner. This netlist's tree
came out about 30 ps longer than that of :doc:`signoff-timing`:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk registers, min to max (ps)
     - core_clk memories (ps)
     - axil_clk registers (ps)
     - Mean core_clk less axil_clk (ps)
   * - SS
     - 223.9 to 268.6
     - 234.1 to 252.1
     - 239.8 to 244.0
     - 1.9
   * - TT
     - 165.7 to 198.6
     - 172.0 to 186.1
     - 172.0 to 175.7
     - 5.6
   * - FF
     - 130.9 to 159.9
     - 137.5 to 149.7
     - 133.5 to 137.0
     - 8.6

Timing through the memories, their power and the drop rest on their
typical-only views and the stated memory powers, so those figures are
estimates. The deck checked 101 of the die's 504 windows.
