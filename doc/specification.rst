Alderney-VGC specification
==========================

Alderney-VGC removes veiling glare from the linear RGB stream of one ISP
pipe. While a frame passes, the block sums the scene in 128 x 128 pixel
blocks. In the vertical blanking that follows, it builds a four-level
pyramid of block means, convolves every level with 13 x 13 glare kernels
chosen by radial zone, recombines the levels and blends the result into a
glare map. The next frame subtracts the map, interpolated to each pixel.

The block is one flat level, ``vgc``, with the top module ``vgc_top``. It
runs on ASAP7 in two speed grades of one layout, with the core clock at
1.1 GHz or 1.2 GHz at the slow corner (SS, 0.63 V, 100 C), as given in
`Speed grades`_. Ports, registers and memory windows are given in
:doc:`interface`. This document gives the function exactly, so that the
reference model and the testbench can be written from it, and derives the
main sizes.

Release 3.2 adds a second design built from the same sources, the 4K
derivative ``vgc_4k``, for frames up to 3840 x 2160. Where this document
gives a figure of the 8K grid, the derivative's own figure is given in
`4K derivative (release 3.2)`_.

Frame geometry
--------------

A frame is ``W`` pixels wide and ``H`` lines high, taken from the
FRAME_SIZE register. ``W`` is even, from 256 to 7680, and ``H`` is from 128
to 4320. Every beat carries two pixels of one line, so a line has ``W/2``
beats. The beat that carries the start-of-frame flag (``s_axis_tuser``) is
pixel pair 0 of line 0. The block counts beats itself and uses the
end-of-line flag (``s_axis_tlast``) only to forward it.

The level-0 grid has ``GW = ceil(W/128)`` columns and ``GH = ceil(H/128)``
rows, at most 60 x 34. Block ``(bx, by)`` holds the pixels ``px`` from
``128 bx`` to ``min(128 bx + 128, W) - 1`` and the lines ``py`` from
``128 by`` to ``min(128 by + 128, H) - 1``. A block that the frame edge cuts
short is an edge block.

Level ``l`` (1 to 3) has the grid ``GW_l = ceil(GW_(l-1) / 2)`` by
``GH_l = ceil(GH_(l-1) / 2)``. At 7680 x 4320 the four grids are 60 x 34,
30 x 17, 15 x 9 and 8 x 5.

Frames and the blanking work
----------------------------

Every accepted beat with ``s_axis_tuser`` high is a start-of-frame beat.
It takes the shadow copy of the configuration (ENABLE, BYPASS, HOLD,
FRAME_SIZE, ALPHA and the four zone thresholds), and starts a frame if the
copied ENABLE is set. A start-of-frame beat that arrives during a frame ends that frame
early and starts the next one in the same way. The frame ends
when its last beat (beat ``W/2 - 1`` of line ``H - 1``) is accepted. The
blanking work then starts at once. It runs these steps in order:

1. close the last block row (level-0 means of block row ``GH - 1``),
2. build levels 1 to 3,
3. convolve levels 3, 2, 1 and 0, storing the recombination sums of levels
   3, 2 and 1,
4. blend the level-0 result into the glare map,
5. fill the row cache with map rows 0 and ``min(1, GH - 1)``.

When the work ends the map is valid and records the grid ``GW x GH`` that
built it, unless the work is held (see `Map hold`_).

The start command (START register) runs steps 2 to 5 on the level-0 store
as it stands. It is accepted only while no frame is in progress and no work
runs, and otherwise completes with SLVERR. It takes the shadow copies
itself. If the map is valid but records another grid than the new shadow
copies give, the map is marked invalid before the work begins.

Beats that arrive outside a frame (after a frame has ended and before the
next start-of-frame beat, after a reset, or while ENABLE is clear) are
forwarded unchanged at the normal latency. They are not accumulated and do
not count as a frame in progress.

Memory layout
-------------

Every store word holds one value of each channel, R in bits 12:0, G in
bits 25:13 and B in bits 38:26. Rows are laid out at the stride of the
largest grid, whatever the frame size:

.. list-table::
   :header-rows: 1

   * - Contents
     - Memory
     - Word of value ``(x, y)``
   * - level 0
     - level-0 store
     - ``60 y + x``
   * - level 1
     - pyramid store
     - ``30 y + x``
   * - level 2
     - pyramid store
     - ``510 + 15 y + x``
   * - level 3
     - pyramid store
     - ``645 + 8 y + x``
   * - recombination sums of levels 1 to 3
     - pyramid store
     - 685 above the level's own word
   * - glare map
     - glare map
     - ``60 y + x``

The row cache has two slots of 64 words. When the work ends, slot 0
(words 0 to 63) holds map row 0 and slot 1 (words 64 to 127) holds map row
``min(1, GH - 1)``, word ``x`` of a slot holding column ``x`` in bits 38:0.
During a frame the slots are refilled with later rows. A row cache fill
writes bits 63:39 as zero.

Words outside the grid of the frame or command keep their contents. These
are the store words outside it, the row cache words from ``GW`` on in each
slot and the column accumulator words from ``2 GW`` on.

Map validity
------------

The map is invalid after a core reset. These events also mark it invalid:

- a start-of-frame beat whose shadow copies give another grid than the map
  records,
- a start-of-frame beat that copies a clear ENABLE (it starts no frame),
- a start-of-frame beat while a frame is in progress (the frame is cut
  short; status CUT is set, and no work follows the cut frame),
- a start-of-frame beat while the work runs (the work stops at once; status
  OVERRUN is set),
- a start command whose grid differs from the map's, as above,
- a write through the window to the glare map or to the row cache.

