Hold repair
===========

Hold was first repaired at the clock tree stage under the functional
constraints alone, at both corners, with a margin of 20 ps. That took 9,946
hold buffers (3.2% more cell area), almost all on scan inputs, whose paths
from the previous flop of the chain are a single wire. Only 29 endpoints
missed hold itself. With a margin of 10 ps the same repair took 4,405
buffers, and 10 ps was kept, because routing can still be repaired on global
routes and, if need be, by an ECO.

The functional constraints leave the chain heads without hold, since
``scan_in`` is never captured in that mode. Timed under the shift
constraints, one corner a session, the result of that repair missed hold at
the chain heads:

.. code-block:: text

   Startpoint: scan_in[13] (input port clocked by core_clk)
   Endpoint: g_kernel[3].u_kernel_memory.rdata[3]$_DFFE_PP_
   ...
                                -30.99   slack (VIOLATED)
   worst slack min -31.0   (shift, SS)
   worst slack min -30.2   (shift, FF)

The input delay counts from the mean arrival, and the head's clock comes
late by the tree's spread and the derates, so a port that drives a flop
straight through its input buffer misses. The repair now times both modes at
both corners together, as sign-off does, with the shift mode in scenes of its
own. On the same database that mended nine endpoints with 138 buffers and
left every scene at 10 ps or more.

.. list-table::
   :header-rows: 1

   * - Repair
     - Hold buffers
     - Worst hold, func (ps)
     - Worst hold, shift (ps)
   * - functional constraints, margin 20 ps
     - 9,946
     - +15.3
     - not timed
   * - functional constraints, margin 10 ps
     - 4,405
     - +10.0
     - -31.0
   * - both modes, margin 10 ps, after the row above
     - 4,405 and 138
     - +10.0
     - +10.0

In the committed flow, on a newer netlist, the clock tree stage added 3,502
hold buffers and the repair on global routes 2,046 more.
