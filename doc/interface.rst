Interface
=========

Everything that can be seen at the ports of ``vgc_top`` is given here: the
ports, the AXI4-Lite register bank and memory windows, and the outcome
wherever two requests can meet on one address or resource. The function
behind them is given in :doc:`specification`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - core clock, 0.909 ns (1.1 GHz grade) or 0.833 ns (1.2 GHz grade);
       pixel path, estimator and every memory
   * - ``axil_clk``
     - in
     - AXI4-Lite clock, 1.818 ns or 1.666 ns, ``core_clk`` divided by two
       with rising edges aligned at the pins
   * - ``core_rst_n``
     - in
     - core reset, active low, at least 16 ``core_clk`` cycles
   * - ``axil_rst_n``
     - in
     - AXI4-Lite reset, active low, at least 8 ``axil_clk`` cycles

Stream ports
------------

Both streams follow AXI4-Stream on ``core_clk``. Pixel 0 of a beat occupies
``tdata[47:0]`` with R in the low 16 bits, then G and B. Pixel 1 occupies
``tdata[95:48]`` in the same order. ``tuser`` marks the first beat of a
frame and ``tlast`` the last beat of a line.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``s_axis_tdata``
     - in
     - 96
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 1
   * - ``s_axis_tready``
     - out
     - 1
   * - ``m_axis_tdata``
     - out
     - 96
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - 1
   * - ``m_axis_tready``
     - in
     - 1

Every stream port is registered at its edge except ``m_axis_tready``, which
drives the output register's enable directly. A registered ready would
repeat a beat when it rises and lose one when it falls.

AXI4-Lite ports
---------------

The slave is AXI4-Lite on ``axil_clk`` with 17-bit byte addresses and 32-bit
data. It has no protection inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 17
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
   * - ``s_axil_wdata``
     - in
     - 32
   * - ``s_axil_wstrb``
     - in
     - 4
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
   * - ``s_axil_rdata``
     - out
     - 32

Every AXI4-Lite port is registered at its edge except ``s_axil_bready``
and ``s_axil_rready``, which drive the enables of the response registers
directly.

The slave serves one transaction at a time. A write is performed once both
its address and its data have been accepted, in either order. A write is
waiting from the first edge at which its address and its data have each been
accepted or are offered, and a read from the edge at which its address is
offered. When a whole write and a read are both waiting, the write is served
first, so back-to-back writes can hold a read back. Responses are
OKAY (0), SLVERR (2) for a refused access, and DECERR (3) for an address
that nothing occupies. ``wstrb`` selects the bytes written, in registers and
memory windows alike.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - shift enable; opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs, driven low in the RTL until the chains are stitched

Both scan controls are low in functional operation. Once the chains are
stitched, each ``scan_out`` bit is the output of its chain's last flop, so
in functional operation it follows that flop's data and has no defined
value after reset.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - ``0x00000``
     - registers
   * - ``0x04000``
     - column accumulators, 128 words of 64 bits
   * - ``0x08000``
     - row cache, 128 words of 64 bits
   * - ``0x0C000 + 0x1000 l``
     - kernel memory of level ``l`` (0 to 3), 256 words of 128 bits
   * - ``0x10000``
     - level-0 store, 2048 words of 39 bits
   * - ``0x14000``
     - pyramid store, 2048 words of 39 bits
   * - ``0x18000``
     - glare map, 2048 words of 39 bits