A frame that starts while the map is invalid passes unchanged. A
start-of-frame beat that marks the map invalid starts a frame that passes
unchanged. A frame that starts while the map is valid is corrected, unless it copied BYPASS set.
Such a frame also passes unchanged at the normal latency, but it is
accumulated and its blanking work builds, blends and fills the map as for
any frame. BYPASS never changes map validity, and with ENABLE clear it has
no effect. BYPASS exists from revision 2 (release 1.1) on.

Map hold
--------

HOLD keeps the work of one frame out of the glare map. It exists from
revision 3 (release 2.2) on. Like ENABLE and BYPASS, it acts through its
copy, which every start-of-frame beat takes with the rest of the shadow
configuration. The start command takes a copy of its own at the command, as
it does for the other registers. A work whose copy of HOLD is set is held.

A held work runs every step as before, but writes no word of the glare map.
When it ends, MAP_VALID and the grid that the map records are left as they
were, and the row cache is filled from the map as it stands. The next frame
is therefore corrected with the held map if that map was valid, and passes
unchanged if it was not. A held frame is itself corrected, bypassed or
passed as any other frame, since it uses the map that was valid at its
start. Window writes to the map and the row cache, and the other events of
`Map validity`_, mark the map invalid as without HOLD, and a held work never
makes it valid again.

HOLD serves a frame that the SoC knows in advance must stay out of the
temporal map, such as a flash frame. The SoC sets HOLD before that frame's
start-of-frame beat and clears it after the frame's work has ended. HOLD
does not serve a scene cut. A cut is known only after its start-of-frame
beat, too late to set HOLD, and a held map would keep the old scene's glare
for many frames at the reset value of ALPHA. For a scene cut the map is
invalidated by a window write to it instead, so that the next work writes
the map from the new scene alone.

A start command that re-runs the work on the level-0 means of a held frame
runs held only if HOLD is still set at the command. Where software may issue
such a START, HOLD must therefore stay set until the next start-of-frame
beat. A START written after HOLD has been cleared puts the held frame into
the map.

Level-0 means
-------------

For each channel ``c`` (R, G or B) of block ``(bx, by)`` with ``n`` pixels,
the 16-bit mean is ``floor(sum_c / n)``, and the level-0 value is that mean
shifted right by three bits:

``L0_c(bx, by) = floor(sum_c / n) >> 3``

This is a 13-bit value. For a full block, ``n = 16384`` and the value is
``sum_c >> 17``. Edge blocks use a shared sequential divider. The means of
block row ``by`` are written when its last line has been accepted. Those of
the last block row are written by step 1 of the work. A start-of-frame beat
stops the writing of a row's means, so a frame cut while they are written
leaves the words not yet written as they were.

The column accumulators hold 30-bit sums, two words per block column.
Word ``2 bx`` holds the R sum in bits 29:0 and the G sum in bits 59:30, and
word ``2 bx + 1`` holds the B sum in bits 29:0. The other bits are
written as zero. The first line of a block
row writes the sums, and later lines add to them, so after a frame the words
hold the sums of the last block row.

Pyramid
-------

Value ``(x, y)`` of level ``l`` averages the blocks ``(2x + i, 2y + j)``
with ``i, j`` in {0, 1} that lie inside the grid of level ``l - 1``. With
``k`` such blocks (four, two at an odd edge, one at the corner of two odd
edges) and their sum ``s``, the value is ``floor((s + floor(k/2)) / k)``,
so it is rounded half up. A uniform level therefore stays uniform.

Zones
-----

Each output of each level lies in one of five zones. For output
``(ox, oy)`` of level ``l`` with block size ``S = 128 * 2^l`` pixels, the
block centre is ``(ox S + S/2, oy S + S/2)`` in pixels, even where the block
reaches past the frame edge. With ``dx`` and ``dy`` its distance from the
frame centre ``(W/2, H/2)``, the zone is the number of thresholds
``T0`` to ``T3`` (ZONE_THRESHOLD0 to 3, 25 bits each) that
``dx^2 + dy^2`` exceeds. The thresholds need not be in order. Since ``H``
may be odd, the comparison is made exactly in doubled units, as
``(2 dx)^2 + (2 dy)^2 > 4 T``.

Convolution and recombination
-----------------------------

Level ``l`` has one kernel memory. Zone ``z`` holds 169 taps ``K[ky][kx]``
(``ky`` and ``kx`` from 0 to 12). Tap ``t = 13 ky + kx`` lies in word
``43 z + floor(t / 4)``, bits ``32 (t mod 4) + 31`` to ``32 (t mod 4)``,
with the R coefficient in bits 9:0, G in bits 19:10 and B in bits 29:20.
Coefficients are unsigned fractions of 1024.

For output ``(ox, oy)`` of level ``l`` in zone ``z``, each channel's 32-bit
accumulator is::

    acc = sum over ky, kx of K[ky][kx] * P_l(ox + kx - 6, oy + ky - 6)

where ``P_l`` is the level's value, and zero outside its grid. For levels
0 to 2, four upsample taps then add the next coarser level's recombination
sum ``R_(l+1)``::

    acc += 576 R(cx0, cy0) + 192 R(cx1, cy0) + 192 R(cx0, cy1) + 64 R(cx1, cy1)

with ``cx0 = floor(ox / 2)``, ``cx1 = cx0 - 1`` for even ``ox`` and
``cx0 + 1`` for odd ``ox``, clamped to the coarser grid (0 to
``GW_(l+1) - 1``), and ``cy0``, ``cy1`` alike. The weights are 9/16, 3/16,
3/16 and 1/16 in fractions of 1024. The recombination sum is::

    R_l = min(8191, (acc + 512) >> 10)

Level 3 has no upsample taps. The sums of levels 1 to 3 are stored in the
pyramid store.

The accumulator never overflows: 169 x 1023 x 8191 + 1024 x 8191 is below
2^31.

Blend
-----

