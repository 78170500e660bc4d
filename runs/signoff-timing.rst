Sign-off timing of the first route
==================================

Sign-off's slack, electrical and clocks checks were run on the first routed
and filled layout. They extract the layout afresh and time each mode and
corner in a session of its own, with the constraints' 5% derates and 8 ps of
hold uncertainty. All three passed, so no ECO was made.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 177 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 413 s
   figures: period_ns=0.909 setup_slack_ns=0.062105 hold_slack_ns=0.004125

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
     - +62.1
     - +27.0
     - 206.2
     - 201.2
   * - func
     - TT
     - +268.9
     - +16.0
     - 153.6
     - 144.9
   * - func
     - FF
     - +320.1
     - +6.7
     - 124.8
     - 113.0
   * - shift
     - SS
     - +259.4
     - +4.1
     -
     -
   * - shift
     - FF
     - +571.8
     - +8.2
     -
     -

Sign-off's setup slack came out 8 ps better than the router's own figure on
its extraction (+54.1 ps). Its worst hold, in the shift mode at SS, was
+4.1 ps, where the router read +3.9 ps before fill and +7.8 ps after. The
10 ps hold margin of the repairs was therefore mostly used up by the routed
wires, and the thinnest ends keep only 4 ps. Clock skew was 44.3 ps, the skew at the port registers 11.7 ps against
the 30 ps allowed, and the worst clock pin slew 25.6 ps against 60 ps.
Timing through the memories rests on their typical-only views, so those
paths are estimates.

The insertion delay, read from the router's extraction one corner a session
with the late derate, stays under the 350 ps limit at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk registers, min to max (ps)
     - core_clk memories (ps)
     - axil_clk registers (ps)
     - Mean core_clk less axil_clk (ps)
   * - SS
     - 203.0 to 235.2
     - 214.6 to 232.9
     - 212.3 to 216.3
     - 1.8
   * - TT
     - 149.5 to 178.3
     - 158.8 to 173.6
     - 152.1 to 155.9
     - 6.0
   * - FF
     - 118.3 to 147.1
     - 126.4 to 142.8
     - 117.8 to 122.0
     - 9.1