The low two address bits are ignored. Addresses from ``0x1C000`` up, the
parts of the column accumulator and row cache windows above their 128
words (``0x04400`` to ``0x07FFF`` and ``0x08400`` to ``0x0BFFF``), and
register addresses that no register occupies, respond with DECERR. Reads return zero there, and writes change
nothing.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ID
     - RO
     - ``0x56474303``
     - block identifier and revision (``0x56474302`` in revision 2,
       ``0x56474301`` in revision 1)
   * - ``0x004``
     - CAPS
     - RO
     - LANES
     - [3:0] number of lanes
   * - ``0x008``
     - CTRL
     - RW
     - 0
     - [0] ENABLE: frames are accumulated, estimated and corrected;
       [1] BYPASS: frames are accumulated and estimated but leave
       uncorrected (revision 2);
       [2] HOLD: the blanking work leaves the glare map, MAP_VALID and the
       map's grid as they were (revision 3)
   * - ``0x00C``
     - START
     - WO
     - 0
     - [0] writing 1 issues the start command; reads return 0
   * - ``0x010``
     - STATUS
     - RO, W1C
     - 0
     - [0] FRAME, [1] BUSY, [2] MAP_VALID (read only); [8] OVERRUN,
       [9] CUT (sticky, write 1 to clear)
   * - ``0x014``
     - FRAME_SIZE
     - RW
     - 7680, 4320
     - [12:0] width, bit 0 reads as zero; [28:16] height
   * - ``0x018``
     - ALPHA
     - RW
     - 16
     - [7:0] temporal blend coefficient, in 256ths
   * - ``0x020`` to ``0x02C``
     - ZONE_THRESHOLD0 to 3
     - RW
     - ``0x1FFFFFF``
     - [24:0] squared radius in square pixels

Bits that no field occupies read as zero and ignore writes. A write never
changes a read-only bit, whatever its data and ``wstrb`` (a ``wstrb`` of
zero included), and completes as a write to the register as a whole:

.. list-table::
   :header-rows: 1

   * - Register
     - Read-only bits
     - Response to a write
   * - ID, CAPS
     - all
     - OKAY, also during a core reset
   * - CTRL
     - 31:3 (31:2 in revision 2, 31:1 in revision 1)
     - OKAY
   * - START
     - 31:1
     - as given below
   * - STATUS
     - 31:10, 7:0
     - OKAY, or SLVERR during a core reset
   * - FRAME_SIZE
     - 31:29, 15:13, 0
     - OKAY, or SLVERR for a size out of range
   * - ALPHA
     - 31:8
     - OKAY
   * - ZONE_THRESHOLD0 to 3
     - 31:25
     - OKAY

ENABLE, BYPASS and HOLD act from the next start-of-frame beat, which copies
them (see :doc:`specification`). The start command takes its own copy of
HOLD at the command. An AXI4-Lite reset clears all three bits, and a core
reset clears the copies. Revision 1 (release 1.0) has no BYPASS, so bit 1 of
CTRL reads as zero there and ignores writes. Revision 2 (release 1.1, and
releases 2.0 and 2.1 at both speed grades) differs from it only in BYPASS
and the ID value. Revision 2 has no HOLD, so bit 2 of CTRL reads as zero
there and ignores writes. Revision 3 (releases 2.2 and 3.0) differs from
revision 2 only in HOLD and the ID value.

A STATUS write clears OVERRUN or CUT where it carries a 1 in bit 8 or 9
with ``wstrb[1]`` set, and does nothing else. The start command does not
depend on ENABLE.

FRAME is high while a frame is in progress, and BUSY while the blanking
work runs. OVERRUN is set by a start-of-frame beat during the work, and CUT
by one during a frame. Both are cleared by a core reset, and not by an
AXI4-Lite reset. Every STATUS bit is read as BUSY is (:doc:`specification`,
Close of the last block row). A start-of-frame beat or a frame's last beat
accepted at edge ``k`` changes the bits that it affects at edge ``k + 1``,
and the end of a work changes BUSY and MAP_VALID at one edge.

A FRAME_SIZE write whose resulting width (bit 0 taken as zero) is outside
256 to 7680, or whose resulting height is outside 128 to 4320, completes
with SLVERR and leaves the register unchanged.

Writing 1 to START (bit 0, with ``wstrb[0]`` set) while no frame is in
progress and no work runs starts the work (see :doc:`specification`) and
completes with OKAY. At any other time it completes with SLVERR and changes
nothing. Any other write to START does nothing and completes with OKAY.
START and STATUS writes are carried out in the core, so during a core reset
they complete with SLVERR, whatever their data.

Memory windows
--------------

Each memory word takes 8 bytes of the window (16 for a kernel memory
word). The 32-bit part at byte offset ``4 q`` of word ``i`` holds bits
``32 q + 31`` to ``32 q``. Bits above the memory's width read as zero and
ignore writes. A write changes only the bytes that ``wstrb`` selects, by a
read-modify-write of the whole word inside the block.