For each output of level 0 and each channel, with the map value ``M`` and
``d = R_0 - M``:

- while the map is invalid, ``M' = R_0``;
- otherwise ``M' = M + sign(d) * floor((ALPHA * |d| + 255) / 256)``.

The step is rounded away from zero, so the map reaches ``R_0`` from either
side whenever ALPHA is not zero, and never passes it.

Correction
----------

Block centres lie at ``64 + 128 k``. For a pixel at ``(px, py)``:

- ``j = min(floor((py - 64) / 128), GH - 1)`` and
  ``wy = (py - 64) mod 128`` when ``64 <= py < 64 + 128 (GH - 1)``;
  otherwise the pixel takes the edge row, ``j = 0`` above the first centre
  or ``j = GH - 1`` below the last, with ``wy = 0``;
- ``k`` and ``wx`` likewise from ``px`` and ``GW``.

The vertical interpolation, done once per line and block column, is::

    V(k) = (M(k, j) (128 - wy) + M(k, j + 1) wy + 64) >> 7

and the horizontal one, done for each pixel, is::

    C = (V(k) (128 - wx) + V(k + 1) wx + 64) >> 7

where a term whose weight is zero does not read its row or column. Each
output channel is ``max(0, in - 8 C)``, since the map is in 13-bit scale and
the pixels in 16-bit scale. The map used is the one that was valid at the
frame's start, with the grid that it records.

Pixel path timing
-----------------

A beat is accepted when ``s_axis_tvalid`` and ``s_axis_tready`` are both
high at a ``core_clk`` edge, and leaves when ``m_axis_tvalid`` and
``m_axis_tready`` are both high. Beats leave in order, with ``tdata``
corrected and ``tlast`` and ``tuser`` unchanged.

- A beat accepted at edge ``a`` leaves at edge ``b <= a + 8`` when
  ``m_axis_tready`` was high at every edge from ``a - 8`` to ``b``.
- Beats of the first rule all take the same number of cycles, because the
  ISP's sideband metadata runs at a fixed delay beside the pixels.
- ``s_axis_tready`` is low only in reset and after back-pressure. After an
  edge with ``m_axis_tvalid`` high and ``m_axis_tready`` low, it is low
  from the second edge after it (one more beat can be accepted) until the
  beats held in the skid buffer have left, so that later beats return to
  the fixed latency. With ``m_axis_tready`` high at every edge,
  ``s_axis_tready`` never falls outside reset.

The bound of the first rule is that of the 1.1 GHz grade. The 1.2 GHz grade
has a tighter bound (see `Speed grades`_), and the block meets both with the
same latency.

The testbench's latency figure is the largest ``b - a`` over the beats of
the first rule, and its stall figure counts edges with ``s_axis_tvalid``
high and ``s_axis_tready`` low while ``m_axis_tready`` has been high at
every edge since the end of reset.

Resets
------

``core_rst_n`` and ``axil_rst_n`` are active low. Each is synchronized to
its clock for both assertion and release, so every register sees its reset
change only at its clock edge. The ready outputs of a domain are cleared one
edge before the logic behind them enters reset and released one edge after
it leaves reset, so no port accepts a transfer while that logic is in
reset. After the reset port falls, the ready outputs are low from the
fourth edge of the domain's own clock, and the logic is reset at the fifth.
After the port rises, the logic runs from the fifth edge and the ready
outputs from the sixth.

In the shift and capture modes (``scan_mode`` high) the synchronizers are
bypassed, and the reset port reaches the logic through the two reset
registers.

Each reset must be held low for at least 16 ``core_clk`` cycles (8
``axil_clk`` cycles), with both clocks running. This covers the
synchronizer, the ready registers, the reset of the pipelines, and the
longest request between the domains.

A core reset alone:

- stops the pixel path. ``m_axis_tvalid`` falls and beats in flight are
  lost, but no beat leaves with changed contents;
- stops the work, marks the map invalid and ends any frame in progress, so
  the next frame passes unchanged and beats before its start-of-frame beat
  are forwarded unchanged. The copies of BYPASS and HOLD are cleared with
  the rest of the frame state, and CTRL keeps its value. A held work that
  the reset stops leaves the map's words as they were, and the map invalid;
- clears the status bits OVERRUN and CUT;
- completes an AXI4-Lite access that needs the core (memory windows, START,
  STATUS writes) with SLVERR, so the slave never hangs. Register accesses
  that stay in the AXI4-Lite domain complete normally.

An AXI4-Lite reset alone returns the register bank to its reset values
(ENABLE, BYPASS and HOLD clear) and drops any response in flight. The core
keeps running on its shadow copies, so a frame or work that copied HOLD set
stays held, and the new values take effect at the next start of frame or
start command.
A write whose address and data have both been accepted may or may not be
carried out (a window word old or new, a START run or not, a STATUS bit
cleared or not), and its response is dropped. Because a response cannot be returned across a
reset, ``axil_rst_n`` must be asserted only with no transaction
outstanding, or together with the reset of the interconnect port.

Memory clocking
---------------

Each of the nine memories is clocked from ``core_clk`` through a clock gate
of its own, from release 3.0 on. The gate's enable is the memory's access
enable, the signal that drives the memory's chip enable in the same cycle,
and its test enable is ``scan_en``, as for the block's other clock gates.
The edges that reach a memory are these:

.. list-table::
   :header-rows: 1

   * - Mode
     - Edges that reach a memory
   * - functional (``scan_en`` and ``scan_mode`` low)
     - the ``core_clk`` edges at which the memory samples a read or a
       write, and no other
   * - shift (``scan_en`` and ``scan_mode`` high)
     - every edge of the tester clock, as before release 3.0
   * - capture (``scan_en`` low, ``scan_mode`` high)
     - the edges of the tester clock at which the access enable, computed
       from the scan state, is high

