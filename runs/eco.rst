ECO on the routed database
==========================

After a change of the RTL the flow was run again from synthesis, and
sign-off's timing and layout checks were run on the new layout (with the
stand-in description of the first whole run). Two checks failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 8 pins over; worst rebuffer716/A 0.3691 ns (at most 0.32), rebuffer22/A 0.3687 ns (at most 0.32)
     fail slew/shift/SS: 8 pins over; worst rebuffer716/A 0.3691 ns (at most 0.32), rebuffer22/A 0.3687 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
     fail hold/shift/TT: -0.003067 ns (at least 0), scan_in[9] to g_kernel[2].u_kernel_memory.rdata[6]$_DFFE_PP_/SI
     fail hold/shift/FF: -0.009877 ns (at least 0), scan_in[9] to g_kernel[2].u_kernel_memory.rdata[6]$_DFFE_PP_/SI

The eight pins over the slew limit are all on one net of the ``scan_en``
buffer tree, an INVx1 driving seven buffers over about 80 um of wire. Both
modes hold ``scan_en`` by case analysis, so the router's timer gives that
net no transitions: it read 62 ps at the pin, and 383 ps once the case
analysis was taken off. The tree was built at placement and never judged
again, while clock tree and hold buffers moved its loads apart.

The hold miss is at the head of a chain beside the kernel memories, whose
clock arrives later than the mean that the scan input delay counts from.
The router's own extraction after detailed routing showed it as well, at
-9.5 ps, although repair on the global routes had left 10 ps. Detailed
wires and the extracted clock tree cost those ends up to 20 ps.

Two changes followed. Every repair of slew and load now runs with the scan
controls free and then reads the constraints again, at the clock tree, on
the global routes and in the ECO. A new ECO stage between routing and fill
extracts the routed wires, repairs slew, load, hold (margin 5 ps) and setup
on them, and routes the changes incrementally. On the next netlist:

.. list-table::
   :header-rows: 1

   * - Point
     - Worst setup (ps)
     - Worst hold (ps)
     - Hold TNS (ps)
     - Router violations
     - Cell area (um\ :sup:`2`)
   * - routed, extracted
     - +53.9
     - -6.7
     - -6.7
     - 0
     - 25,475
   * - after the ECO, extracted
     - +53.9
     - +10.3
     - 0
     - 0
     - 25,526

The ECO took 20 s: 638 hold buffers, 155 cells resized, and a detailed
route from 33 violations down to none. The router padded further ends that
met the margin narrowly (RSZ-9495), so the worst hold came out above it.
With the scan controls free no pin of the final layout is over a slew or
load limit by the router's timer.