The kernel memories can be reached whenever the blanking work is not
running. The other memories can be reached only while no frame is in
progress and the work is not running. An access at any other time completes
with SLVERR and has no effect, and a refused read returns zero. A write to
the glare map or the row cache marks the map invalid.

Where requests meet
-------------------

The outcomes below are given by the cycle in which each request reaches the
core. An AXI4-Lite access that needs the core, and that the slave serves at
once, with its address (and data) handshake at ``core_clk`` edge ``h``, is
decided in the cycle after edge ``h + 5``. In that cycle a start-of-frame
beat accepted at edge ``h + 5`` already counts, and a frame's last beat
accepted there has not yet started the work. A register write is copied by
a start-of-frame beat accepted from edge ``h + 4`` on.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A window access and a start-of-frame beat
     - The core decides each access in one cycle. An access to a memory
       other than the kernels that is decided in the cycle in which the
       beat reaches the core, or later, completes with SLVERR and has no
       effect. One decided before completes with OKAY, in full, before the
       frame uses the memory, and a write to the map or the row cache then
       leaves the frame uncorrected. Kernel accesses do not depend on frames.
   * - A window access and the start of the work at a frame's last beat
     - The work starts in the cycle in which the frame ends, so an access
       to a memory other than the kernels is refused on either side of the
       last beat. A kernel access decided before the work starts completes
       with OKAY before the estimate reads the kernels. One decided after it
       completes with SLVERR and has no effect. A start command cannot meet
       a window access, since the slave serves one transaction at a time.
   * - Two AXI4-Lite requests
     - Served one at a time, a waiting write before a waiting read.
   * - A STATUS write clearing a bit, and the event that sets it, in one
       cycle
     - The bit is set. A STATUS write is carried out in the cycle after the
       core decides it, so one whose handshake is at edge ``h`` meets a
       start-of-frame beat accepted at edge ``h + 6``.
   * - The start command and a start-of-frame beat
     - Whichever the core sees first wins. A start command decided in the
       cycle in which the beat reaches the core, or later, gets SLVERR. One
       decided before completes with OKAY, and the beat then stops its work,
       sets OVERRUN and marks the map invalid, also where the beat arrives
       before the work has begun.
   * - Register writes and the shadow copy at a start of frame
     - Each register is copied whole, with its old or its new value, so the
       width and height of a frame always come from one FRAME_SIZE write,
       and ENABLE, BYPASS and HOLD from one CTRL write.
   * - A CTRL write and the start command
     - Cannot meet, since the slave serves one transaction at a time. The
       start command copies CTRL as it stands at the command, so a START
       written after a CTRL write copies the new HOLD.
   * - A window write to the glare map and a held frame or work
     - Refused with SLVERR during the frame and its work, as without HOLD.
       One decided before the frame's start-of-frame beat reaches the core
       marks the map invalid. The frame then passes unchanged, and its held
       work leaves the map invalid, so the next frame passes unchanged too.
   * - The two register-file write ports on one entry, or a loader write
       and a read of one entry, in one cycle
     - Never issued by the sequencer, and checked by assertions. A read of
       the entry that the recombination port writes in that cycle returns
       the new value.
   * - A core reset and an AXI4-Lite access that needs the core
     - SLVERR; the slave does not hang. A window write that the reset cuts
       may or may not have changed its word, since memories keep their
       contents through a reset.
   * - An AXI4-Lite reset and a transaction in flight
     - Not allowed: assert ``axil_rst_n`` only with no transaction
       outstanding, or together with the interconnect port's reset. A
       write whose address and data have both been accepted may or may not
       be carried out (a window word old or new, a START run or not, a
       STATUS bit cleared or not).

4K derivative (release 3.2)
---------------------------