A memory's read data output changes only at an edge that reaches the
memory. After an edge that reads, it holds the word read, and after any
other edge that reaches the memory it is undefined. While the memory's
clock is stopped, the output holds what the last edge that reached the
memory left. The memory wrapper takes the output only at the edge after a
read, so it never takes a value that a stopped clock holds, and a read
returns its word on the same cycle as before release 3.0. The memories
stay powered at all times and keep their contents whether their clocks run
or not.

The gating changes no function, register or cycle at the ports. The
revision and the ID therefore stay at 3 (``0x56474303``).

Logic clock gating
------------------

From release 3.0 on, two groups of logic registers are also clocked through
clock gates. These are the groups for which the power split of the release
2.1 layout showed about 1 mW or more at stake. Each gate is enabled from its
own unit's activity, never from line or frame timing, and its test enable is
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clocked
     - Predicted saving at 1.1 GHz
     - Predicted saving at 1.2 GHz
   * - each memory wrapper's read-data register
     - at the edge after a read, and at no other edge
     - 1.02 mW
     - 1.11 mW
   * - each lane's multiplier pipeline (valid flags, row and first-tap
       flags, partial products and product)
     - while the estimate runs, while a core reset or an abort clears the
       lanes, and for four cycles after it
     - 1.40 mW
     - 1.53 mW

The predictions come from the power split in the run record of the power
recovery. The lanes' figure is the power of their ungated register clock
pins and leaf clock buffers, times the 79.1% of the ``workload`` run's
cycles in which the estimate is idle. The whole sign-off runs of the
release 3.0 layout measured 1.02 and 1.11 mW for the read-data registers
and 1.47 and 1.61 mW for the lanes, whose whole clock subtree behind each
gate stops.

Before release 3.0 the read-data register was clocked at every edge and
loaded only at the edge after a read. It is now clocked at that edge alone,
so its contents are the same in every cycle.

While a lane's gate is closed, every register behind it already holds the
value that it would load. The lane's row and first-tap flags are now loaded
only with a valid tap, since the sequencer changes them while the estimate
is idle. They are read only with a valid tap, and there they hold the same
values as before. After an abort or a core reset the sequencer's address
and select registers settle at the next edge, the register file's operand
registers and the coefficient registers one edge later and the two
pipeline stages two edges after that, so the gate stays open for four
cycles after the clear. The accumulators keep their own gates. The gating
therefore changes no function, no register value that is used and no cycle.

No other logic is gated. Each other unit of the estimate had less than about
1 mW at stake (at 1.2 GHz, the sequencer 0.84 mW, the recombination
0.66 mW, the register file 0.40 mW and the pyramid 0.34 mW). The pixel path,
at most 2.68 mW in all, must stay clocked through the gaps between frames
and through the close of each block row. Logic leakage is 0.10 mW in all, of
which a change of threshold voltage could recover at most 0.05 mW, so no
threshold voltage was changed.

Speed grades
------------

The block is made in two speed grades from one layout. The 1.1 GHz grade
serves a sensor rate of 2.2 Gpix/s and the 1.2 GHz grade one of 2.4 Gpix/s,
both at two pixels a clock. The grades have the same function, register map,
ID, ports, outline, pin positions and pixel latency, so integration changes
only the clock. The layout is built for 1.2 GHz and signed off at both
grades, and release 2.0 is that layout. Releases 2.1, 2.2 and 3.0 are
built and judged in the same way (see `Releases 2.1 and 2.2`_ and
`Release 3.0`_). The RTL is the same at both grades. The testbench and the
reference model of revision 3 are locked from release 3.0 on, as those of
revision 2 were before, and no change made for timing or power may change
them.

The targets that differ between the grades are these, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Target
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - ``core_clk`` period, functional mode
     - 0.909 ns
     - 0.833 ns
   * - ``axil_clk`` period, functional mode (``core_clk`` divided by two,
       rising edges aligned)
     - 1.818 ns
     - 1.666 ns
   * - reset ports to their synchronizers, maximum delay
     - 0.909 ns
     - 0.833 ns
   * - pixel latency without back-pressure
     - at most 8 cycles
     - at most 7 cycles
   * - sensor rate at two pixels a clock
     - 2.2 Gpix/s
     - 2.4 Gpix/s
   * - power at the ``workload`` run, typical corner, from release 3.0
     - at most 53.0 mW
     - at most 55.0 mW

The other targets are the same at both grades:

.. list-table::
   :header-rows: 1

   * - Target
     - Both grades
   * - clock uncertainty, setup and hold
     - 27 ps and 8 ps
   * - on-chip variation
     - 5% on cells and nets, 10% on the memories, which have typical-corner
       views only
   * - stream external delay, input and output
     - 360 ps
   * - AXI4-Lite external delay, input and output
     - 1,000 ps
   * - scan shift and capture
     - 200 MHz tester clock, 2.0 ns budgets at the scan ports
   * - insertion delay, both clocks, every corner
     - at most 350 ps
   * - hold
     - met at SS and FF in every mode
   * - SLVT cells
     - at most 35% of cells
   * - static IR drop
     - at most 3% per rail
   * - signal layers
     - M1 to M7
   * - outline
     - 276.912 x 173.070 um
   * - stall cycles with ``m_axis_tready`` high
     - 0
   * - blanking work after an 8K frame
     - at most 400,000 cycles

The block takes 7 cycles of pixel latency in both grades, so the SoC's
sideband delay is the same. The blanking work after an 8K frame takes the
same cycles in both grades, as given in `Blanking budget`_.

Sizes and budgets
-----------------

Register file
~~~~~~~~~~~~~

