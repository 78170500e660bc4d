Microarchitecture
=================

The block has two clock domains. ``vgc_axil`` runs on ``axil_clk``, and
everything else on ``core_clk``. The two clocks are related (``axil_clk``
is ``core_clk`` divided by two, edges aligned), so every path between them
is timed as one core period and needs no synchronizer. Requests between the
domains use a four-phase level handshake, which holds whichever phase the
two edges have and survives a reset of either side.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``vgc_top``
     - ports, reset synchronizers, memory wrappers and the memory port
       multiplexers
   * - ``vgc_control``
     - frame and work state, shadow configuration, map validity, status,
       order of the blanking work
   * - ``vgc_axil``
     - AXI4-Lite slave and register bank (``axil_clk``)
   * - ``vgc_window``
     - core side of memory windows, START and STATUS writes;
       read-modify-write of memory words
   * - ``vgc_ingress``
     - input registers, beat and line counters, ``s_axis_tready``
   * - ``vgc_front``
     - block sums, column accumulators, close of block rows, edge-block
       division (``vgc_divider``), level-0 writes
   * - ``vgc_estimator``
     - the estimate: ``vgc_sequencer``, ``vgc_pyramid``, ``vgc_loader``,
       ``vgc_regfile``, ``LANES`` instances of ``vgc_lane``,
       ``vgc_coefbuf`` and ``vgc_recombine``
   * - ``vgc_rowcache``
     - row cache fills, vertical interpolation for each block column
   * - ``vgc_correct``
     - horizontal interpolation, subtraction, clamp
   * - ``vgc_egress``
     - skid FIFO and output registers
   * - ``vgc_reset_sync``
     - reset synchronizer wrapper
   * - ``vgc_clock_gate``
     - clock gate wrapper (the kit's integrated clock gate, LVT)
   * - ``vgc_memory_clock_gate``
     - memory clock gate wrapper (the kit's integrated clock gate of drive
       5, LVT)
   * - ``vgc_sram_2048x39``, ``vgc_sram_256x128``, ``vgc_sram_128x64``
     - memory wrappers

Conventions
-----------

Registers take the synchronized reset of their domain as a synchronous,
active-high input (``rst``). Only the ready outputs and the synchronizer
stages differ: the ready registers are cleared by ``ready_rst``, which
``vgc_reset_sync`` raises one edge before ``rst``.

Every memory wrapper has the ports ``clk``, ``scan_en``, ``en``, ``we``,
``addr``, ``wdata`` and ``rdata``. A read whose ``en`` (high, with ``we``
low) is driven from a register loaded at edge ``n`` returns its word on
``rdata`` after edge ``n + 2``. The macro samples the request at edge
``n + 1``, and the wrapper registers the macro's output at ``n + 2``.
``rdata`` holds until the next read. A write replaces the whole word.

Memory clock gates
------------------

From release 3.0 on, each memory wrapper clocks its macro through a
``vgc_memory_clock_gate`` of its own. The gate's enable is ``en``, which
drives the macro's chip enable in the same cycle, and its test enable is
``scan_en``, as for the ``vgc_clock_gate`` instances. The macro therefore
sees an edge only when ``en`` was high in the cycle before it, which is an
edge at which it samples a read or a write, and it sees every edge while
``scan_en`` is high. The wrapper's read-pending flag, which is high in the
cycle after a read, stays on the ungated ``clk``, and ``rdata`` is loaded at
edge ``n + 2`` as before (see `Logic clock gates`_). The macro's output is
used only at that edge, and what it holds while its clock is stopped is
never used (:doc:`specification`, Memory clocking).

The memory gates use the kit's clock gate of drive 5 (``ICGx5``), and
``vgc_clock_gate`` keeps the single-drive cell. A macro clock pin is 25 fF
in the memories' Liberty, and the single-drive cell would give it an edge
slower than the 227 ps up to which that Liberty characterizes it. The
testbench and the equivalence job take a model of the drive-5 cell from
``cells/``, since the cell models of ``tb/models/`` are locked.

Logic clock gates
-----------------

The logic gates are ``vgc_clock_gate`` instances (``ICGx1``) with
``scan_en`` as their test enable (:doc:`specification`, Logic clock gating).

Each memory wrapper clocks its read-data register through its own gate,
``u_read_gate``, enabled by the read-pending flag. The register is clocked
only at the edge after a read and loads the macro's output there. It used to
be clocked at every edge with the read-pending flag as its load enable, so
``rdata`` holds the same value in every cycle as before.

Each lane clocks its multiplier pipeline through ``u_pipeline_gate``. Behind
it stand the three valid flags, the row and first-tap flags of the three
stages, and the partial products and the product of each channel. The
estimator drives the gate's enable (``active``) with ``busy | clear``, where
``clear`` is the estimator's reset, raised by a core reset or by ``abort``.
The gate stays open through a reset, so the valid flags are cleared even
when a reset stops the work with taps in the pipeline. The work ends long
after its last tap, so no tap is in flight when ``busy`` falls. While the
gate is closed no tap is valid, and every register behind it already holds
the value that it would load.

Each stage's row and first-tap flags load only when the data that they
follow is valid (``tap_valid``, ``operand_valid`` and ``partial_valid`` for
the three stages), because the sequencer's tap flags change while the work
is idle. They used to load at every edge. Only cycles with a valid tap
read them, and there they hold the same values as before. The accumulators
keep their gates on the ungated ``clk``, enabled by ``product_valid`` and
the product's row.

Immediate assertions in ``vgc_lane``, on the ungated ``clk``, check the
gate. At every edge at which ``active`` is low, each register behind the
gate must equal the value that it would load, so that no register would
change while the gate is closed. The row and first-tap flags are compared
only in cycles in which they load. The assertions judge only edges after
the lane's reset has been seen high at 16 edges in a row, the shortest
reset that the specification allows, as in the register file, since a
random start can leave the pipeline in any state before it and give a
shorter pulse of the reset. The count and the flag that record it start low
by their initial values, and only the assertions read them.

Memory ownership
----------------

``vgc_top`` multiplexes each memory's port by the state that
``vgc_control`` gives. Only one user drives a memory in any state, so the
multiplexers need no arbitration.

.. list-table::
   :header-rows: 1

   * - Memory
     - During a frame
     - During the work
     - Otherwise
   * - column accumulators
     - ``vgc_front``
     - ``vgc_front`` (close of the last block row)
     - window
   * - level-0 store
     - ``vgc_front``
     - ``vgc_front`` (close), then ``vgc_estimator``
     - window
   * - pyramid store
     - window refused
     - ``vgc_estimator``
     - window
   * - glare map
     - ``vgc_rowcache``
     - ``vgc_estimator``, then ``vgc_rowcache`` (fill)
     - window
   * - kernel memories
     - window
     - ``vgc_estimator``
     - window
   * - row cache
     - ``vgc_rowcache``
     - ``vgc_rowcache`` (fill)
     - window

Inside the estimator, ``vgc_sequencer`` orders the users of each memory,
and the pyramid store is shared by the loader and the recombination unit
cycle by cycle.

Estimator
---------

``vgc_control`` starts the estimator with a pulse on ``start`` once the
front end has closed the last block row, or at once for the start command.
The estimator builds the pyramid, convolves levels 3 to 0, blends level 0
into the map, and then pulses ``done``. ``abort`` stops it within one cycle
and leaves it idle. The shadow configuration and ``map_valid`` are stable
while ``busy`` is high.

The register-file read, from the address register through the entry
multiplexer and the recombination bypass to the lane's operand register,
and the lane multiplier set the clock. The multiplier has a pipeline stage
ahead of the accumulator, and every memory output is registered before use.

Two immediate assertions in ``vgc_regfile`` check the orderings that the
sequencer guarantees: the loader and the recombination port never write one
entry in the same cycle, and the loader never writes an entry that a lane
reads in that cycle. They judge only edges at which the estimator's reset is
low and after the reset has been seen high at 16 edges in a row. A count
and a flag record it. They start low by their initial values, and nothing
but the assertions reads them, so synthesis removes them and the netlist is
the same as without the assertions.

Timing at 1.2 GHz
-----------------

The RTL is the same at both speed grades. The revision 2 netlist was
measured at 0.833 ns, placed in the release floorplan with the release pins,
scan flops and clock gates, with ideal clocks, derates and uncertainty, and
with slew and load repaired before any setup repair. It had 223 failing
endpoints, nearly all in the estimate, the worst at -267.0 ps in the
pyramid's 2 x 2 sum. The flow's repair by sizing, buffering and threshold
swaps closed every one of them at placement (+13.4 ps), and again after the
clock trees and after routing. The sign-off at 0.833 ns gave +35.4 ps of
setup slack, in the lanes' accumulation. No pipeline stage was added and no
cycle timing changed. The estimate keeps its 126,070 cycles, and the
register-file read and its write-to-read bypass stay single-cycle. The run
record of the 1.2 GHz grade lists the measured endpoints.

4K derivative
-------------

The 4K derivative (:doc:`specification`, 4K derivative) has the units,
conventions, clock gates and memory ownership given above. Only its
package, its store wrappers and its top differ.

Sources
~~~~~~~

The derivative is built from the same RTL as the mainline. Each layout's
design description names its source files, and that list alone chooses the
variant:

.. list-table::
   :header-rows: 1

   * - Source
     - Mainline and compact derivative (``design.json``)
     - 4K derivative (``design_4k.json``)
   * - package ``vgc_pkg``
     - ``rtl/vgc_pkg.sv``
     - ``rtl/vgc_4k/vgc_pkg.sv``
   * - store wrapper ``vgc_sram_2048x39``
     - ``rtl/vgc_sram_2048x39.sv``, one 2048x39
     - ``rtl/vgc_4k/vgc_sram_2048x39.sv``, two 256x64 banks
   * - top
     - ``vgc_top``
     - ``vgc_4k_top`` in ``rtl/vgc_4k/vgc_4k_top.sv``
   * - every other module
     - ``rtl/``
     - ``rtl/``, the same files

The derivative's package holds the mainline's names with the derivative's
values: the largest frame and grid, the strides, the pyramid store's bases,
the store address width and window size, and the ID. The RTL has no
``ifdef`` and no generate block on the variant. A generate block that chose
the store wrapper by a constant would add a scope to each store's instance
names in ``vgc_top`` (``u_level0_store.u_macro`` would become
``u_level0_store.gen_single.u_macro``), so the final DEFs of the released
layouts would change. With the choice in the source lists, the modules that
the mainline and compact layouts elaborate stay as they are.

``vgc_4k_top`` has the ports of ``vgc_top`` and instantiates it as
``u_core``, with nothing else. The derivative's GDS and LEF therefore have a
cell name of their own, and ``vgc_top`` keeps its name in the released
layouts. Every instance path of the derivative begins with ``u_core``.

Banked store wrapper
~~~~~~~~~~~~~~~~~~~~

The derivative's store wrapper keeps the module name
``vgc_sram_2048x39``, so that ``vgc_top`` instantiates it unchanged,
although it holds 512 words. It has the ports of the 2048x39 wrapper, with
``addr`` 9 bits wide (``STORE_ADDR_BITS`` of the derivative's package), and
the timing of `Conventions`_. It holds two ``fakeram_256x64`` banks:

.. list-table::
   :header-rows: 1

   * - Signal
     - Bank 0
     - Bank 1
   * - words
     - 0 to 255
     - 256 to 511
   * - chip enable
     - ``en`` with ``addr[8]`` low
     - ``en`` with ``addr[8]`` high
   * - address
     - ``addr[7:0]``
     - ``addr[7:0]``
   * - write data
     - ``wdata`` in bits 38:0, zero in bits 63:39
     - ``wdata`` in bits 38:0, zero in bits 63:39

At most one bank is enabled in a cycle, so the store makes one access a
cycle as the 2048x39 does. Each bank has a ``vgc_memory_clock_gate`` of its
own beside its clock pin, enabled by that bank's chip enable, with
``scan_en`` as its test enable. In functional operation a bank therefore
sees an edge only when it samples its own read or write, and it sees every
edge while ``scan_en`` is high. The derivative has twelve memory clock
gates.

The read-pending flag and the bank bit (``addr[8]``) are registered on the
ungated ``clk`` at the edge that samples a read. At the next edge the
read-data register, clocked through ``u_read_gate`` as in the mainline,
loads bits 38:0 of the bank that the registered bank bit names. It loads
only after a read, so it never takes the output of a bank whose clock was
stopped or of the bank that was not read, and ``rdata`` holds until the
next read. Reads of words 255 and 256 in consecutive cycles are therefore
served by different banks, and each returns its own word with the timing of
any other read.
