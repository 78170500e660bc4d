First whole sign-off run
========================

The first whole run of sign-off took 9 minutes 21 seconds on the routed,
filled and streamed layout. The repository has no ``design.json``, which the
sign-off configuration names, so the run used a copy of that configuration
that names a stand-in in the build folder instead. The stand-in gives the
top, the RTL files, both clocks and resets, the memories, the kit and the
functional constraints, and no bench. Every check that needs the bench
therefore stopped at once. The GDS was streamed again afterwards without time
stamps, from the same DEF.

.. code-block:: text

   SIGNOFF FAIL vgc (not signed off): 17 passed; failed: design, bench, coverage, mutants,
     gatesim, rtl, structure, crossings, power, ir, goals, record; not applicable: frozen,
     antenna, rebuilt, levels, faults

Every check of the layout, its timing and its decks passed: placement,
macros, grid, routing (no router violation, signal wires on M2 to M7 only),
drc (no marker beyond the 52,583 of rules that stock blocks break too, on
101 of 504 windows), lvs, slack, electrical, clocks, corners, parasitics,
sdc, constrained and exceptions. Equivalence of the final netlist with the
RTL passed with ``scan_en`` held low.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 276.912 x 173.07 um
   * - core
     - 274.752 x 170.91 um, 46,958 um\ :sup:`2`
   * - placed cells, without fill and taps
     - 56,394, 8,878 um\ :sup:`2`
   * - utilisation of the core, with taps and memories
     - 54.4%
   * - wire
     - 562,449 um, 582,311 vias
   * - worst setup slack, func SS
     - +62.1 ps
   * - worst hold slack, shift SS
     - +4.1 ps
   * - clock skew, port skew
     - 44.3 ps, 11.7 ps
   * - clock pin slew
     - 25.6 ps

The failures, none of them in the layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - Cause
   * - design, bench, coverage, mutants, gatesim, power, ir, goals
     - the design's bench needs "top" and "files"
     - no ``design.json`` with a bench in the repository; power and the
       static drop need the bench's workload, so the drop is unchecked
   * - rtl
     - read_verilog: ``rtl/vgc_axil.sv:2``: syntax error, unexpected
       TOK_IMPORT; read_slang: cells in no Liberty file: ``$mem_v2``
     - the RTL as the second reader takes it, and an inferred memory
   * - structure
     - 4 unread inputs not listed under [[allow]]: ``s_axil_araddr[1:0]``,
       ``s_axil_awaddr[1:0]``
     - byte address bits of word accesses, with no entry in the
       configuration
   * - crossings
     - stage 1 of 2 (``u_axil_reset.meta``) must feed one flip-flop of its
       own clock and nothing else, and feeds ``u_axil_reset.ready_hold``,
       ``u_axil_reset.stable``; ``core_rst_n`` reaches clock gate enables,
       and 534 more
     - the reset synchronizer's first stage has more than one load, and
       the reset's entries in the configuration
   * - record
     - ``runs/signoff.csv`` has no row for vgc
     - no recorded figures yet