The lanes work on tiles of two output rows by ``LANES`` output columns. A
kernel row needs ``12 + LANES`` pixels of each of two image rows, and the
loader fills a third row while two are read, so the file holds
``3 (12 + LANES)`` entries of 39 bits, 48 at four lanes, with ``LANES``
read ports, a loader write port and a recombination write port.

Estimate time
~~~~~~~~~~~~~

A tile applies 169 kernel taps and four upsample taps to each of its two
rows, one tap a cycle, which is 346 cycles, or 338 at level 3 without the
upsample taps. The plan's table below uses those figures. The sequencer
adds 8 cycles to the tiles of levels 1 and 2, where the loader and the
coarse reads share the pyramid store, and 6 to those of level 3, so that no
eight cycles hold more than five kernel reads while the next tile's words
are fetched ahead. At four lanes:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Tiles
     - Cycles
   * - 0
     - 60 x 34
     - 255
     - 88,230
   * - 1
     - 30 x 17
     - 72
     - 24,912
   * - 2
     - 15 x 9
     - 20
     - 6,920
   * - 3
     - 8 x 5
     - 6
     - 2,028

With the pyramid (about 3,500 cycles), tile changes and drains, the
estimate from a start command takes 126,070 cycles on the 60 x 34 grid,
as the testbench's workload run measures it. The time scales as
``4 / LANES``.

Close of the last block row
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last beat of a frame, the front end adds the last segment of the
line to the column accumulators and then closes the last block row, one
block column after another. A full block takes 8 cycles, from the reads of
its two accumulator words to the write of its level-0 word. An edge block
takes 56, because its three channel means pass one after another through
the 13-step divider, 16 cycles each. From the edge that accepts the last
beat to the edge at which the estimate starts, the close takes

``C = 14 + 8 GW + 48 E``

core cycles, where ``E`` is the number of edge blocks in the last block
row:

.. list-table::
   :header-rows: 1

   * - Last block row
     - ``E``
     - ``C``
   * - full, ``W`` a multiple of 128
     - 0
     - ``14 + 8 GW``
   * - full, ``W`` not a multiple of 128
     - 1
     - ``62 + 8 GW``
   * - edge row (``H`` not a multiple of 128)
     - ``GW``
     - ``14 + 56 GW``

An edge row of a single line takes 4 cycles less, since its segments are
written without being read. Where the last line ends in an edge column of
``s`` beats and these arrive without a gap after the beats before them, the
column accumulator port is still busy with the segment before, and the
close starts ``7 - s`` cycles later if ``s`` is below 7 (``3 - s`` for a
single-line row).

At 7680 x 4320 the last block row is an edge row of 96 lines and 60
columns, so the close takes 14 + 56 x 60 = 3,374 cycles. The testbench
measures the close at the ports (:doc:`verification`, Runs) with these
timings. The estimate of a start command starts 7 core cycles after the
edge at which the START write's address and data have both been accepted.
A STATUS read that the slave serves at once, with its address accepted at
edge ``h``, returns BUSY as it stands after edge ``h + 3``, and one that
waits behind another transaction returns STATUS as it stands when it is
served. A start-of-frame beat accepted at edge ``k`` stops a work that
still runs after edge ``k``.

Blanking budget
~~~~~~~~~~~~~~~

The work after an 8K frame is the close and the estimate: 3,374 + 126,070 =
129,444 cycles, or 32% of the shortest blanking of 400,000 cycles. These are
the cycles of release 1.1, since no cycle timing changed for the 1.2 GHz
grade. The estimate figure counts from the START write to the STATUS read
that first shows BUSY low, so it includes the 7 cycles to the start of the
estimate and up to one read of polling. It is taken with the map invalid.
With a valid map, the blend reads each map word before it writes it, which
adds at most 48 cycles at four lanes.

Lane count
~~~~~~~~~~

``LANES`` (in ``vgc_pkg``) may be 3 to 6 and is set to come nearest the
planned 50,000 placed cells. At four lanes the first full synthesis gave
44,524 cells (23,164 um2 with the memories), and placement with scan flops,
repair and taps gave 50,145 cells, at commit 3a8d59c. By the unit areas of
that synthesis, a lane with its read port and its three register-file
entries adds roughly 4,000 to 6,000 placed cells, so three lanes would give
about 44,000 to 46,000 and five about 54,000 to 56,000. ``LANES`` is
therefore 4. The figures for three and five lanes are estimates, not runs.

RTL freeze
----------

The RTL was frozen at commit a7d4aa0. The 52% outline at 1.6 : 1 gave a die
of 276.912 x 173.070 um (47,925 um2) and a core of 274.752 x 170.910 um
(633 rows), from 7,758 um2 of scan-netlist cells and 16,501 um2 of
memories. The outline has stayed frozen since, whatever the synthesized
area. From the freeze on, a change of the RTL needs a reason from a report, a
review or a failing test.

Release 1.0 changes the RTL in four places, each for a finding of a review
of the signed-off block. Two array reads are held in range by their index
(the kernel read data in the window unit and the block sums fed to the
divider in the front end), so that no read can pass the end of its array.
The register-file assertions judge only cycles after the estimator's reset
has been seen. A start-of-frame beat that meets the start command now sets
OVERRUN. The RTL of the release is that of commit 43b116a.

Correction bypass (revision 2)
------------------------------

Revision 2 adds BYPASS to CTRL and raises the revision in ID to 2. In the
RTL, the register bank holds BYPASS beside ENABLE on ``axil_clk``, and the
start-of-frame beat sets the frame's correction flag only where the map is
kept and BYPASS is clear. Release 2.0 carries revision 2 in its RTL,
testbench and model, and changes no RTL for the 1.2 GHz grade.

