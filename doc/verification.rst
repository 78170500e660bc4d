Verification
============

The block is verified at the ports of ``vgc_top`` by a self-checking
testbench, ``vgc_tb``, against a bit-exact reference model. Both were
written from :doc:`specification` and :doc:`interface` alone. The model is
fed only with what the testbench programs and streams: every accepted input
beat, every AXI4-Lite write that completed with OKAY, the end of the
blanking work as STATUS shows it, and, where two requests meet, the order
in which the block took them as the ports show it. It never reads anything
back from the block. Every beat that leaves and every AXI4-Lite response is compared with
it. The 4K derivative is verified by the same testbench and model with its
own sizes, under a top of its own, as given in `4K derivative (release
3.2)`_.

Reference model
---------------

The model is the class ``vgc_model`` in the package ``vgc_model_pkg``. It
holds the register bank, the shadow copies, the frame and work state, map
validity with the grid that built the map, STATUS, and a copy of every
memory that the windows reach. For each accepted beat it returns the beat
that must leave. It accumulates the block sums, writes the level-0 means of
each block row as it closes, and starts the work at the last beat of a frame
or at an accepted start command. The work is computed whole when it starts:
the pyramid, the zone of every output, the convolution with the upsample
taps and the rounding of each level, and the blend. Its results enter the
model's memories when the testbench sees BUSY fall, and are dropped if a
start of frame or a core reset stops the work.

Each memory word carries a mask of the bits that the model knows. Memories
start unknown, a window write makes its bytes known, and the work makes its
results known. A cut frame, a core reset or a stopped work makes unknown
whatever the block may or may not have written at that moment: the column
sums, the row cache, the level-0 rows of the frame in progress, the
pyramid store and the map. A read compares only known bits. A work that
starts on an unknown level-0 word or an unknown tap is a testbench error.

The memories are laid out as :doc:`specification`, Memory layout, gives.

Where two requests meet and the interface allows more than one outcome,
the testbench holds the model: accepted and leaving beats are kept, and
the model receives them only once the port shows which outcome the block
chose. The AXI4-Lite access is then given to the model before the beats
if it was taken first (OKAY, or for a register write a start of frame that
copied the new value), and after them or not at all otherwise. The kept
leaving beats are then compared as usual.

The model's hand-worked checks (``vgc_model_check``) compare it with values
worked out from the formulas: zones of the 8K tile that the design review
names and of an odd frame height, a uniform level with centre taps of one
half (each level adds half of its value, and R1 and R0 clamp at 8191), one
bright block through the pyramid and the upsample, a spread kernel at the
borders and corners, the blend step in both directions, edge-block means
and the horizontal and vertical interpolation weights.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/vgc_tb.sv``
     - top: both clocks, the block as ``dut``, the run chosen by ``+test``
   * - ``tb/vgc_tb_if.sv``
     - the ports as one interface
   * - ``tb/vgc_env_pkg.sv``
     - monitors and scoreboards, AXI4-Lite master, stream driver, resets,
       result checks
   * - ``tb/vgc_tests_pkg.sv``
     - the runs
   * - ``tb/vgc_tb_pkg.sv``
     - scenes and kernels, each value computed from its coordinates and a
       seed
   * - ``tb/vgc_model_check.sv``
     - the model's hand-worked checks
   * - ``tb/models/``
     - memory and clock gate models
   * - ``cells/ICGx5_ASAP7_75t_L.v``
     - model of the memories' clock gate cell, outside the locked ``tb/``

``core_clk`` takes its period from ``+period_ns`` (0.909 ns by default, and
the period of the design description in every run of the make targets), and
``axil_clk`` toggles at every rising edge of ``core_clk``, so its rising
edges are aligned with every second core edge. Inputs are copied to the
ports at each falling core edge after a zero delay, so that a value written
at that edge, such as an access in the first cycle after a reset, reaches
the ports in the same cycle. Outputs are sampled at the rising edge.
Resets are asserted and released half a period after a core edge. A run
ends with BENCH PASS, or with BENCH FAIL after its first 20 errors or when a
watchdog of 1 to 3 million core cycles expires.