The 4K derivative's top, ``vgc_4k_top``, has the ports of ``vgc_top`` given
above, with the same widths, clocks and timing. Its address map, registers
and memory windows, and the outcomes where requests meet, are those of the
mainline, except for the ID value, the FRAME_SIZE range and reset value and
the size of the three store windows, which are given below.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ID
     - RO
     - ``0x56474B03``
     - [31:8] block identifier ``0x56474B``, [7:0] revision 3
   * - ``0x014``
     - FRAME_SIZE
     - RW
     - 3840, 2160 (``0x08700F00``)
     - [12:0] width, bit 0 reads as zero; [28:16] height

Bits 15:8 of the ID are ``0x43`` (``C``) in the mainline and the compact
derivative and ``0x4B`` (``K``) in the 4K derivative, so software can tell
the blocks apart by them. CAPS, CTRL, START, STATUS, ALPHA and the zone
thresholds are those of the mainline. FRAME_SIZE has the mainline's fields
and read-only bits. A FRAME_SIZE write whose resulting width (bit 0 taken
as zero) is outside 256 to 3840, or whose resulting height is outside 128
to 2160, completes with SLVERR and leaves the register unchanged.

Store windows
~~~~~~~~~~~~~

Each store's window holds 512 words of 39 bits at the mainline's base:

.. list-table::
   :header-rows: 1

   * - Store
     - Words
     - DECERR
   * - level-0 store
     - ``0x10000`` to ``0x10FFF``
     - ``0x11000`` to ``0x13FFF``
   * - pyramid store
     - ``0x14000`` to ``0x14FFF``
     - ``0x15000`` to ``0x17FFF``
   * - glare map
     - ``0x18000`` to ``0x18FFF``
     - ``0x19000`` to ``0x1BFFF``

Word 511 of a store (byte offsets ``0xFF8`` and ``0xFFC`` of its window)
answers as any other word of the memory. Word 512 and every word above it
respond with DECERR, as the parts of the column accumulator and row cache
windows above their 128 words do. Reads return zero there, and writes
change nothing. The AXI4-Lite slave answers these addresses itself, so they
give DECERR also while the work runs, during a frame and while the core is
in reset, where a word of the store would give SLVERR. The memory windows'
rules of access, the parts of a word and
``wstrb`` are those of the mainline.

The value ``(x, y)`` of each level stands in these words, which hold R in
bits 12:0, G in bits 25:13 and B in bits 38:26 as in the mainline:

.. list-table::
   :header-rows: 1

   * - Contents
     - Store word
     - Byte address
   * - level 0
     - ``30 y + x``
     - ``0x10000 + 8 (30 y + x)``
   * - level 1
     - ``15 y + x``
     - ``0x14000 + 8 (15 y + x)``
   * - level 2
     - ``135 + 8 y + x``
     - ``0x14000 + 8 (135 + 8 y + x)``
   * - level 3
     - ``175 + 4 y + x``
     - ``0x14000 + 8 (175 + 4 y + x)``
   * - recombination sum of levels 1 to 3
     - 187 above the level's own word
     - ``0x14000 + 8 (187 + i)``, for the level's word ``i``
   * - glare map
     - ``30 y + x``
     - ``0x18000 + 8 (30 y + x)``

The level-0 store and the glare map use words 0 to 509, and the pyramid
store words 0 to 373 (the sum of value (3, 2) of level 3). The words up to
511 that no value uses can be read and written through the window as any
other word. The column accumulators and the row cache keep the mainline's
layout, with block columns 0 to 29.

Bank boundary
~~~~~~~~~~~~~

Each store is made of two banks, words 0 to 255 and words 256 to 511. The
boundary cannot be seen at the ports:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A window access or a unit's access to word 255 or 256 of a store,
       in one cycle or in consecutive cycles
     - The store makes one access a cycle, as the single-port store of the
       mainline, and the units issue their accesses in the same cycles and
       order. No request waits for the other bank, and no order changes.
   * - Sequential reads across the boundary (words 254, 255, 256 and 257 in
       consecutive cycles)
     - Each read returns its own word, with the latency of any other read.
   * - A write to one bank and a read of the other in the next cycle
     - The read returns the word as it stands, and the write leaves every
       word of the other bank unchanged.
   * - A window read-modify-write of word 255 or 256
     - Reads and writes that word alone, as in the mainline.