Release 1.1 made this change as a functional ECO on the routed layout of
release 1.0. Release 1.1 is still built from commit 5a42781 by ``make
signoff``, which rebuilds the release 1.0 layout and the ECO layout. The
functional ECO stage stays in the flow for later changes. ``make eco-final
ECO=NAME`` applies the patches in ``eco/NAME/`` to a copy of the RTL,
testbench and model, synthesizes the copy, copies the input cones of the
changed registers into the routed database and routes them. Such an ECO gets
a sign-off configuration of its own, with a ``[frozen]`` table.

Releases 2.1 and 2.2
--------------------

Release 2.1 is release 2.0 with spare cells in its base layers, so that a
later change of function can be made in the metal and via masks alone. Its
RTL, testbench and model are those of revision 2, and the flow adds 1,366
spare cells in 65 clusters after the first placement (see
:doc:`floorplan`, Spare cells). Release 2.2 is revision 3, the map hold,
made as a metal-only ECO on the spare cells of release 2.1. Both releases
keep the ports, outline, pin shapes, pin positions, pin order and pixel
latency of release 2.0. Each has one layout, built with the 1.2 GHz
constraints and judged at both grades.

In release 2.2 the RTL, testbench and model of the mainline stayed at
revision 2. Revision 3 was the patches ``eco/hold/rtl.patch`` and
``eco/hold/bench.patch``, which ``make eco-source ECO=hold`` applied to a
copy in ``build/vgc-hold/source``. From release 3.0 on the mainline carries
them (see `Release 3.0`_). In the RTL, the register bank holds HOLD beside
ENABLE and BYPASS on ``axil_clk``, and CTRL reads HOLD in bit 2. The control
unit loads the copy of HOLD whenever it takes the shadow configuration. The
copy has an enable of its own on the ungated core clock, instead of standing
behind the clock gate of the shadow configuration, so that a spare flop can
carry it. At the end of the work MAP_VALID is set and the map's grid
recorded only while the copy is clear, and the recombination's map write
enable stays low while the copy is set.

Metal-only ECO
~~~~~~~~~~~~~~

The edit is written at gate level from the RTL difference, in
``eco/hold/edit.txt`` of the release 2.2 commit. It reuses the nets that the
base already has: the CTRL write data, strobe and select, the AXI4-Lite
reset, the read data multiplexer of bits 0 and 2 (HOLD in CTRL, and the
revision in ID), the enable of the shadow configuration's clock gate, the
end of the fill and the next map write enable. A resynthesized cone is not
mapped onto spare cells, because the cone of the correction bypass took 60
cells, many of them wide gates, which would take 120 to 180 two-input
spares. The patched copy is still synthesized as the release was, as the
reference against which the equivalence checker proves the edited netlist,
with each used spare flop named as the register that it carries.

Each new register takes a spare flop of its own clock: HOLD takes
``spare_c01_flop_2`` on ``axil_clk``, and its copy ``spare_c43_flop_1`` on
``core_clk``. Of their inputs only the data input is rewired, since the
clock, scan enable and chain of every spare flop are connected in the base.
The HOLD flop stands 27.9 um from ENABLE and BYPASS, which is as near as an
``axil_clk`` spare flop stands. Each gate takes a free spare of its kind
near the centre of the cells that it joins, taken in the edit's order, and
every one takes the nearest free spare of its kind. The farthest stands
8.6 um from that centre (the AO22 of read data bit 2, ``spare_c05_ao22_1``).

The edit is predicted from its own file before the layout is touched, and
the goals of the ECO's sign-off are set from the prediction. The goal on
rerouted nets allows a quarter more than the prediction, for nets that the
router moves aside.

.. list-table::
   :header-rows: 1

   * - Item
     - Predicted
     - Goal
   * - Spare cells used
     - 17: two SDFHx1, four INVx2, five AO22x1, three AND2x2, one OR2x2,
       one NOR2x1 and one NAND2x1
     -
   * - New nets
     - 15, each driven by a spare
     -
   * - Pins of the base moved to new nets
     - 19
     -
   * - Nets rerouted
     - 45, every net that gains or loses a pin
     - at most 56
   * - Cells added, removed, resized or moved
     - 0, fill cells included
     - 0 of each

The ECO's sign-off configurations, ``signoff/vgc_hold.toml`` (1.1 GHz) and
``signoff/vgc_hold_1200.toml`` (1.2 GHz) of the release 2.2 commit, have the
limits of the base at their grade. They name the patched copy's design
description at that grade, time the modes func, shift and capture, and
freeze the ports, pins, pin order, outline and base layers against the final
layout of release 2.1.

The stage made the edit as predicted: 45 nets were routed anew, and no cell
was added, removed, resized or moved. In the router's timing at 0.833 ns,
the paths through the edit keep +104.8 ps of setup at the data input of
the map write enable register, where the edit adds an AND2, and +50.6 ps of
hold at the data input of the copy of HOLD, so no hold repair was needed.
The masks that differ from release 2.1 are those of M2 to M7 and V1 to V6
(see :doc:`integration`, Metal-only ECO). The whole sign-off runs of both
configurations are given in the run record of the map hold ECO.

Release 3.0
-----------

Release 3.0 is a new release of the base layers. Its RTL is revision 3, in
the mainline, and the mainline testbench and model are the locked ones of
revision 3. It adds the memory clock gates (see `Memory clocking`_), the
logic clock gates (see `Logic clock gating`_) and a new layout with spare
cells (see :doc:`floorplan`), built with the 1.2 GHz constraints and judged
at both grades. It keeps the ports, outline, pin shapes, pin positions, pin
order, register map, ID and pixel latency of release 2.2.

Release 2.2 is rebuilt from its own commit, ea05d0d, as release 1.1 is from
its own. The patches of revision 3, its gate-level edit and the ECO's
sign-off configurations have left the mainline, so in release 3.0 ``make
signoff`` built one layout and judged it at both grades. The metal-only ECO stage stays in
the flow for the next late change, and its refusal tests now run from test
edits in ``tests/cases/`` (see :doc:`verification`, Metal-only ECO stage).
The functional ECO stage stays as well.