These checks apply in every run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - every leaving beat equals the model's beat for the next accepted
       beat in order, data, ``tlast`` and ``tuser``
     - specification, Correction and Pixel path timing
   * - a beat accepted at edge a leaves by a + 8 if ``m_axis_tready`` was
       high from a - 8 until it left, and all such beats take the same
       number of cycles
     - specification, Pixel path timing
   * - ``s_axis_tready`` is never low with ``s_axis_tvalid`` high while
       ``m_axis_tready`` has been high since the end of a reset
     - specification, Pixel path timing
   * - a held output beat (``m_axis_tvalid`` high, ``m_axis_tready`` low)
       stays unchanged until it leaves
     - AXI4-Stream
   * - one write response for each address and data pair, one read response
       for each read address, held unchanged until its ready
     - interface, AXI4-Lite ports
   * - response codes, read data of known bits, zero data with DECERR
     - interface, Address map, Registers and Memory windows
   * - no unknown value on a ready or valid output, nor on a payload while
       it is valid, after the first reset has settled
     - four-state simulation
   * - the ready outputs of a domain sampled low from the fifth edge of its
       clock after its reset port falls up to the sixth edge after it rises,
       and ``m_axis_tvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` from
       the sixth edge after the fall
     - specification, Resets
   * - no response waits longer than 2,000 ``axil_clk`` cycles
     - specification, Resets (the slave never hangs)

Edges are counted from the change at the port, the first edge after it
counting one. The specification has the readies cleared at the fourth edge
and the logic at the fifth, so a sampled ready is low from the fifth edge and
a sampled output valid from the sixth. Beats accepted at the first four
edges are taken as lost with the pipeline, and a beat or a response that
leaves before the reset takes hold must still match. After the release the
readies return at the sixth edge, and the stall check applies from the
seventh.

Runs
----

Each run is selected by its plusargs, which the sign-off names it after.
The design review cases are named by their subject in :doc:`design_review`.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Run
     - What it does and checks
     - Specification
     - Review case
   * - ``+test=workload``
     - Programs 7680 x 4320, ALPHA 40, thresholds at 0.04, 0.16, 0.36 and
       0.64 of the squared corner radius, and glare kernels for every level
       and zone. Preloads the 60 x 34 level-0 store, issues START and
       measures the work. Checks every level and sum of the pyramid store,
       the map and both row cache rows, and that the thresholds split level-0
       tiles between zones. Then streams three 512 x 256 frames at two pixels
       per clock with ``m_axis_tready`` high: the first passes unchanged
       because the grid changed, the next two are corrected. Checks the
       level-0 store and column sums at the end.
     - Frames and the blanking work, Zones, Convolution and recombination,
       Pixel path timing
     - zones within a tile, start command on stale configuration, averaging
       at odd edges, lasting latency after back-pressure
   * - ``+test=backpressure +seed=1``
     - Random ``m_axis_tready`` in runs, random gaps in the input, random
       ``s_axil_bready`` and ``s_axil_rready`` and random delays of the
       master's valids. Three 256 x 256 frames with all five zones, each
       with random AXI4-Lite traffic: register and kernel writes and reads,
       STATUS, refused window accesses and DECERR.
     - Pixel path timing, interface (Memory windows)
     - registered ready inputs, latency figure after back-pressure
   * - ``+test=reset_core +seed=2``
     - 72 core resets of exactly 16 cycles, each a few lines into a new
       frame, at offsets of 0 to 23 core cycles after the start of an
       AXI4-Lite access of one of eight kinds (kernel read and write, ALPHA
       read and write, STATUS write, START, STATUS read, level-0 read), a
       third of them with back-pressure. A memory access issued inside the
       reset must get SLVERR if it completes there. A stream beat and an
       AXI4-Lite access wait in the first cycle after release. Then four
       kinds of access that need the core, each taken at every edge from 6
       before to 6 after a core reset's release (see Accesses around a core
       reset's release), four resets during a work from START, a reset in
       test mode, and two frames: the first passes unchanged, the second is
       corrected. STATUS is checked after every reset.
     - Resets, Map validity
     - reset asserted during a handshake, reset assertion between edges,
       beats outside a frame
   * - ``+test=reset_axil +seed=3``
     - AXI4-Lite resets of 16 core cycles at offsets of 0 to 23 core cycles
       into an access, with the master reset with them, while a corrected
       frame passes. After each, an access in the first cycle and the
       register bank read back at its reset values. The frame's work runs on
       the shadow copies. Then a reset in test mode. A later start of frame
       copies the reset ENABLE and passes unchanged.
     - Resets
     - reset asserted during a handshake, reset assertion between edges
   * - ``+test=reset_both +seed=4``
     - As ``reset_core`` with both resets asserted and released together,
       without the accesses around the release.
     - Resets
     - reset asserted during a handshake
   * - ``+test=size_change``
     - 256 x 128 frames, then 384 x 256: the first frame of the new grid
       passes unchanged and the next is corrected. 300 x 200 keeps the
       3 x 2 grid and the map. START on a 2 x 1 grid after a valid 3 x 2 map
       writes the map directly, and the next frame is corrected with it.
     - Map validity, Frames and the blanking work
     - map from another grid, start command on another grid
   * - ``+test=start_command``
     - START while idle, again during its work (SLVERR, with a kernel write
       and a level-0 read refused), again on a valid map (blend), in
       mid-frame and just after the last beat (SLVERR), with data 0 or
       without strobe 0 (no work), followed by a start of frame (OVERRUN),
       and with ENABLE clear. Then works stopped by a start of frame at 39
       edges and a frame's work stopped in its estimate (see Stopped works),
       and the unused taps (see Logic clock gates).
     - Frames and the blanking work, interface (Registers)
     - start command on stale configuration
   * - ``+test=frame_cut``
     - 256 x 192 frames cut by a start of frame after 1 beat, at lines 60,
       127 and 128, and before the last beat: CUT set, the new frame passes
       unchanged and its work writes the map. A start of frame 3 cycles
       after a frame's last beat: OVERRUN. A start of frame that copies a
       clear ENABLE during a frame: CUT, no frame and no work. CUT and
       OVERRUN cleared by writing 1.
     - Map validity, interface (Registers)
     - frame cut short, beats outside a frame
   * - ``+test=edges``
     - A uniform 9 x 5 grid (odd at every level) from START. Two more
       works from START on a 1088 x 600 frame, with the zone thresholds
       first exactly at and then one below the squared distances of four
       block centres (see Zone boundaries). Frames of
       300 x 130 (edge blocks 44 x 2), uniform and natural, 256 x 128, and
       390 x 259 (4 x 3 grid, edge blocks 6 x 3). Each first frame passes,
       its work is checked with the level-0 store and column sums, and the
       next is corrected. Then the close of the last block row, timed at the
       ports, on 384 x 128, 300 x 128, 384 x 224, 258 x 129 and 7680 x 130
       frames (see Close of the last block row).
     - Frame geometry, Level-0 means, Pyramid, Zones, Correction, Close of
       the last block row
     - upsample at the grid edges, averaging at odd edges
   * - ``+test=windows``
     - Writes to every read-only register and field (see Read-only
       registers). DECERR addresses, the holes above the column accumulator
       and row cache windows, ignored low address bits, register fields and
       strobes, FRAME_SIZE range and merged strobes, memory strobes and bits
       above each width, a write and a read waiting together (on ALPHA and
       on a kernel word), writes kept outstanding (see Outstanding writes),
       windows refused during a frame and during the work, and a map and a
       row cache write that make the map invalid.
       Then the requests that meet, swept over seven offsets each (see
       Requests that meet).
     - interface (Address map, Registers, Memory windows, Where requests
       meet)
     - none
   * - ``+test=blend``
     - ALPHA 160, 256 x 128. A bright scene, then a dim one (the map above
       R0), then the bright one again (the map below R0). Each phase runs
       until the map equals R0 at every output and channel, which must
       happen within 20 frames.
     - Blend
     - dead band in the blend
   * - ``+test=random +seed=5``
     - Three rounds of random frame sizes, kernels (glare, wide or centre),
       ALPHA, thresholds, scenes, gaps, back-pressure on the stream and on
       the AXI4-Lite responses, ``tlast``, beats outside frames and frames
       cut short. Checks the pyramid, the map and the row cache after every
       work.
     - all of the above
     - coarse sums through the bypass, registered ready inputs

Read-only registers
-------------------

The ``windows`` run writes ID, CAPS, the read-only bits of STATUS, the
bits of START, CTRL, FRAME_SIZE, ALPHA and the zone thresholds that no
field occupies, and FRAME_SIZE bit 0, each with the data 0, all ones,
``0xA5A5A5A5`` and ``0x5A5A5A5A`` and with ``wstrb`` 1111, 0000, 0001,
0110 and 1010. The bits that a field occupies are written with the
register's own value. STATUS is written once without bits 8 and 9 and
once with them but without ``wstrb[1]``. Every response must be exactly
the one that the interface gives (OKAY here), and all eleven registers are
read before and after and must be unchanged. This is done after reset,
with MAP_VALID, OVERRUN and CUT set, during a frame and during a work. In
a core reset, writes to ID and CAPS must complete with OKAY and STATUS
writes with SLVERR.

Outstanding writes
------------------

The ``windows`` run keeps several writes outstanding, each channel moving
to its next beat at the edge after its handshake. ALPHA (0x11) and
ZONE_THRESHOLD0 (0x22) are written with both addresses back to back on AW
and both data back to back on W. Since the slave's readies are high at
most every second edge, the case is repeated one edge later (0x33 and
0x44), so that the first beats meet the readies low once and high once.
Then ALPHA, a kernel word and ZONE_THRESHOLD1 are written with the first
response held by ``s_axil_bready`` low while the data of the other two are
offered ahead of their addresses. The addresses follow back to back once
the slave has taken both data or kept one waiting for eight edges. Each
write must get one response within 2,000 ``axil_clk`` cycles, the one that
the interface gives for the writes served one at a time in order, and
every register and word written is read back.

Requests that meet
------------------

Each pair of requests that the interface lets meet is made to reach the
core in the same cycle, the cycle that the interface gives (Where requests
meet). The testbench waits for the handshake and places the beat at
``h + 5 + o`` (``h + 4 + o`` for register writes), for offsets ``o`` from
-3 to 3. It prints the outcome at
each offset, requires every outcome to be one that the interface allows,
requires the outcome to change at most once along the offsets, and, where
the outcome can change, requires both outcomes to appear, so that the sweep
is known to cross the meeting cycle.

.. list-table::
   :header-rows: 1

   * - Pair
     - Cases
     - Outcome seen by offset
   * - window access and start-of-frame beat
     - map write and read, row cache write and read, column accumulator
       write, level-0 write (an unused word, read back afterwards), each
       against a frame that starts on a valid map and is cut after two lines;
       kernel write
     - SLVERR up to 0, OKAY from 1; the kernel write OKAY at every offset
   * - window access and the start of the work
     - kernel write to the centre tap of level 0, zone 0, and level-0
       write, each against the last beat of a 256 x 128 frame; the pyramid
       and the map are checked after the work
     - kernel write SLVERR up to -1, OKAY from 0; level-0 write SLVERR at
       every offset
   * - START and start-of-frame beat
     - START against a start of frame on a valid map, the frame then
       streamed whole with its work; STATUS 16 cycles after the beat, every
       beat, and the pyramid, the map and the row cache after the work
     - SLVERR up to 0, with the frame corrected and the map blended; from 1
       OKAY, with the work stopped, OVERRUN set, MAP_VALID clear from the
       beat on, the frame unchanged and the map written from the frame's
       own result
   * - register write and shadow copy
     - FRAME_SIZE from 256 x 128 to 258 x 130, told apart by FRAME after
       the beats of the old size, with the work, the level-0 store and the
       map checked; CTRL from 0 to 1, told apart by FRAME
     - old value up to -1, new value from 0

At offset 1 of the START sweep the command completes with OKAY and the beat
reaches the core in the next cycle, together with the command. The beat
then stops the command's work as it stops a running one: OVERRUN is set,
the map is invalid from the beat on, and the frame passes unchanged. Every
error in the START sweep names the edge of its beat.

Accesses around a core reset's release
--------------------------------------

The ``reset_core`` run takes four kinds of access that need the core at
each edge from 6 before to 6 after the edge after which a core reset of 16
cycles is released: START, a level-0 write of a new value to an unused
word, a STATUS write of ``0x300`` and a level-0 read. The testbench finds
the next edge at which the idle channel takes an access, releases the
reset after the edge at the chosen offset before it, and offers the access
so that it is taken there. An even offset puts the release at an
AXI4-Lite edge and an odd one between two, so both phases of ``axil_clk``
against the release are covered.

The response and the effect must come from one decision. With OKAY the
model takes the access, and with SLVERR it does not. 32 cycles later
STATUS (BUSY after START) or the word written is compared with the model,
and a read's data must be the word's with OKAY and zero with SLVERR. As in
`Requests that meet`_, each kind's outcome may change only once along the
offsets and must show both responses. A STATUS write is judged by its
response alone, since the reset has cleared OVERRUN and CUT and nothing
sets them before the write is decided. The 52 accesses take about 6,000
core cycles.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome seen by offset
   * - START, level-0 write, STATUS write, level-0 read
     - SLVERR up to 0, with no work and the word unchanged; OKAY from 1,
       with the work started and the word written

The ``reset_both`` run takes no access around the release. With both
resets released together, the AXI4-Lite readies open six AXI4-Lite edges
after the release, when the core has already left its reset.

Close of the last block row
---------------------------

The ``edges`` run checks the close formula of :doc:`specification`
(Close of the last block row) at the ports, exactly to the cycle, on five
frames: 384 x 128 (full row, 38 cycles), 300 x 128 (edge column, 86),
384 x 224 (an edge row of 96 lines as at 8K, 182), 258 x 129 (an edge row
of one line ending in a one-beat segment, 180) and 7680 x 130 (60 edge
blocks, 3,374). The 7680 x 130 frame stands in for 7680 x 4320: its last
block row has the same 60 edge blocks, 2 lines high instead of 96, and the
close does not depend on that height, as the formula holding for the
96-line row of 384 x 224 shows.

For each frame, the length of the estimate and fill after a start command
is first found on the same grid with an invalid map: one START work is
polled back to back, which brackets the end of BUSY within 8 cycles, and
further START works are each stopped by a start-of-frame beat, with
ENABLE clear, at a chosen edge inside the bracket, until the end is known
to the cycle. The frame then streams with its last 64 beats back to back,
the last one placed so that a STATUS read can sample BUSY one edge before
the end that the formula predicts. That read must show BUSY high, and a
start-of-frame beat at the predicted end must not set OVERRUN. A close one
cycle longer or shorter than the formula fails one of the two.

The three reset runs each assert their reset ports once with ``scan_mode``
high and ``scan_en`` low. In that mode the port reaches the two reset
registers of its domain directly (specification, Resets), so both registers
load at the first edge after the port falls, and the ready outputs and the
logic behind them are cleared at the second. The bench therefore requires
the readies and the output valids of the domain to be sampled low at the
third edge. The core reset falls while loose beats stream, so that beats are
in flight, and the AXI4-Lite reset falls while a read address is offered.
The specification gives no ready-before-logic order in this mode, so a
transfer taken at the second edge is allowed. While the port is still low,
``scan_mode`` returns low, and the reset is then held for the full minimum
length and released as a functional one before further traffic.

Zone boundaries
---------------

A frame of 1088 x 600 gives a 9 x 5 grid whose block centres all have
whole squared distances in square pixels, since both sizes are even. The
``edges`` run puts the four thresholds exactly at the squared distances of
the centres of output (2, 1) and (7, 3) of level 0, (1, 1) of level 1 and
(0, 0) of level 2, where those outputs stay in the lower zone, and then one
below them, where each moves up by one zone. The bench checks both zone
assignments in the model, and the pyramid store and the map against it. An
error of even a few units in the doubled squared distance moves one of these
outputs to another kernel.

Random start
------------

``make sim-random-start`` runs every run of ``design.json`` from a random
start, with the register and memory contents of ``vgc_top`` drawn from the
run's seed. With ``DESIGN_JSON=design_4k.json`` it runs the 4K derivative's
runs the same way. All twelve runs of each design pass there, and CI runs
both designs whole (about 12 s each at three runs at a time).

Assertions that judge the design's own ordering hold only once a reset of
the specified length has been seen. Each such unit counts the edges at
which its reset is high, and arms its assertions at the 16th in a row, the
shortest reset that the specification allows. The drawn state of the core
reset synchronizer and of the control's abort flag can give the units a
clear pulse of one to four edges before the bench's reset arrives, and a
pulse that short leaves pipelines and requests half cleared. Until release
3.2 the lanes' gate assertions were armed by any reset edge, and eleven of
the mainline's twelve runs failed on them from a random start. The 4K
derivative's runs then failed on the estimator's and the loader's
assertions, which were armed by the reset being low, so these, the
recombination unit's, the output buffer's and the register file's
assertions now follow the same rule. The count and the flag start low by
their initial values, which a random start leaves alone, and nothing but
the assertions reads them, so the synthesized netlists are unchanged.

``make test-assertion-cases`` shows that every changed assertion still
fires. Each case is a small testbench in ``tests/cases`` that gives its
unit a bad input after a reset of 15 cycles and again after one of 16, and
passes only when the case runs to its end and the named assertions fail
after the full reset and at no earlier edge.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Assertions that must fail
   * - ``lane_gate_change_tb``
     - the tap flag and operand change while the pipeline gate is closed
     - the flag and the multiplier stages of ``vgc_lane``
   * - ``loader_row_overlap_tb``
     - a second row request three cycles into the first
     - the row overlap of ``vgc_loader``
   * - ``egress_full_push_tb``
     - twelve beats with ``m_axis_tready`` low
     - the full push of ``vgc_egress``
   * - ``estimator_store_collision_tb``
     - two units' store requests forced together
     - the three store assertions of ``vgc_estimator`` and the coarse read
       assertion of ``vgc_recombine``
   * - ``regfile_write_collision_tb``
     - both write ports on entry 17 in one cycle, also before any reset
     - the write ordering of ``vgc_regfile``

Each case failed on the sources of release 3.2, where the assertions fire
after the short reset already.

Equivalence
-----------

The netlist of global placement is proved equal to the RTL with every
unknown value of the RTL left free, so the netlist must agree whatever value
it takes. The RTL is refused before the proof when the reference's findings
name a read that can pass the end of an array, an undriven signal, a full or
parallel case, or a literal with an x or z bit. ``make -f
tools/equivalence.mk test-equivalence-findings`` passes only when both
cases, ``tests/cases/findings_read_past_end.sv`` and
``tests/cases/findings_x_literal.sv``, are refused for their own finding.

Correction bypass
-----------------

The testbench and model are those of revision 2 (:doc:`specification`,
Correction bypass). The model holds BYPASS in the register bank and in the
shadow copy, reads and writes CTRL bits 1:0, gives ID ``0x56474302``, and
corrects a frame only where its copied BYPASS is clear. Every run checks ID
through its identity read.

The sign-off accepts at most twelve runs, so the tests of BYPASS are part of
four runs rather than a run of their own.
``size_change`` streams a frame that copies BYPASS on a valid map. Its beats
must leave unchanged with FRAME and MAP_VALID high, its work must change the
map, and the next frame with BYPASS clear is corrected with that map and
compared with the model. A CTRL write that sets BYPASS at line 60 of a
corrected frame, and one that clears it at line 30 of a bypassed frame, must
leave the frame as it started. The run then cuts a bypassed frame with a
start of frame that copies ENABLE clear and BYPASS set (CUT, the map
invalid, no frame and no work), issues START with BYPASS set, streams with
CTRL at 2 on a valid map (no frame, the map invalid) and starts a bypassed
frame on a 3 x 1 grid, whose work writes the map directly.

``reset_axil`` asserts an AXI4-Lite reset at line 40 of a bypassed frame,
and ``reset_core`` a core reset at line 40 of a corrected frame after CTRL
was set to 3, each with a CTRL read and an ALPHA write offered in the first
cycle after the reset. After the AXI4-Lite reset CTRL reads 0, the frame
stays bypassed on its shadow copies, and its work blends into the map that
the next frame subtracts. After the core reset CTRL reads 3, later beats
pass unchanged, and the next frame passes and builds the map. That a core
reset clears the copied BYPASS cannot be seen at the ports, since every
start of frame copies it again before it is used. With the reset of that
copy removed from a scratch copy of the RTL, ``reset_core`` and
``reset_both`` still passed.

``windows`` writes CTRL bits 31:2 with the read-only data and strobes, with
CTRL at 3 and at 2 in two of the states, and sweeps four more CTRL writes
against the shadow copy (1 to 2, 2 to 1, 0 to 3 and 3 to 0). Each frame
starts on a valid map, and the outcome is told apart by FRAME and by whether
the start-of-frame beat leaves changed, so a copy that takes one bit old and
the other new shows as an outcome of neither value, except where it has
ENABLE clear. Each sweep shows the old value up to offset -1 and the new
value from 0. The model's hand-worked checks add a frame with BYPASS set on
a map of 100 and 1000 with kernels of zero: every beat leaves unchanged, the
map steps to 93 and 937, and the next frame subtracts 8 x 93.

Five faults planted in scratch copies of the revision 2 RTL were each caught:
BYPASS ignored (``size_change``, ``windows``, ``reset_axil``), its read-back
bit missing (``windows``, ``size_change``, ``reset_core``), no reset of
BYPASS (``reset_axil``), BYPASS acting at once instead of at the start of
frame (``size_change``, ``windows``, ``reset_core``), and BYPASS copied one
cycle after ENABLE (the ``windows`` sweep).

Speed grades
------------

The testbench and the model are locked, those of revision 2 up to release
2.2 and those of revision 3 from release 3.0 on, and they run unchanged at
both speed grades. The twelve runs of ``design.json`` are made at 0.909 ns,
and the same twelve at 0.833 ns (``+period_ns=0.833``) from the design
description of the 1.2 GHz grade, which ``make grade-design`` generates from
``design.json`` with only the clock periods changed. No bench file was added
for the 1.2 GHz grade, since the RTL did not change. The equivalence proof
and the scan checks are unchanged.

The whole sign-off run of release 2.0 gives these figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mutants
     - 26 of 30 drawn (86.7%) and 19 of 20 in control logic (95%) at both grades, with the survivors below
   * - coverage
     - 99.8% of lines and 99.7% of branches

Map hold control (revision 3)
-----------------------------

Revision 3 adds HOLD as bit 2 of CTRL and gives ID ``0x56474303``. A work
whose copy of HOLD is set runs the estimate as before but leaves the glare
map, MAP_VALID and the map's grid as they were, so the next frame is
corrected with the held map if it was valid. In release 2.2 the testbench
and model of revision 3 were a patch of the locked revision 2 files in
``eco/hold/``, beside the RTL patch, and ``make eco-source ECO=hold``
applied both to a copy. From release 3.0 on they are the locked testbench
and model in ``tb/`` and ``model/`` (see `Revision 3 in the mainline`_).
The twelve runs of ``design.json`` stay as they are, and the new cases are
part of six of them.

The model holds HOLD in the register bank and in the shadow copy, which a
start-of-frame beat and the start command each take. A held work computes
the pyramid and R0 as before, writes no map word and fills the row cache
from the map as it stands, with the map's known bits. When a start of frame
or a core reset stops a held work, the map's words stay known to the model,
since the work never writes them. The testbench compares MAP_VALID at the
end of every work with the model instead of expecting it set. Every held
case compares the model's map with its words before the work and requires
R0 to differ from them, so that a work that wrote the map would show, and
the map is then read from the block and compared with the model.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Case
     - Checks
   * - every run
     - the identity read
     - ID reads ``0x56474303``
   * - ``size_change``
     - HOLD written at line 60 of a corrected frame
     - The frame's work blends into the map, and the next frame copies HOLD.
   * - ``size_change``
     - A flash frame (a scene near 50,000, 54,000 and 58,000 in R, G and
       B) with HOLD set before its start of frame and cleared after its work
     - The frame is corrected, its pyramid is that of the flash, and the
       map's words and MAP_VALID stay as they were. The next frame is
       corrected with the held map, beat by beat against the model, and
       blends into it.
   * - ``size_change``
     - CTRL at 7, written to 1 at line 30
     - The frame passes unchanged and its work is held.
   * - ``size_change``
     - A scene cut, handled by a map write through the window, followed by a
       held flash frame
     - The frame passes unchanged, and its work leaves MAP_VALID low and the
       map's words as they were. The next frame, with HOLD clear, passes
       unchanged and its work writes the map directly.
   * - ``start_command``
     - START with HOLD set on an invalid map, with HOLD cleared during its
       work, then START with HOLD clear, with HOLD set during its work
     - The first work leaves the map and MAP_VALID low. The second writes
       the map and sets MAP_VALID.
   * - ``start_command``
     - A held flash frame, then HOLD cleared and START
     - The work of the START blends the flash frame's level-0 means into the
       map.
   * - ``start_command``
     - A held flash frame, then START with HOLD still set
     - The map stays as it was before the flash.
   * - ``start_command``
     - A held START stopped by a start of frame 1,530 cycles after the START
       write
     - OVERRUN is set, MAP_VALID falls and the map's words stay. The frame,
       held on the invalid map, leaves MAP_VALID low, and the next frame
       passes unchanged.
   * - ``reset_core``, ``reset_both``
     - The run's reset 1,530 cycles into a held START work
     - MAP_VALID is low and the map's words stay.
   * - ``reset_core``
     - A core reset at line 40 of a held frame, with a CTRL read and an
       ALPHA write offered in the first cycle after it ends
     - CTRL reads 5, later beats pass unchanged, the next frame passes
       unchanged and its held work leaves MAP_VALID low, and the frame after
       it, with HOLD clear, passes and builds the map.
   * - ``reset_axil``
     - An AXI4-Lite reset at line 40 of a held flash frame, with a CTRL read
       and an ALPHA write offered in the first cycle after it ends
     - CTRL reads 0. The frame stays corrected on its copy, and its work
       leaves the map. The next frame, with HOLD clear, is corrected with the
       held map and blends into it.
   * - ``windows``
     - CTRL bits 31:3 among the read-only writes, with CTRL at 7 in the state
       with MAP_VALID, OVERRUN and CUT set, and HOLD written with ``wstrb``
       0001 and 1110
     - Bits 31:3 read zero and HOLD reads back as written.
   * - ``windows``
     - A CTRL write from 3 to 5 swept against the shadow copy (see Requests
       that meet), each frame run to the end of its work on a valid map
     - The old value up to offset -1 and the new one from 0. A HOLD copied at
       another edge than BYPASS would show as a bypassed frame with a held
       map, or a corrected one with a blended map.

A stop 1,530 cycles after the START write falls after the edge at which
the blend would write the map and before the fill ends. On the 2 x 1 grid
the revision 3 RTL writes the map about 1,500 cycles after the START write
and ends the fill about 1,590 cycles after it, as found by simulation. A
shorter work would leave the start-of-frame case without OVERRUN, so that
case fails rather than passes on a work that ended early.

The model's hand-worked checks add a held frame on a map of 100 and 1000
with kernels of zero. The frame is corrected by 8 x 100, its work leaves
the map and MAP_VALID, a START with HOLD clear then steps the map to 93 and
937, and a held START on an invalid map leaves it invalid.

Nine faults were planted in scratch copies of the revision 3 RTL, and each
of the six runs above was run against each of them:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
   * - the map written whatever the copy of HOLD
     - ``size_change``, ``start_command``, ``reset_core``, ``reset_axil``,
       ``reset_both``, ``windows``
   * - MAP_VALID and the grid set at the end of a held work
     - ``size_change``, ``start_command``, ``reset_core``
   * - the map write gated by HOLD in the bank instead of its copy
     - ``size_change``, ``start_command``, ``reset_axil``, ``windows``
   * - MAP_VALID gated by HOLD in the bank instead of its copy
     - ``start_command``
   * - HOLD copied at a start of frame only, not by START
     - ``start_command``, ``reset_core``, ``reset_both``, ``windows``
   * - HOLD copied one cycle after ENABLE and BYPASS
     - ``windows`` (the sweep, at offset -1)
   * - HOLD kept through an AXI4-Lite reset
     - ``reset_axil``
   * - CTRL bit 2 read as zero
     - ``size_change``, ``reset_core``, ``windows``
   * - the copy of HOLD kept through a core reset
     - none

That a core reset clears the copy of HOLD cannot be seen at the ports,
because every work takes a new copy before it uses one. The map's grid
under HOLD cannot be seen either, since a held work that ends on a valid
map always has that map's grid (a start of frame or a START on another
grid marks the map invalid first). A CTRL write cannot meet a START,
because the slave serves one transaction at a time, so the copy that START
takes is not swept. The ``workload``, ``backpressure``, ``frame_cut``,
``edges``, ``blend`` and ``random`` runs never set HOLD, so held frames
meet neither back-pressure nor random traffic, and every held frame is
256 x 128 (a 2 x 1 grid).

The runs of the patched copy of release 2.2 give these results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, the twelve runs in Verilator at 0.909 ns and at 0.833 ns
     - all pass, in 45 s and 44 s together (the new cases add about 3 s)
   * - the twelve runs in the simulator, in four states and from a random
       start
     - all 24 pass
   * - the model's hand-worked checks
     - pass
   * - coverage
     - 99.76% of lines (1,675 of 1,679) and 99.71% of branches (692 of 694)
   * - mutants, at 0.909 ns
     - 26 of 30 drawn (86.7%) and 19 of 20 in control logic (95%), with the
       survivors of Mutants that survive. No mutant was drawn on HOLD, its
       copy or the map's write enable, and two drawn on the map's recorded
       grid were proved equivalent.

No place was found where the revision 3 RTL departs from the function given
above. Coverage and mutants were not run at 0.833 ns.

Revision 3 in the mainline
--------------------------

From release 3.0 on, ``rtl/`` carries revision 3, and ``tb/`` and ``model/``
equal the locked testbench and model of revision 3, so the mainline bench is
the locked bench and no patch is applied to a copy. At commit f156afd, which
made this change, the lock, design and bench checks of both grades passed,
with an estimate of 126,070 cycles, a latency of 7 cycles, no stall cycles
and a close of 3,374 cycles.

Memory clock gates
------------------

The memory clock gates (:doc:`specification`, Memory clocking) add no bench
file and no case. They are covered by the locked bench's twelve runs,
because the wrapper's read path is unchanged. The read-pending flag stays on
the ungated clock, and the read-data register takes the memory's output at
the edge after a read, as before, so every read returns its word in the same
cycle. The bench's memory models make a memory's output unknown after a
clocked edge that does not read. With the gates that is only an edge that
writes, and the wrapper never takes the output after one. The bench, the
four-state reset check and the equivalence job read the model of the gate
cell from ``cells/``. At commit d68c5ad, which added the gates, the lock,
design and bench checks of both grades passed with the figures above
unchanged, and coverage passed at 1.1 GHz.

Logic clock gates
-----------------

The logic clock gates (:doc:`specification`, Logic clock gating) add no
bench file and no case. The read gate of each memory wrapper is enabled by
the register's own load condition, so ``rdata`` holds the same value in
every cycle, and the locked bench's twelve runs cover it as they cover the
memory gates.

The lanes' pipeline gates are checked by the immediate assertions in
``vgc_lane`` (:doc:`microarchitecture`, Logic clock gates). They are part of
the RTL, so they are judged in every run of the bench, at every core edge
with the gate closed from the lane's first reset on, and a failed assertion
fails the run. They were seen to fail on two earlier versions of the
lane's gate:

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs in which the assertions failed
   * - the row and first-tap flags loaded at every edge, as before the gate
     - ``edges``, ``windows``, ``blend`` and ``random``
   * - the gate enabled by ``busy`` alone, without the reset
     - ``reset_core`` and ``reset_both``, the runs that reset the core
       during a work

In the first case the sequencer changes the tap flags while the work is
idle, so the flags behind the closed gate no longer equal their next value.
In the second, a core reset stops the work with taps in the pipeline, and
the gate closes with ``busy`` before the reset has cleared the valid flags.

At commit 189bc75, which added the gates, the lock, design and bench checks
of both grades passed with the figures unchanged: an estimate of 126,070
cycles, a latency of 7 cycles, no stall cycles and a close of 3,374 cycles.
At 1.1 GHz, coverage reached 99.8% of lines and 99.7% of branches, and the
mutants check caught 27 of 30 mutants drawn over all modules and 19 of 20
in control logic. The mutants check reads the RTL without its assertions,
so the lanes' assertions catch no mutant there. The survivors are open
items, and nothing was changed to remove them:

- ``vgc_lane`` of lane 0, ``operand_valid`` loaded with ``read_valid`` stuck
  at 1 (``vgc_lane.sv`` line 55), now caught by the ``start_command`` run,
- ``vgc_rowcache``, ``row_weight[6]`` stuck at 1,
- ``vgc_sram_2048x39`` of the pyramid store, ``read_pending`` stuck at 1,
- ``vgc_rowcache``, the refill condition (control logic).

After the kernel taps of a tile of levels 1 and 2, the sequencer issues no
tap for eight cycles before the upsample taps, and after those of a tile of
level 3 for six cycles before the next tile. In these cycles the lanes'
operand registers still load register-file entries, and their coefficient
registers hold tap 169 of the zone's last kernel word, which lies outside
the 13 x 13 kernel (:doc:`specification`, Convolution and recombination).
A lane whose valid flag is held high adds these products to the
accumulators of the tile's lower row, and the recombination takes them at
the next tile's capture. The bench's kernels had taps 169 to 171 at zero,
so the products added nothing and the mutant survived. The task
``unused_taps`` (``tb/vgc_unused_taps_pkg.sv``) now ends the
``start_command`` run. It sets every bit of taps 169 to 171 at each level
and zone, runs a start command on a preloaded 16 x 4 grid at 2048 x 512,
and compares the recombination sums, the map and the row cache with the
model. With the mutant the run fails on the sums of level 1, the first at
word 715. With the task in place, the mutants check catches 28 of 30
mutants over all modules and 19 of 20 in control logic (see `Coverage and
mutants`_). Level 0 has no cycle without a tap inside its tiles, and the
first extra product after its last tile reaches the accumulator at the
edge at which the recombination takes it, so the mutant shows only through
the unused taps.

Stopped works
-------------

A start-of-frame beat during the work stops it at once (:doc:`specification`,
Map validity), and the lanes' pipeline gates stay open while the abort
clears them (:doc:`specification`, Logic clock gating). The run
``abort_sweep`` stops a work at every edge at which a beat can stop it,
with the design's assertions armed by the bench's first reset. No
assertion may fail, and the work after each stop must store the model's
results. The run is not one of the twelve of ``design.json``, since it
takes far longer than the sign-off's budget. ``make bench-abort_sweep``,
``make sim-abort_sweep`` and ``make sim-random-start-abort_sweep`` run it,
with ``DESIGN_JSON=design_4k.json`` for the 4K derivative.

The run programs 256 x 128 with ENABLE clear and preloads a 2 x 1 level-0
grid. It writes START and places a start-of-frame beat ``d`` edges after
the command's handshake, for every ``d`` from 6, the first edge after the
command's decision, until four beats in a row find the work ended. The
beat copies the clear ENABLE, so it starts no frame, and the block takes
the next START at once. STATUS read 8 cycles after the beat must show
BUSY low, and OVERRUN set where the work still ran. Each stop follows a
whole START work whose pyramid, map and row cache are compared with the
model, so every stopped work starts on a valid map and blends, which is
the longest form of the work. The edges from 64 before the last one that
stopped a work are then swept again on an invalid map, where the work ends
earlier. Frames of 256 x 128 with ENABLE set follow, each run whole, with
their work stopped at each of the first 32 edges after the last beat, which
cover the close of the last block row (30 cycles), and at 78 to 81 and 279
to 283, the estimate's edges 55 to 58 and 256 to 260 of a START work. A
whole START work and a corrected frame end the run.

A beat that copies a clear ENABLE is the cheapest way to end each stopped
work and get back to a startable block. A START taken one edge after the
beat completes with OKAY and starts its work. A core reset of 16 cycles
keeps the kernels and CTRL, but the first START after it to complete with
OKAY is taken 19 edges after the beat. The seconds below are those of
single runs on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Design
     - Works stopped by beats at
     - Core cycles
     - Seconds, Verilator
     - Seconds, simulator
   * - ``vgc``
     - 6 to 1,589 edges after START on a valid map, to 1,577 on an
       invalid one
     - 5,535,321
     - 60
     - 20
   * - ``vgc_4k``
     - as ``vgc``
     - 5,535,321
     - 60
     - 20

The ``start_command`` run keeps a sample of the sweep. It stops START works
at 55 to 58, 256 to 260 and 573 to 581 edges, at one edge of each of nine
further stretches of the sweep (232, 601, 786, 930, 955, 1140, 1285, 1310
and 1486) and at every 128th edge from 6, on an invalid map, and a frame's
work 281 edges after its last beat. A whole START work with its results
checked follows the START stops and the frame. The sample adds 46,640 core
cycles to the run.

Metal-only ECO stage
--------------------

The metal-only ECO stage keeps its refusal tests for the next late change
(:doc:`integration`, Metal-only ECO). From release 3.0 on they take their
edits from ``tests/cases/`` instead of a change in ``eco/``, and run on the
routed base of the build or on that of the build folder named by
``ECO_TEST_BASE``. The edits name only spares of the first cluster, the
cluster's tie nets and a register by its RTL name, and the missing case one
spare of a cluster 0. ``eco_missing_spare.txt`` names ``spare_c00_nand2_1``
beside a spare of the first cluster, and no base has it, since clusters are
numbered from 1. ``eco_valid.txt`` joins the inverted output of the ENABLE
register (``u_axil.config_enable``) to ``spare_c01_inv_1``, and that
inverter's output and the cluster's tie-high net to ``spare_c01_nand2_1``.
``make test-eco-stages`` runs the three tests and fails if any of them
fails, and ``make signoff`` runs it on the base that it has just built,
after the project's own checks.

On the release 2.1 base, at commit 1160b94, the tests gave these results,
and each test failed when the fault of its case was left out:

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - Result
   * - ``make test-eco-missing``
     - ``eco_missing_spare.txt`` on the base
     - the stage stops on ``spare_c00_nand2_1`` as missing
   * - ``make test-eco-taken``
     - ``eco_valid.txt`` on the base, then on its own result
     - the edit is made with 2 spares and 4 nets routed, and stops as taken
       when made again
   * - ``make test-mask-diff``
     - one shape added on Active (11/0) to a copy of the base GDS
     - the mask list fails on 11/0

Compact derivative (release 3.1)
--------------------------------

The compact derivative (:doc:`specification`, Compact derivative) has the
RTL, testbench and model of release 3.0, so it adds no bench file or case,
and the locked bench runs unchanged. What is new is checked on the layouts.
The floorplan check reads each layout's own data, three new checks cover
the memory clock pins, the hand-off LEF's pin order and the mainline's
memory places, and the mainline's rebuilt layout is compared byte for byte
with release 3.0's.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Check
     - Target
     - Rule
   * - floorplan check
     - ``make -f scripts/checks.mk check-floorplan FLOORPLAN=...``
     - The outline, rows and utilization band come from the floorplan that
       ``FLOORPLAN`` names in the flow's settings, the mainline's by its
       1.6 : 1 aspect and frozen outline and the derivative's by its slot.
       The other items are those of the mainline.
   * - memory clock slew
     - ``make -f scripts/design_checks.mk check-memory-clock-slew``
     - ``scripts/check_memory_clock_slew.tcl`` reads the slew at the nine
       memory clock pins of a routed layout with its extraction, at SS, TT
       and FF, one corner a session, in the func, shift and capture modes.
       It fails where a pin's slew exceeds the largest input transition of
       its memory's Liberty (227 ps), or at TT the 60 ps held at the
       register clock pins. It also fails on a missing file, a count of
       memories other than nine, a mode whose constraints do not read, a
       memory clock net without extraction and a pin with no clock or slew.
   * - pin order of the hand-off LEF
     - ``make compare-pin-order``
     - ``scripts/compare_lef_pins.py --order`` holds every pin's name,
       direction and use, each signal pin's edge (from its rectangle against
       the LEF's size) and its place in the order along that edge (west and
       east by y, north and south by x) to a reference LEF. The
       supply pins must be present by use and size, and positions are free.
       It fails on a LEF that does not read or has no pins. The reference
       holds release 1.1's pins. ``scripts/footprint_lef.py`` writes it
       into the build folder from release 1.1's footprint in the flow
       (``flow/footprint_release_1_1.def``), with the footprint's die as its
       size and every pin with its shapes, and stops on a footprint whose
       pin count is not the one it declares, a turned pin or a pin outside
       the die. ``REFERENCE_LEF`` names an earlier release's hand-off LEF
       instead.
   * - mainline memories against the footprint
     - the floorplan stage of the mainline
     - The stage compares the origin and orientation of each of the nine
       memories with the release 1.1 footprint, and stops when one differs
       or fewer than nine are compared.

Sign-off's clock slew check reads the register clock pins only, which is
why the memory clock pins have a check of their own. ``make own-checks``
runs the floorplan check with ``FLOORPLAN`` set to the layout and the memory
clock slew check on the final layout's DEF and extraction. ``make signoff``
builds the three layouts and, for each, runs both of its sign-off
configurations, its own checks and the ECO stage's refusal tests. Every part
runs, and the target fails if any part fails. It starts one make for each
layout, and each of these takes its own layout's source list, not the list
that the starting make exports. ``make test-layout-sources``, the CI step
``layout-sources``, starts each layout's make from a make of every layout,
compares the list that it takes with the one that it takes when started
alone, and looks for the top module of the layout's design description in
it. It catches a layout's make that takes another layout's list, and a list
that lacks the layout's top module. CI runs the derivative through global
placement, with its early sign-off at 1.2 GHz and its floorplan check on the
placed DEF, and runs the floorplan cases.

Each new check was seen to fail on a case:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Test
     - Case
     - Result
   * - ``make test-layout-sources``
     - the Makefile with the source list assigned by ``?=``, which the
       starting make's exported list overrides; and
       ``RTL_FILES=rtl/vgc_pkg.sv`` given on the command line
     - fails on the first, where the 4K derivative's make started from the
       mainline's takes the mainline's 26 sources, not its own 27; fails on
       the second, whose list holds no ``vgc_top``
   * - ``make -f scripts/checks.mk test-check-floorplan``
     - ``tests/cases/floorplan_compact_memories.def``, the derivative's
       outline, rows and memories, to which the make file adds 20,000
       ``CKINVDCx20`` inverters in the logs folder, checked as
       ``vgc_compact``. The run also checks the two cases of the mainline,
       a mirrored strip and a pin on the wrong side.
     - fails on utilization, 65.65% against the band of 56 to 64%, while
       the outline holds
   * - ``make -f scripts/design_checks.mk test-check-memory-clock-slew``,
       part of ``test-design-checks``
     - ``tests/cases/memory_slew_far_driver.def``, whose row cache is
       clocked from a buffer 150 um away and the other eight memories from
       buffers beside their pins, at SS and TT, and the same case with a
       named extraction that is missing
     - the row cache rejected in each of the three modes, at 367.4 ps at SS
       and 344.9 ps at TT, with the other eight pins passing, and the
       missing extraction rejected
   * - ``make test-compare-pin-order``
     - two copies of the reference LEF written from release 1.1's
       footprint, one with ``s_axis_tdata[0]`` and
       ``s_axis_tdata[1]`` swapped and one with ``m_axis_tdata[0]`` moved to
       the south edge, and the reference against itself
     - both copies fail, on 2 and 1 differences, and the reference passes
       with its 356 pins

The cases' reports give these lines:

.. code-block:: text

   PASS outline: die 247.968 x 173.070 um at 1.4328 to 1, vgc_compact wants 247.968 x 173.070 um within the slot of 248.000 x 173.070 um
   FAIL utilization: 65.65 % (cells 11080.8 um2, memories 16501.2 um2), vgc_compact's band 56 to 64 %
   fault: row_memory/clk in the func mode: 367.4 ps, over 227.0 ps
   FAIL memory_slew_SS: 3 fault(s)
   fault: row_memory/clk in the func mode: 344.9 ps, over 60.0 ps
   FAIL memory_slew_TT: 3 fault(s)
   west edge place 32 holds s_axis_tdata[1], was s_axis_tdata[0]
   west edge place 36 holds s_axis_tdata[0], was s_axis_tdata[1]
   m_axis_tdata[0] is on the south edge, was on the east

On the layouts the checks gave these results:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 3.0 layout
     - Compact derivative
   * - floorplan check
     - 13 of 13 items hold
     - 13 of 13 items hold, utilization 61.18%
   * - largest memory clock pin slew, SS, TT and FF, in every mode
     - 57.6, 39.7 and 30.4 ps, at the glare map's pin
     - 57.8, 39.9 and 30.7 ps
   * - pin order against release 1.1's hand-off LEF
     - pass, 356 pins
     - pass, 356 pins (west 100, east 100, north 120, south 34, 2 supply)

The pin order check now takes release 1.1's pins from its footprint. On the
final layouts of release 3.2 it passed the hand-off LEF of each of the three
layouts with 356 pins, the signal pins on the same edges in the same order
(west 100, east 100, north 120, south 34) and 2 supply pins, in sizes of
276.912 x 173.07, 247.968 x 173.07 and 239.76 x 149.85 um. ``make
compare-pins`` found the mainline's size and all 356 pins equal to the
footprint's.

Release 3.2 adds the item ``pins_clear`` to the floorplan check (see `Own
checks on the 4K derivative`_). On the final layouts of release 3.1 the
check now holds 14 of 14 items on each, with every earlier line unchanged.

The mainline was rebuilt in a build folder of its own with the flow of
commit d1e628b, which holds both floorplans as data in the flow's settings.
Its final DEF, netlist, SPEF and GDS were compared byte for byte with those
of release 3.0 and are equal (the final DEF's SHA-256 begins ``43d24d08``
and ends ``e959``). The floorplan stage's comparison of the memories passed
in that build. It was seen to stop once, in a run of the floorplan stage of
commit d0b294b outside the build, on a copy of the footprint in which the
level-0 store stood one site east:

.. code-block:: text

   Error: floorplan.tcl, 239 memories differ from flow/footprint_release_1_1.def (9 compared): u_level0_memory.u_macro at 38448 1104 FN, footprint 38502 1104 FN

Figures
-------

.. list-table::
   :header-rows: 1

   * - Line
     - Run
     - Measured
   * - ``FIGURE estimate_cycles N``
     - ``workload``
     - core cycles from the edge at which the START write's address and data
       have both been accepted to the edge at which the first STATUS read
       that shows BUSY low returns. STATUS is read back to back, so the
       figure is late by at most one read.
   * - ``FIGURE latency_cycles N``
     - every run that streams
     - the largest b - a over the beats for which ``m_axis_tready`` was high
       from a - 8 to b
   * - ``FIGURE stall_cycles N``
     - ``workload``
     - edges with ``s_axis_tvalid`` high and ``s_axis_tready`` low while
       ``m_axis_tready`` has been high since the end of the last reset
   * - ``FIGURE close_cycles N``
     - ``edges``
     - core cycles from the edge that accepts the last beat of a
       7680 x 130 frame to the start of the estimate, printed only when the
       two probes confirm the formula's value to the cycle

The sign-off names these ``bench_estimate_cycles``, ``bench_latency_cycles``,
``bench_stall_cycles`` and ``bench_close_cycles``. The START command skips
the close of the last block row, so the estimate figure leaves out that
step, and the work after an 8K frame is the sum of the two
(:doc:`specification`, Blanking budget).

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make sim``, ``make sim-RUN``
     - every run, or one, in the simulator in four states
   * - ``make sim-random-start``, ``make sim-random-start-RUN``
     - the same with every register and memory of ``vgc_top`` drawn at random
       before the first reset
   * - ``make bench``, ``make bench-RUN``
     - every run, or one, in Verilator as the sign-off builds the bench
   * - ``make model-check``
     - the model's hand-worked checks
   * - ``make test-assertion-cases``
     - the cases of the assertions armed by a full reset (Random start)
   * - ``make bench-abort_sweep``, ``make sim-abort_sweep``,
       ``make sim-random-start-abort_sweep``
     - the sweep of stopped works (Stopped works), which ``make bench``,
       ``make sim`` and ``make sim-random-start`` leave out

RUN is the value of ``+test``. The runs and their plusargs are those of
``design.json``, with ``abort_sweep`` beside them, and logs go to
``build/tb``. With
``DESIGN_JSON=build/vgc/design_1200.json`` (after ``make grade-design``)
and a ``SIM_BUILD`` of its own, the same targets run at the period of the
1.2 GHz grade. With ``DESIGN_JSON=design_4k.json`` and a ``SIM_BUILD`` of
its own, such as ``make sim DESIGN_JSON=design_4k.json
SIM_BUILD=build/tb_4k``, they run the 4K derivative's bench, and with
``DESIGN_JSON=build/vgc_4k/design_1200.json`` (after ``make grade-design
LAYOUT=vgc_4k``) at the period of its 1.2 GHz grade.

Run time
--------

The sign-off asks that the twelve runs take under 40 s together, since its
gate-level runs and its mutants check repeat them many times. Most of the
time is the block's own evaluation. Each cycle takes about 13 passes over
the simulator's trigger list, in which the hundred or so gated clocks of the
block are checked for an edge, and most cycles are frames streamed at one
beat a cycle. The reference model takes about 1% of the time.

The bench has one process for each clock, which runs the monitors, drives
the readies and keeps the watchdog, since Verilator wakes every class
process that waits on a port at each of those passes. For the same reason
the classes write the ports' next values with blocking assignments, as a
nonblocking write from a class starts a process of its own.

The times below are those of the sign-off's build of each bench, each run
alone on one core of a machine loaded with other work, the shortest of
three. On the same machine the sign-off's bench check, which runs four at a
time, gave 34 s for the mainline and 42 s for the 4K derivative. The 4K
derivative's ``banks`` run spends 1.10 million of its 1.63 million core
cycles on the 2050 x 1025 frame of `Bank boundary`_, which takes its twelve
runs past the 40 s.

The rows of ``reset_core``, ``start_command`` and ``windows`` give the core
cycles of the accesses around a core reset's release, the stopped works and
the whole frames of the START sweep. Their seconds are estimated from the
earlier figures of those runs in proportion to the core cycles, because
later measurements on a more heavily loaded machine varied by up to a fifth
between repeats of one run. The sweep of stopped works, ``abort_sweep``,
is not among the twelve (see `Stopped works`_).

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles, ``vgc``
     - Seconds, ``vgc``
     - Core cycles, ``vgc_4k``
     - Seconds, ``vgc_4k``
   * - ``workload``
     - 623,821
     - 4.6
     - 367,741
     - 2.5
   * - ``backpressure``
     - 243,761
     - 1.7
     - 243,761
     - 1.7
   * - ``reset_core``
     - 202,903
     - 1.4
     - 202,903
     - 1.4
   * - ``reset_axil``
     - 194,315
     - 1.4
     - 194,315
     - 1.3
   * - ``reset_both``
     - 133,125
     - 1.0
     - 133,125
     - 0.9
   * - ``size_change``
     - 427,713
     - 3.1
     - 427,713
     - 2.9
   * - ``start_command``
     - 235,945
     - 1.7
     - 235,945
     - 1.6
   * - ``frame_cut``
     - 372,051
     - 2.9
     - 372,051
     - 2.7
   * - ``edges``
     - 1,056,319
     - 7.6
     - 768,043
     - 5.5
   * - ``windows``
     - 963,799
     - 6.7
     - 1,002,743
     - 7.0
   * - ``blend``
     - 159,925
     - 1.1
     -
     -
   * - ``banks``
     -
     -
     - 1,630,157
     - 12.2
   * - ``random``
     - 412,485
     - 2.7
     - 412,485
     - 3.1
   * - all twelve
     - 5,026,162
     - 36.0
     - 5,990,982
     - 42.8

Not covered
-----------

- The shift mode, apart from the test-mode reset above. ``scan_en`` stays
  low in every run, so the test enable of the clock gates, the memories'
  gates included, is not simulated. The scan chains are checked by the
  project's scan check.
- Requests that meet, other than the pairs of Requests that meet: the
  sweeps use one access kind per pair and register, and the reset runs cut
  window writes that write a word's own value, so that either outcome
  leaves it as the model has it. A register write against the shadow copy
  at a start command is not swept.
- STATUS while a frame starts or ends. STATUS is compared only at quiet
  moments, when no beat has been accepted for a few cycles.
- Streaming at 8K. The workload's estimate uses the 8K grid from a
  preloaded level-0 store, and the close of a 60-column edge row is
  timed on a 7680 x 130 frame, but no frame of 4320 lines is streamed, so
  block rows 1 to 33 are never closed by a frame.
- The length of the work with a valid map, except on the 2 x 1 grid of
  `Stopped works`_. The estimate and the close are timed with the map
  invalid.
- Stops on a larger grid. The stopped works run on the 2 x 1 grid of a
  256 x 128 frame, where most taps read zero from outside the grid. A
  change of a lane's inputs behind its closed gate shows in the lane's
  assertions only where it changes a product, so only at the edges at which
  an operand holds a value of the grid.
- In Verilator every register starts at zero, since the sign-off builds the
  bench without a random start. The random start runs in the simulator only.

Mutants that survive
--------------------

The sign-off's mutants check draws 30 mutants over all modules and 20 more
in control logic. These survivors change nothing that any input sequence
can show at the ports, as read from the RTL and the specification. None of
them has been proved equivalent. The check sets some survivors aside by its
own rules when its analysis finishes in time and draws others in their
place, so a run names only some of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``vgc_rowcache``, ``row_weight != 0`` true at a zero weight
     - The lower row is read where its weight is zero, which changes no
       value. Its refill of map row ``j + 1`` comes one line early, into the
       slot of row ``j - 1``, which no later line of the frame reads. The
       last line of a frame is never such a line, and the fill at the end
       of every work rewrites both slots before the next corrected frame.
   * - ``vgc_rowcache``, map read enable while producing
     - The extra map reads return words that no refill writes, since the
       row cache write follows its own refill pipeline.
   * - ``vgc_sram_2048x39`` (glare map), output register loaded every cycle
     - Every user of the map takes ``rdata`` in the cycle after it is
       loaded by its read, so the value held between reads is never used.
   * - ``vgc_sram_256x128``, output register loaded after a write
     - Kernel words are written only through the window while the work is
       not running, and every window access and every work reads the word
       again before it uses ``rdata``.
   * - ``vgc_sequencer``, ``busy`` stuck at 0
     - ``busy`` only guards the estimator's copy of the configuration at
       ``start``, and the control starts the estimator only while it is
       idle, since a start of frame stops the work before its frame can end.

4K derivative (release 3.2)
---------------------------

The 4K derivative (:doc:`specification`, 4K derivative) is the RTL of
revision 3 with its own package, store wrapper and top, ``vgc_4k_top``. It is
verified at the ports of that top by the mainline's testbench and model,
which take the sizes that differ from a layout record, and by twelve runs
that follow the mainline's. The mainline's bench keeps every check that it
made, and its runs print the same figures as before.

Sizes of the layouts
~~~~~~~~~~~~~~~~~~~~

The model holds the sizes that differ between the designs in a record of
type ``layout_t`` in ``model/vgc_model_pkg.sv``. The record gives the
largest grid and frame, the words of each store, the strides of the four
levels, the bases of levels 2 and 3 and of the recombination sums, and the
ID. The package
variable ``layout`` holds the record under test and starts as
``LAYOUT_8K``, the mainline's, so the mainline's bench is unchanged by it.
The model's arrays keep the 8K store's 2,048 words, and every address,
range and bound is computed from ``layout``. A bench of the sign-off may
not override parameters, so the derivative's bench has a top of its own,
``vgc_4k_tb``, which sets ``layout`` to ``LAYOUT_4K`` before it builds the
bench.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/vgc_4k/vgc_model_4k_pkg.sv``
     - ``LAYOUT_4K``: 3840 x 2160, the 30 x 17 grid, 512 store words,
       strides of 30, 15, 8 and 4, bases 135, 175 and 187, ID
       ``0x56474B03``
   * - ``tb/vgc_4k_tb.sv``
     - top ``vgc_4k_tb``: both clocks, ``vgc_4k_top`` as ``dut``, the
       layout set before the run chosen by ``+test`` starts
   * - ``tb/vgc_4k_tests_pkg.sv``
     - the class ``vgc_4k_tests``, which extends the mainline's runs with
       the window bounds and the bank boundary
   * - ``tb/models/fakeram_256x64.v``
     - model of the banks' memory
   * - ``design_4k.json``
     - the derivative's sources, the bench's files and its twelve runs

The kit's model of the ``fakeram_256x64`` merges a write into the old word
by OR. The bench's model writes the word, and its read data is unknown
after a clocked edge that does not read, as in the other memory models of
``tb/models/``. The derivative's sign-off configurations read the same
model. With the kit's model the ``banks`` and ``windows`` runs fail, each
stopped at 20 errors.

Runs of the 4K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off accepts at most twelve runs, so ``banks`` takes the place of
``blend`` and begins with the blend test. The other runs are the
mainline's, with every size taken from the layout record.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it does and checks
   * - ``+test=workload``
     - The mainline's run at 3840 x 2160: the full 30 x 17 level-0 store
       preloaded, START, every level, sum, map and row cache word checked,
       then three 512 x 256 frames. ``FIGURE estimate_cycles 35830``,
       latency 7 cycles, no stall cycles.
   * - ``+test=backpressure +seed=1``
     - The mainline's run, with its random window accesses drawn from the
       512 words of each store.
   * - ``+test=reset_core +seed=2``, ``+test=reset_axil +seed=3``,
       ``+test=reset_both +seed=4``
     - The mainline's runs.
   * - ``+test=size_change``
     - The mainline's run.
   * - ``+test=start_command``
     - The mainline's run, with the stopped works (see `Stopped works`_),
       ending with the unused taps on a 16 x 4 grid at 2048 x 512 (see
       `Logic clock gates`_).
   * - ``+test=frame_cut``
     - The mainline's run.
   * - ``+test=edges``
     - The mainline's run, with the close of the last block row timed on a
       3840 x 130 frame of 30 edge blocks in place of 7680 x 130
       (``FIGURE close_cycles 1694``).
   * - ``+test=windows``
     - The mainline's run, with the FRAME_SIZE range at 3840 and 2160 and
       the store's last word at 511 in the requests that meet, then the
       window and register bounds below.
   * - ``+test=banks``
     - The mainline's ``blend`` run, then the bank boundary below.
   * - ``+test=random +seed=5``
     - The mainline's run.

Every run's identity read compares ID with ``0x56474B03``. All twelve
runs pass in Verilator at 0.909 ns and at 0.833 ns, and in the simulator in
four states. Their run times are given in `Run time`_.

Bank boundary
~~~~~~~~~~~~~

Words 255 and 256 of each store lie in different banks. On the full 30 x 17
grid, level 0 and the glare map hold row 8, columns 15 and 16, in these
words, and the pyramid store holds there the recombination sums of level 1
at row 4, columns 8 and 9. The ``banks`` run checks that the grid meets the
boundary there before it starts, and then crosses it in these accesses:

- After an AXI4-Lite reset, whose register values give the full 3840 x 2160
  grid, the level-0 store is preloaded by window writes in word order and
  read back in the same order. Reads then alternate between words 255 and
  256, in both halves of the word, with a write to each bank between them,
  and the store's first and last words are read.
- A START on an invalid map runs the estimate on the full grid, which reads
  level 0 and writes the pyramid store and the map across the boundary.
  While it runs, window reads and writes of words 255 and 256 of each store
  are refused with SLVERR, and words past the store answer DECERR. The
  pyramid store, the map and the row cache are checked after it.
- A second START, on another scene, blends into the valid map, so that each
  map word, words 255 and 256 included, is read before it is written. The
  run requires words 255 and 256 of the map and of the pyramid store to
  change, checks every result, and reads across the boundary of the pyramid
  store and the map as for level 0.
- A 256 x 1160 frame (a 2 x 10 grid) on a map of its grid writes level-0
  rows 0 to 8 into bank 0 and row 9 into bank 1, and its correction fills
  the row cache from map rows in both banks.
- A 2050 x 1025 frame, the smallest with a 17 x 9 grid, is corrected with a
  map of its grid built from the level-0 store as it stands. Its correction
  fills the row cache from map row 8 across the boundary, reading words 255
  and 256 in consecutive cycles, and its close writes level-0 words 255 and
  256 one after the other. Every beat is compared with the model, and the
  grid's level-0 words, the pyramid store, the map and the row cache are
  checked after the frame's work. The run checks first that the frame's
  last row meets the boundary.

Window and register bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the mainline's ``windows`` run, the derivative's run reads ID and
checks these bounds:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Subject
     - Checks
   * - FRAME_SIZE
     - 3840 x 2160 is taken and read back. Widths of 3842 and heights of
       2161, alone and together, in whole and part-word writes, complete
       with SLVERR and leave the register unchanged. A width of 3841 is
       taken as 3840, and 3838 x 2159 is taken. The mainline's 7680 x 4320,
       and each of its two sizes with the derivative's other, are refused.
   * - reset value
     - After an AXI4-Lite reset the register bank reads its reset values,
       FRAME_SIZE 3840 x 2160 among them.
   * - store words
     - In each store, words 0, 1, 255, 256 and 511 are written and answer
       as memory.
   * - words past the store
     - In each store, words 512, 513, 767, 768, 1023, 1024 and 2047 are
       written with all ones in both halves and read. They answer DECERR,
       read zero and change none of the words that they would alias in a
       decode of fewer address bits, which are read back afterwards. The
       last byte of the mainline's window (``0x3FFC``) answers DECERR.
   * - during a core reset
     - Words past each store answer DECERR, and word 256 SLVERR, as any
       access that needs the core.
   * - during a frame
     - In each store, words 255 and 256 are refused with SLVERR and words
       past the store answer DECERR, and the frame's work is checked.

Faults seen to fail
~~~~~~~~~~~~~~~~~~~

The derivative's bench was seen to fail on six bad inputs, each in a
scratch copy:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the kit's model of the ``fakeram_256x64``, which merges a write by OR
     - ``banks`` and ``windows`` fail, each with 20 errors
   * - a 4K layout record with 2,048 store words
     - ``windows`` fails where the block answers DECERR above word 511
   * - the mainline's ID in the 4K layout record
     - the bench fails
   * - an RTL copy whose derivative package allows a grid of 18 rows
       (``MAX_GRID_HEIGHT`` 18)
     - ``banks`` fails on the pyramid store's words
   * - an RTL copy whose row cache takes the map's bank from the row's base
       address and not from the word read
     - ``banks`` fails on a corrected beat of line 961 of the 2050 x 1025
       frame, the first line that weights map row 8; release 3.2's run
       passes it
   * - an RTL copy whose front end takes the level-0 bank from the row's
       base address
     - ``banks`` fails on the read of level-0 word 0, which holds word
       256's mean; release 3.2's run passes it

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The release runs of all six sign-off configurations on this release's RTL
and bench give these figures, each design's the same at both grades, and
the compact derivative's those of the mainline.

.. list-table::
   :header-rows: 1

   * - Check
     - Mainline (``signoff/vgc.toml``)
     - 4K derivative (``signoff/vgc_4k.toml``)
   * - line coverage
     - 99.8% (1,752 of 1,756)
     - 99.8% (1,753 of 1,757)
   * - branch coverage
     - 99.7% (722 of 724)
     - 99.7% (724 of 726)
   * - mutants over all modules
     - 28 of 30
     - 30 of 30
   * - mutants in control logic
     - 19 of 20
     - 19 of 20

Both pass the sign-off's bars of 26 of 30 and 14 of 20. The mainline's
survivors are ``row_weight`` in ``vgc_rowcache``
(``vgc_rowcache.sv`` line 92), ``read_pending`` in the pyramid store's
``vgc_sram_2048x39`` (``vgc_sram_2048x39.sv`` line 35) and the row cache's
refill condition (``vgc_rowcache.sv`` line 271, control logic). They are
open items, as in release 3.0. The derivative's survivor changes no
outcome that the specification gives, and nothing was changed to remove
it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no specified outcome changes
   * - ``vgc_control``, ``correct_frame`` stuck at 1 in ``rowcache_run``
       (``vgc_control.sv`` line 76)
     - The row cache also refills during a frame that is not corrected.
       This shows only in the row cache's contents after such a frame is
       cut, which the specification leaves open (slots refilled during a
       frame) and the model marks unknown.

It lies in a module that the mainline shares.

Not covered in the 4K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Level-0 words 255 and 256 written by a full block row in mid-frame. The
  2050 x 1025 frame writes them at the close of its last block row, one
  line high, and a mid-frame write needs at least 1153 lines, about 130,000
  more beats.
- Streaming at 4K. No frame of 2160 lines is streamed. The full grid's
  estimate and blend run from a preloaded level-0 store, and the close of a
  30-column edge row is timed on a 3840 x 130 frame.
- The items of `Not covered`_ for the mainline hold for the derivative as
  well.
- The assertion reports from a random start (see `Random start`_).

Own checks on the 4K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own checks take the layout's top, instance prefix and memory
count from the flow's settings of the floorplan that ``FLOORPLAN`` names,
so each runs on the derivative as it runs on the mainline. The benches of
the reset-X and scan shift checks hold no instance of the block. The make
file binds the top under check into them as ``dut`` by a one-line file that
it writes in the build folder.

The floorplan check judges the derivative's memory band with three items
in place of the mainline's two on the strips, and gains one item on every
layout:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Rule
   * - ``band_orientation``
     - Every memory stands in R0 or MY.
   * - ``band_span``
     - Each memory of the band stands on the south core edge, less than a
       row above it, or on a memory of its own column, less than a halo
       (2 um) above it.
   * - ``edge_memories``
     - The column accumulators stand within a site of the west core edge
       and the row cache within a site of the east, each with its pins
       toward the core, above the top of the band and inside the core.
   * - ``pins_clear``, on every layout
     - No signal pin stands along an edge within the span and 2 um halo of
       a memory that stands within 10 um of that edge.

Its other items are those of the mainline, with the outline, rows, memory
count and utilization band of the derivative's floorplan data. Each new
item was seen to fail on a case, and ``make -f scripts/checks.mk
test-check-floorplan`` passes only when each case fails on its own item and
passes the item named beside it:

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Case
     - Fault
     - Result
   * - ``tests/cases/floorplan_4k_pin_front.def``
     - ``s_axis_tvalid`` on the west edge in front of the column
       accumulators
     - fails on ``pins_clear``, ``pin_sides`` holds
   * - ``tests/cases/floorplan_4k_floating_bank.def``
     - the upper level-0 bank 2.7 um above the lower one
     - fails on ``band_span``, ``band_orientation`` holds
   * - ``tests/cases/floorplan_4k_row_cache_inboard.def``
     - the row cache 7 um west of the east core edge
     - fails on ``edge_memories``, ``band_span`` holds
   * - ``tests/cases/floorplan_4k_turned_bank.def``
     - the upper bank of the glare map in R180
     - fails on ``band_orientation``, ``band_span`` holds

The insertion check also fails where a memory of the layout is not
reached. Its case is the slow-tree case of the mainline with one memory
asked for. The cases' reports give these lines:

.. code-block:: text

   FAIL pins_clear: 1 of 5 signal pins in front of a memory: s_axis_tvalid at 99.996 um before u_core.u_column_memory.u_macro
   FAIL band_span: u_core.u_level0_memory.u_bank1 spans 45.804 to 87.804 um, on neither the core edge nor a memory
   FAIL edge_memories: row cache 7.040 um from the east core edge
   FAIL band_orientation: 12 memories, u_core.u_map_memory.u_bank1 R180
   fault: 0 memory clock pins reached, 0 memories in the layout, not 1

``make own-checks LAYOUT=vgc_4k`` passed on the final layout in
``build/vgc_4k``:

.. code-block:: text

   PASS slvt_share: 7.40 % of 57230 cells are SLVT, limit 35 %
   PASS scan_chains: 16 chains traced through 11727 scan flops
   PASS scan_shift: 16 chains of 11727 flops, flush and 1506 pseudo-random bits a chain arrive intact after each chain's length
   PASS reset_x: every control output known for 400 cycles after release
   PASS insertion_SS: every clock arrival at most 350 ps, the latest 246.7 ps
   PASS insertion_FF: every clock arrival at most 350 ps, the latest 153.6 ps
   PASS insertion_TT: every clock arrival at most 350 ps, the latest 186.5 ps
   PASS memory_slew_SS: twelve memory clock pins in 3 modes, the largest slew 56.6 ps
   PASS memory_slew_TT: twelve memory clock pins in 3 modes, the largest slew 38.9 ps
   PASS memory_slew_FF: twelve memory clock pins in 3 modes, the largest slew 29.7 ps
   PASS utilization: 55.46 % (cells 8909.3 um2, memories 10553.7 um2), vgc_4k's band 50 to 58 %
   PASS band_orientation: 12 memories, all R0 or MY
   PASS band_span: 10 memories in 7 columns on the south core edge, 3 of them within 0.53 um of the one below, up to 85.632 um
   PASS edge_memories: column accumulators against the west core edge, row cache against the east core edge, pins toward the core, above the band
   PASS pins_clear: no signal pin before the span and 2.0 um halo of the 9 memories within 10.0 um of a core edge
   floorplan check of vgc_4k: 15 of 15 items hold, 0 open, 0 failed
   PASS regfile_SS: 2076 named cells, 752.91 um2, worst read and bypass slack 115.4 ps
   PASS regfile_FF: 2076 named cells, 752.91 um2, worst read and bypass slack 51.5 ps

The reset-X check passed on the RTL and on the final netlist, and the
scan chains hold 434 to 753 flops each. The memory clock slew figures are
estimates, because the memories have typical-corner views only. On the
final layouts of release 3.1 the floorplan check holds 14 of 14 items, the
13 of release 3.1 with their lines unchanged and ``pins_clear``.

The mainline and compact layouts, rebuilt with this release's RTL and flow,
have final DEFs, netlists, SPEF and GDS byte for byte equal to those of
release 3.1, built from commit a567f69 in a checkout of its own.

Continuous integration of the 4K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CI adds these steps for the derivative, beside the mainline's and the
compact derivative's:

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
   * - ``signoff-bench-4k``
     - ``signoff/vgc_4k.toml`` with its lock, design, bench, coverage and
       mutants groups, at 1.1 GHz
   * - ``grade-design-4k``, ``signoff-lock-4k-1200``
     - the 1.2 GHz design description, and the lock check of
       ``signoff/vgc_4k_1200.toml``
   * - ``flow-4k``
     - the flow of ``LAYOUT=vgc_4k`` through global placement
   * - ``equivalence-4k``
     - the equivalence of the placed netlist with the derivative's RTL,
       with ``design_4k.json``. In this release's run it was proved
       EQUIVALENT, with the twelve memories compared at their pins.
   * - ``signoff-early-4k``
     - the early sign-off of the placed layout at 1.2 GHz
   * - ``floorplan-4k``
     - the floorplan check on the placed DEF

The step ``floorplan-cases`` runs the four cases above with those of the
mainline and the compact derivative.
