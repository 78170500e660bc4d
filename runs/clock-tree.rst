Clock trees
===========

The first tree was built on the placed database with the memories' clock
pins taken off before the builder ran, so that they would not get a tree of
their own. Each memory pin was then put back on a buffer of the same master as
the nearest leaf buffer of ``core_clk``, fed from that leaf's input net.

The builder met its own aim. It reported ``core_clk`` at 235.4 to 262.1 ps
with 26.7 ps of skew between registers, and ``axil_clk`` at 93.6 to 94.6 ps.
Two faults showed at the slow corner, with the derates of the constraints:

- The memories were clocked late. The leaf masters are small, and a memory
  clock pin loads 25 fF, so the kernel memory of level 0 saw its edge at
  300.0 ps against a register mean of 241 ps. Hold into the memories then
  missed by up to 105.0 ps.
- The ``axil_clk`` tree, whose registers stand by the clock pins, arrived
  about 150 ps before the ``core_clk`` tree. Paths between the clocks get
  one core period, so the two trees must arrive together.

.. code-block:: text

   CTS-0901  Latency 235.4 - 262.1 ps, skew 26.7 ps   (core_clk)
   CTS-0901  Latency 93.6 - 94.6 ps, skew 0.9 ps      (axil_clk)
   network latency g_kernel[0].u_kernel_memory.u_macro/clk   300.0
   worst slack max -66.6
   worst slack min -105.0

Each memory now has a BUFx12f of its own beside its clock pin, and a chain of
BUFx2 cells at the root of ``axil_clk`` is grown one cell at a time until the
mean arrival of its registers comes within half a cell of that of
``core_clk`` at the slow corner. In a second run the chain took eight cells.
Later the trunk nets, which reach no register or memory, were held to M6 and
M7, where they cross the strips over the shortest way. Their estimate then
follows those layers, and the mean arrival fell by 14 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk mean, SS (ps)
     - axil_clk mean, SS (ps)
     - Worst setup before repair (ps)
     - Worst hold before repair (ps)
   * - leaf-master memory buffers, no delay chain
     - 241
     - 91
     - -66.6
     - -105.0
   * - BUFx12f memory buffers, delay chain
     - 241
     - 248
     - -67.7
     - -23.2
   * - trunk on M6 and M7
     - 211.7
     - 203.5
     - -26.7
     - -45.1

The last row is on a newer netlist, whose hold before repair includes the
shift mode. The fast corner gave 126.7 ps for ``core_clk`` and 114.1 ps for
``axil_clk``. The tree is under the 280 ps that the plan estimated, so it
keeps more of the 350 ps limit than planned. The figures are the router's
placement estimates of the tree; sign-off's routed figures are in
:doc:`signoff-timing`.