Compact derivative (release 3.1)
--------------------------------

Release 3.1 adds a second layout of the same design, ``vgc_compact``, for an
SoC floorplan whose slot for the engine is narrower. Its RTL, testbench,
model, constraints, ports, pin edges and pin order are those of release 3.0,
and it is built with the 1.2 GHz constraints and judged at both grades. Only
the floorplan and what follows from it differ. The mainline layout of
release 3.0 stays as it is, in its own build folder.

The derivative's outline is its own specification item, beside the
mainline's 1.6 : 1 outline at 52% starting utilization, which stays frozen.

.. list-table::
   :header-rows: 1

   * - Item
     - Mainline (``vgc``)
     - Compact derivative (``vgc_compact``)
   * - Slot
     - 1.6 : 1, frozen at RTL freeze
     - at most 248.0 um wide and 173.070 um high (42,922 um2)
   * - Core
     - 5,088 sites by 633 rows, 274.752 x 170.910 um
     - 4,552 sites by 633 rows, 245.808 x 170.910 um
   * - Die
     - 276.912 x 173.070 um, 47,925 um2
     - 247.968 x 173.070 um, 42,916 um2
   * - Starting utilization (scan netlist and memories)
     - 52%
     - 58%
   * - Utilization band of the floorplan check
     - 50 to 58%
     - 56 to 64%
   * - Pins
     - release 1.1's shapes and places
     - release 1.1's edges and order, placed anew

The height cannot shrink, since the three 2048x39 memories are 166.6 um
long and must stand north to south, so all of the saving comes from the
width. The floorplan check reads each layout's outline, rows and band from
the same floorplan data as the floorplan stage.

4K derivative (release 3.2)
---------------------------

Release 3.2 adds the 4K derivative, ``vgc_4k``, for an SoC whose sensors
give frames up to 3840 x 2160 and which needs the engine at the same clock
with less memory. It is a second design built from the same sources: the
RTL of revision 3, with the mainline's units, four lanes, constraints and
ports, built for the smaller frame. Each of the three 2048x39 stores, which
a 4K frame leaves three quarters empty, is replaced by two smaller
memories. The top module is ``vgc_4k_top``, which is also the cell name of
its GDS and LEF. The derivative is built with the 1.2 GHz constraints and
judged at both grades. The mainline and compact layouts of release 3.1
stay as they are.

Function
~~~~~~~~

Everything in this specification holds for the derivative at frames up to
3840 x 2160: the 128 x 128 blocks, the four levels, the five zones and the
13 x 13 kernels, the four lanes and the register file, recombination, blend,
row cache and correction, the registers and resets, BYPASS and HOLD. Only
the items below differ.

.. list-table::
   :header-rows: 1

   * - Item
     - Mainline
     - 4K derivative
   * - frame width ``W``
     - 256 to 7680
     - 256 to 3840
   * - frame height ``H``
     - 128 to 4320
     - 128 to 2160
   * - FRAME_SIZE after reset
     - 7680 x 4320
     - 3840 x 2160
   * - largest grids of levels 0 to 3
     - 60 x 34, 30 x 17, 15 x 9 and 8 x 5
     - 30 x 17, 15 x 9, 8 x 5 and 4 x 3
   * - values of the four levels on the largest grid
     - 2,725
     - 697
   * - words in each store's window
     - 2,048
     - 512, with DECERR above
   * - ID
     - ``0x56474303``
     - ``0x56474B03``

A FRAME_SIZE write outside the derivative's range completes with SLVERR and
leaves the register unchanged, as in the mainline. The ID holds the block
identifier with the code ``K`` in place of ``C``, and revision 3, so that
software can tell the derivative from the mainline and the compact
derivative. CAPS is unchanged. The registers and windows of the derivative
are given in :doc:`interface`, 4K derivative.

The stores are laid out at the strides of the derivative's largest grids,
whatever the frame size:

.. list-table::
   :header-rows: 1

   * - Contents
     - Memory
     - Word of value ``(x, y)``
   * - level 0
     - level-0 store
     - ``30 y + x``
   * - level 1
     - pyramid store
     - ``15 y + x``
   * - level 2
     - pyramid store
     - ``135 + 8 y + x``
   * - level 3
     - pyramid store
     - ``175 + 4 y + x``
   * - recombination sums of levels 1 to 3
     - pyramid store
     - 187 above the level's own word
   * - glare map
     - glare map
     - ``30 y + x``

The level-0 store and the glare map use words 0 to 509, and the pyramid
store words 0 to 373. The column accumulators and the row cache keep the
mainline's layout, of which the derivative uses words 0 to 59 and words 0
to 29 of each slot.

The pixel path and its latency are the mainline's, and the path never
stalls on its own account (see `Pixel path timing`_). At 3840 x 2160 the
last block row is an edge row of 112 lines and 30 columns, so the close
takes 14 + 56 x 30 = 1,694 cycles. At four lanes the tiles of the 30 x 17
grid take these cycles:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Tiles
     - Cycles
   * - 0
     - 30 x 17
     - 72
     - 24,912
   * - 1
     - 15 x 9
     - 20
     - 6,920
   * - 2
     - 8 x 5
     - 6
     - 2,076
   * - 3
     - 4 x 3
     - 2
     - 676

With the pyramid, tile changes and drains, the estimate takes about a
quarter of the mainline's 126,070 cycles plus its fixed steps, about 35,000
to 39,000 cycles. This is an estimate until the derivative's workload run
measures it. With the close, the work after a 4K frame takes about 37,000 to
41,000 cycles, about a tenth of the same bound of 400,000 cycles.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Mainline
     - 4K derivative
   * - column accumulators
     - 128x64
     - the same 128x64, 60 of its 128 words used
   * - level-0 store
     - 2048x39
     - two ``fakeram_256x64`` banks, 512 words of 39 bits
   * - pyramid store
     - 2048x39
     - two ``fakeram_256x64`` banks, 512 words of 39 bits
   * - glare map
     - 2048x39
     - two ``fakeram_256x64`` banks, 512 words of 39 bits
   * - kernel memories
     - four 256x128
     - the same four 256x128
   * - row cache
     - 128x64
     - the same 128x64, 30 of the 64 words of each slot used
   * - memories and their area
     - 9, 16,501.2 um\ :sup:`2`
     - 12, 10,553.7 um\ :sup:`2` (36% less)

Each store is one memory of 512 words of 39 bits, made of two banks of 256
words. Address bit 8 selects the bank. The store makes at most one access
a cycle, as the single-port 2048x39 does, so no unit's schedule, order or
latency changes. Bits 38:0 of a bank word hold the store word, and bits
63:39 are written as zero. Each bank is clocked through a memory clock gate
of its own, enabled by the bank's chip enable, so the derivative has twelve
memory clock gates and `Memory clocking`_ holds for each bank. The wrapper
is given in :doc:`microarchitecture`, 4K derivative.

The kit has no memory of 512 words and 39 bits or more. One 256x128 holding
two values a word would take the same area as two 256x64, but the kit's
memories have no write mask, so every write of a single value would need a
read of its word first. That read-modify-write would change the schedules
of the front end, the pyramid and the blend. A 2048x39 would stay three
quarters empty and keep the 166.6 um long memories. Two banks of a store
stacked are 84 um high, as high as a kernel memory.

For the static drop the specification gives each 2048x39 5 mW, each
256x128 4 mW and each 128x64 2 mW, and no figure for a 256x64. The kit's
views give no power either, so the derivative assumes 3.0 mW for each
256x64, between the 2 mW of the 128x64 (8 Kbit) and the 4 mW of the
256x128 (32 Kbit). A store then takes 6 mW, against 5 mW for a 2048x39.

Outline
~~~~~~~

The specification's rule applies to the derivative: a rectangle of 1.6 : 1,
sized so that the cells of the scan netlist and the memories fill 52% of
the core. The outline is sized by this rule from the derivative's own first
synthesis, which sets its final figures. Until then the figures below are
estimates from the mainline's 7,750.6 um\ :sup:`2` of scan netlist cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Mainline (``vgc``)
     - 4K derivative (``vgc_4k``)
   * - Outline
     - 1.6 : 1, frozen at RTL freeze
     - 1.6 : 1, sized from its own first synthesis
   * - Starting utilization (scan netlist and memories)
     - 52%
     - 52%
   * - Core
     - 274.752 x 170.910 um (633 rows)
     - about 238.5 x 148.2 um (549 rows), estimate
   * - Die
     - 276.912 x 173.070 um, 47,925 um\ :sup:`2`
     - about 240.6 x 150.4 um, about 36,200 um\ :sup:`2` (24% less),
       estimate
   * - Die area goal
     - at most 47,926 um\ :sup:`2`
     - at most 36,400 um\ :sup:`2`
   * - Die width to height
     - 1.6 : 1
     - 1.59 to 1.61

A 52% outline meets the goal on die area with up to about 7,900 um\ :sup:`2`
of scan netlist cells. The floorplan check holds the derivative's starting
utilization to the 52% rule from the derivative's own floorplan data. The
tallest memories are 84 um high, so no memory splits the core.

Targets
~~~~~~~

The derivative's targets are those of release 3.0 at each grade, given in
`Speed grades`_, with its own outline and memories:

.. list-table::
   :header-rows: 1

   * - Target
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - ``core_clk`` and ``axil_clk`` periods, functional mode, and reset
       ports to their synchronizers
     - 0.909 ns, 1.818 ns and 0.909 ns
     - 0.833 ns, 1.666 ns and 0.833 ns
   * - pixel latency without back-pressure
     - at most 8 cycles
     - at most 7 cycles
   * - power at the ``workload`` run, typical corner
     - at most 53.0 mW
     - at most 55.0 mW
   * - clock uncertainty, on-chip variation, stream and AXI4-Lite external
       delays, scan shift and capture
     - as the mainline
     - as the mainline
   * - insertion delay, both clocks, every corner
     - at most 350 ps, the twelve memory clock pins included
     - at most 350 ps, the twelve memory clock pins included
   * - hold
     - met at SS and FF in every mode
     - met at SS and FF in every mode
   * - SLVT cells
     - at most 35% of cells
     - at most 35% of cells
   * - static IR drop
     - at most 3% per rail, with 3.0 mW for each 256x64
     - at most 3% per rail, with 3.0 mW for each 256x64
   * - signal layers
     - M1 to M7
     - M1 to M7
   * - outline
     - die at most 36,400 um\ :sup:`2`, 1.59 to 1.61 : 1
     - die at most 36,400 um\ :sup:`2`, 1.59 to 1.61 : 1
   * - memories
     - twelve, 10,553.7 um\ :sup:`2`
     - twelve, 10,553.7 um\ :sup:`2`
   * - stall cycles with ``m_axis_tready`` high
     - 0
     - 0
   * - blanking work after a 4K frame
     - at most 400,000 cycles
     - at most 400,000 cycles

The memory clock pin slew, the register-file report, coverage and mutants
and the project's own checks apply to the derivative's layout as to the
mainline's, with the floorplan check reading the derivative's own
floorplan data. The derivative keeps release 1.1's ports, on the same edges
and in the same order along each edge, and its pin positions are its own.
