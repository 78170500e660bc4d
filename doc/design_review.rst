Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: areas and pins against the floorplan, budgets across clocks and
corners, and the design's own hazards. The table is the result of the plan's
reviews. Each row gives a case that failed, its severity, the fix now in the
specification or the plan, and the testbench run or check that covers it. A
serious fault breaks the function, a transfer, the latency bound or the
layout, and a minor one gives a small error or a wrong figure.
Runs of the testbench are named by their test argument. Four rows of the
first table, from Locked testbench at 1.2 GHz on, come from the review of
the plan of the 1.2 GHz grade, the five after them from the review of the
plan of the spare cells and the map hold ECO (releases 2.1 and 2.2), the
two after them from the review of the power recovery plan (release 3.0),
the four after them from the review of the compact derivative plan (release
3.1), and the last three from the review of the 4K derivative plan (release
3.2). The review of the power recovery plan also worked the memory clock
gating through a read before idle cycles, back-to-back reads, a write and
then a read of one address, a window's read-merge-write, the first access
after reset and scan shift, and found it correct in each cycle. The review
of the compact derivative plan found these sound: the north edge's 120 pins
(about 11.5 um at a pitch of 0.096 um), the frozen pin order with new
positions, the clock tree's reach (about 293 um of wire to the farthest
register, against about 300 um in release 3.0), the static drop (about
0.83% against 3%) and a stack of two kernel memories (2.88 um to spare in
the core's height). The review of the 4K derivative plan found the grid and
store arithmetic sound (levels of 30 x 17, 15 x 9, 8 x 5 and 4 x 3 with 697
values, the bases 135 and 175, the sums 187 above and the last word 373,
and 17 block rows for 2160 lines). It also found these sound: the bank
boundary (level-0 and map row 8 at columns 15 and 16, the level-1 sums at
words 255 and 256) with one access a cycle, back-to-back reads of two banks
under their own clock gates, the window bounds, the memory area
(10,553.7 um\ :sup:`2`), the outline arithmetic (a core of 238.5 x
148.2 um at 51.8% and a die of about 36,200 um\ :sup:`2` at 1.600 : 1), the
assumed 3.0 mW for each 256x64 (6 mW a store, against 5 mW for a 2048x39),
the 34 scan pins within the south edge's free length, and the estimate of
about 35,000 to 39,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Zones within a tile
     - At 8K on level 0, the tile of output rows 16 and 17 and columns 28 to
       31 spans squared radii from 6,400 to 43,264 px\ :sup:`2`. With a
       threshold of 16,384 px\ :sup:`2`, its two middle lanes lie in zone 0
       and its outer lanes in zone 1, yet one coefficient went to all four
       lanes. Some level-0 tiles are split in this way at any threshold in
       use.
     - serious
     - Each lane and row takes the coefficient of its own output's zone. For
       every four taps the kernel memory is read once for each zone in the
       tile, at most five reads in eight cycles, into a coefficient buffer
       beside the lanes. A tile still takes 346 cycles.
     - ``test=workload``, whose thresholds split tiles, with every output
       checked against the model and the estimate cycles measured
   * - Map from another grid
     - An 8K estimate builds a 60 x 34 map, and a 4K frame (30 x 17 grid)
       follows. The 4K frame is corrected with the 8K map read through its own
       geometry, and later blends mix the two. The error decays only by a
       factor of (1 - ALPHA/256) a frame.
     - serious
     - The map records the grid that built it. A start of frame with another
       grid marks it invalid, that frame passes unchanged, and the next
       estimate writes the map directly.
     - ``test=size_change``
   * - Start command on stale configuration
     - Software programs 8K after reset, preloads the level-0 store and
       writes START. The shadow copies still hold what they took at reset,
       and closing the last block row would write unset accumulator sums over
       block row 33, which the pyramid spreads over the whole map. Written at
       line 1,000 of an 8K frame, the command would also collide with the
       front end's level-0 writes and with the row cache.
     - serious
     - START is accepted only while no frame is in progress and no estimate
       runs, and completes with SLVERR otherwise. It takes the shadow copies
       itself and starts at the pyramid, on the level-0 store as it stands.
     - ``test=start_command`` (START during a frame and during the work),
       ``test=workload`` (an estimate from START on the programmed grid,
       checked against the model)
   * - Registered ready inputs
     - With ``m_axis_tready`` registered before use, a beat held while it is
       low is taken at the edge after it rises and again at the next edge.
       When it falls, the output register moves past a beat that was never
       taken. ``s_axil_bready`` and ``s_axil_rready`` behave alike.
     - serious
     - These three inputs drive the enables of their output registers
       directly, which leaves them 522 ps (stream) and 791 ps (AXI4-Lite)
       inside the block at 1.1 GHz, and 446 ps and 639 ps at 1.2 GHz. Every
       other port stays registered at its edge.
     - ``test=backpressure`` and ``test=random`` (random readies, every beat
       and response checked exactly once), the sign-off timing check
   * - Reset asserted during a handshake
     - ``axil_rst_n`` falls between two edges while ``s_axil_arvalid`` and
       ``s_axil_arready`` are high. ``s_axil_arready``, reset synchronously,
       is still high at the next edge, so the read is accepted while the
       slave clears its state, and no response follows. ``s_axis_tready``
       behaves alike under a core reset.
     - serious
     - The first fix, ready outputs cleared asynchronously and kept off the
       scan chains, was superseded by the fix for reset assertion between
       edges below. The rule that ``axil_rst_n`` is asserted only with no
       transaction outstanding, or with the interconnect port's reset,
       stands in :doc:`integration`.
     - ``test=reset_core``, ``test=reset_axil``, ``test=reset_both``
   * - Outline lower than the strips
     - 6,500 um\ :sup:`2` of cells and 16,501 um\ :sup:`2` of macros at 52%
       and 1.6 : 1 give a core of 266.0 x 166.3 um, lower than the 166.6 um
       long memories. The bands with their halos also came to 273 um, wider
       than the core.
     - serious
     - The long memories stand north to south (R0 or MY) over a core of at
       least 618 rows, rounded up where needed, with the utilization kept at
       51.5% or more. A first synthesis with too little cell area for that
       sends the floorplan back for redesign. The band widths add up to the
       core width, and each pin-side channel comes out of the band that it
       faces (see :doc:`floorplan`).
     - the floorplan run at the first synthesis, the floorplan check in CI
       (utilization, core height, orientation, pin sides)
   * - Latency figure after back-pressure
     - ``m_axis_tready`` low for three cycles in mid-line leaves a backlog
       that lasts until the next gap in the input, so later beats that met no
       back-pressure leave three cycles late, and the latency figure fails.
     - minor
     - The first fix counted only beats accepted while the skid FIFO was
       empty. It was superseded by the fix for lasting latency after one
       cycle of back-pressure below.
     - ``test=backpressure``
   * - Upsample at the grid edges
     - A uniform coarse level gives 12/16 of its value along the borders and
       9/16 at the corners, because the outer upsample taps read outside the
       grid.
     - minor
     - The coarse addresses of the upsample taps are clamped to the coarser
       grid. Zeros outside the grid remain only for the 13 x 13 taps.
     - ``test=edges``, a uniform scene checked against the model at the
       borders and corners
   * - Coarse sums through the bypass
     - By each of the eight upsample cycles of a tile, 2, 2, 4, 4, 6, 8, 10
       and 12 distinct coarse sums are needed, while the recombination port
       writes one a cycle.
     - minor
     - The first sums are written during kernel row 12, into entries whose
       last read has passed. The rest are read through the bypass in the
       cycle in which they are written.
     - the register-file assertions in the RTL, ``test=random`` (a random
       pyramid checked against the model)
   * - Dead band in the blend
     - With ALPHA at 16 and a static result of 1000, a map that starts at 900
       stops at 985, while one that starts at 1100 reaches 1000, because the
       step was rounded down.
     - minor
     - The step is rounded away from zero, so the map reaches the result
       from either side.
     - ``test=blend``, a static scene over several frames from a map above
       and below the result
   * - Reset assertion between edges
     - A reset port falling between edges reached the registers' synchronous
       reset inputs directly, so a register could see it change close to its
       edge, and parts of a pipeline could reset one cycle apart. The ready
       outputs, cleared asynchronously, fell in mid-cycle while the other
       side was already committing a transfer.
     - serious
     - Assertion passes the two-stage synchronizer as release does. The
       ready registers are cleared one edge before the logic behind them and
       return one edge after it, under ``vgc_reset_sync``. Each reset must be
       held low for at least 16 ``core_clk`` cycles (8 ``axil_clk``
       cycles).
     - ``test=reset_core``, ``test=reset_axil``, ``test=reset_both``
   * - Frame cut short
     - A start-of-frame beat arrives in the middle of a frame. The row cache
       still holds the map rows for the line where the frame was cut, not the
       first two, so the new frame would be corrected with the wrong rows.
     - serious
     - A start of frame during a frame marks the map invalid and sets the
       CUT status bit. The new frame passes unchanged, and no estimate
       follows the cut frame.
     - ``test=frame_cut``
   * - Start command on another grid
     - The map was built on a 60 x 34 grid, and software then programs a 4K
       size and writes START. The estimate on the 30 x 17 grid would be
       blended into the map of the other grid.
     - serious
     - The start command compares the grid of its shadow copies with the
       map's and marks the map invalid first, so the estimate writes the map
       directly.
     - ``test=size_change``
   * - Lasting latency after one cycle of back-pressure
     - ``m_axis_tready`` is low for one cycle while beats arrive at full
       rate. The beats held in the skid FIFO never drain, because the input
       never pauses, so every later beat leaves more than 8 cycles after its
       acceptance, long after the back-pressure has ended.
     - serious
     - ``s_axis_tready`` falls after back-pressure and stays low until the
       held beats have drained. The latency bound, and the figure, cover
       every beat for which ``m_axis_tready`` was high from 8 edges before
       its acceptance until it leaves.
     - ``test=backpressure``, ``test=workload``
   * - Beats outside a frame
     - Beats that arrive after a core reset and before the next start of
       frame, or after the last beat of the configured size, had no defined
       outcome.
     - minor
     - They are forwarded unchanged at the normal latency and are not
       accumulated, and no frame is in progress until the next start-of-frame
       beat.
     - ``test=reset_core``, ``test=frame_cut``
   * - Averaging at odd edges
     - A grid with an odd number of rows or columns (17 rows at level 1, 15
       columns and 9 rows at level 2) leaves the last 2 x 2 average of the
       next level with source blocks outside the grid, and the average was
       undefined there.
     - minor
     - The value averages the source blocks that lie inside the grid, one,
       two or four of them, rounded half up.
     - ``test=edges``, ``test=workload``
   * - Locked testbench at 1.2 GHz
     - The race sweeps of the bench expect a START taken at edge h to start
       the estimate at h + 7, STATUS to show BUSY after h + 3 and requests to
       be decided after h + 5. A cycle added on the control, window or
       AXI4-Lite paths to meet 0.833 ns fails locked runs. Rewritten RTL
       also draws its mutants afresh, and release 1.1 catches 26 of 30, one
       above the bar, so a single new survivor fails the mutants check while
       the bench cannot be edited.
     - serious
     - The cycle timing of the control unit, the memory windows, the
       AXI4-Lite slave, the front end and the pixel path is frozen. Their
       long paths are restructured and never given a cycle, and only the
       estimate's length may grow. A new survivor is answered by assertions
       in the RTL or by bench files added beside the locked ones. In the end
       no RTL changed for timing.
     - the locked bench's twelve runs, unchanged, and the mutants check in
       the sign-off of both grades
   * - Ready input to the output clock gate
     - ``m_axis_tready`` drives the enable of the clock gate in front of the
       98 egress output flops. The gate's clock pin is reached about 70 ps
       before its flops' and its enable needs 41 to 54 ps of setup at SS, so
       about 300 ps of the 446 ps remain after the derate, not 446 ps to a
       flop.
     - minor
     - About 300 ps are budgeted to the gate's enable, and this path is
       timed first. The placer leaves the egress between the correction unit
       and the east pins, and the path keeps its budget there, so the egress
       is not moved.
     - the first timing of ``m_axis_tready`` to the gate's enable at
       0.833 ns (+97.4 ps at placement before setup repair), functional
       setup at SS in the 1.2 GHz sign-off (+129.1 ps)
   * - Test constraints and bench period at 1.2 GHz
     - The shift constraints bounded the reset ports by 909 ps, and the
       functional constraints bounded the scan inputs by 909 ps, while the
       limits of the 1.2 GHz grade cap the longest maximum delay at
       0.833 ns. The bench took its period from the design description
       (0.909 ns), and the power check needs the bench and constraint
       periods to agree within 1%.
     - minor
     - Every maximum delay in the constraints that the 1.2 GHz grade reads
       is at most 833 ps. Its configuration reads a design description with
       clocks of 0.833 and 1.666 ns, generated from ``design.json`` with the
       same files and runs.
     - the lock, design and bench checks of the 1.2 GHz configuration in
       CI, and its constraints and power checks in the whole run
   * - Register-file slack and data-path derate
     - The plan scaled +140.3 ps, which is the bypass hold slack, as if it
       were a setup slack. The setup slacks at 0.909 ns are +160.9 ps (read)
       and +169.7 ps (bypass), about +85 ps and +94 ps at 0.833 ns. The
       786 ps budget between registers also left out the 5% late derate on
       data cells and nets, which leaves about 749 ps, a difference as large
       as the zone path's projected -40 ps.
     - minor
     - Setup and hold are quoted apart, and the budget is given after the
       data-path derate (see :doc:`floorplan`, Timing budgets).
     - the register-file report, with setup and hold apart at SS and FF on
       the final layout
   * - HOLD over a scene cut
     - With ALPHA at its reset value of 16 and HOLD set over a cut from
       scene A to scene B, the frame after the cut is corrected with A's map
       alone, and A's weight in the map then falls as 0.9375\ :sup:`k`
       (49% after 11 frames, 10% after 36), so A's glare is subtracted from
       B for about 0.6 s. A cut is also known only after its start-of-frame
       beat, too late to set HOLD.
     - serious
     - HOLD serves frames known in advance, such as a flash frame. A scene
       cut invalidates the map by a window write, so that the next map is
       written from the new scene alone (see :doc:`specification`, Map
       hold).
     - ``test=size_change``, in which a held flash frame leaves the map
       and the next frame is corrected with the held map, and a cut handled
       by a map write is followed by a held flash frame
   * - Spare flops with tied clocks
     - About 100 spare scan flops with the clock pin tied low give unclocked
       register pins and about 300 unconstrained endpoints, which the flow's
       placement check and the sign-off's constrained check fail in every
       mode at both grades. The scan stage and the scan checks also stop on
       a scan flop with no clock or on no chain.
     - serious
     - Each spare flop is clocked from the net of the clock around it before
       the tree is built (``axil_clk`` over the AXI4-Lite slave, ``core_clk``
       elsewhere), has its data input tied low and is stitched into the
       chains of its clock. An ECO rewires the data input only.
     - the flow's placement check and the scan checks on the release 2.1
       layout, and its sign-off at both grades (SIGNOFF PASS at 1.2 GHz, the
       1.1 GHz run in the run record of the spare cells)
   * - START after a held frame
     - Frame N, a flash, is held. Software clears HOLD and writes START
       before frame N+1, and the start command copies HOLD as clear and
       blends frame N's means into the map.
     - minor
     - The start command copies HOLD at the command like the other
       registers, and HOLD must stay set until the next start-of-frame beat
       where START may re-run a held frame's work (see
       :doc:`specification`, Map hold).
     - ``test=start_command`` (START after a held flash frame with HOLD
       cleared and with HOLD still set)
   * - Resynthesized cone on spare cells
     - The resynthesized cone of the correction bypass took 60 cells, among
       them AO332, AND5 and OR4, about 120 to 180 two-input spares. HOLD
       changes read data bits 0 and 2, the map write enable, MAP_VALID and
       the 12 grid bits and adds two registers, while clusters of one cell of
       each kind at a 24 um pitch offer 16 to 32 gates within 25 um, so
       wires would run 50 to 90 um from the AXI4-Lite slave.
     - serious
     - The edit is written at gate level from the RTL difference, reusing
       the nets of the base, and is proved against the resynthesized
       patched copy. It takes 15 gates and two flops. Clusters hold two
       cells of each kind, with extra clusters beside the AXI4-Lite slave,
       the control unit and the map write control, and the free spares
       within 25 um of the edit's logic were counted on the release 2.1
       layout (see :doc:`integration`, Spare cells).
     - the spare-cell report of the release 2.1 layout, ``make
       eco-equivalence``, and the goals of the ECO's sign-off (no cell
       added, removed, resized or moved, at most 56 nets rerouted)
   * - Spread between the kernel memories
     - The three channels between the kernel memories were taken as 17.7 um
       wide and 84 um long, all halo and pin access, so cells at their south
       ends would lie about 75 um from the nearest cluster above the
       memories.
     - minor
     - In the layout only the middle channel has rows (17.6 um), and four
       small clusters of inverters, buffers and ties stand in it. The outer
       channels have no rows and hold no logic. The floorplan states the
       exception: 98.53% of logic cells are within 25 um of a cluster, the
       farthest 32.6 um away (see :doc:`floorplan`, Spare cells).
     - the spare-cell report's distance from every logic cell to its
       nearest cluster, on the release 2.1 layout
   * - Memory clock gate drive
     - The plan clocked each memory through ``vgc_clock_gate``, whose
       single-drive cell takes about 149 ps at SS to drive a memory clock
       pin with its wire, with an output slew of about 300 ps, beyond the
       memories' clock characterization of 227 ps (the review's estimates).
       Left as a leaf, the memory pin would arrive at about 406 ps at SS,
       over the limit of 350 ps, and hold on the kernel write data would
       fall to about -80 ps. Balanced through the gate, every enable path
       would lose about 150 ps, which leaves the level-0 port's select below
       zero. The plan's timing also mixed the two schemes.
     - serious
     - The memory gates use the kit's drive-5 cell
       (``vgc_memory_clock_gate``), fixed beside each memory's clock pin. A
       single scheme is used, in which each memory pin is balanced through
       its gate with the registers that talk to the memory, and the enable
       is timed against the period less the gate's delay, or computed a
       cycle earlier and registered where it falls short. Enable slack,
       memory pin arrival, hold into the memories at FF and memory pin slew
       were read on a placed and clock-tree trial at 0.833 ns before the
       base layout (see :doc:`floorplan`, Memory clock gates).
     - the memory clock trial's figures in the run record of the power
       recovery, the project's insertion-delay check with the memory clock
       pins at every corner, and SIGNOFF PASS of both grades on the release
       3.0 layout
   * - Front-end gate outside active lines
     - After a block row's last line and after the frame's last beat, the
       front end reads the column accumulators, divides and writes the
       level-0 store, for 3,374 cycles after an 8K frame. A gate that
       stopped the front end's clock outside active lines would freeze its
       memory port, so the close would never end, the estimate would never
       start and the means of the inner block rows would never be written.
     - minor
     - A unit's gate is enabled from its own activity (a frame active, a
       close running, its memory port busy, its divider busy), never from
       line or frame timing. No coarse logic gate is made without such an
       enable and an RTL assertion, run in the bench, that no register
       behind it would change while it is closed. The only coarse gates are
       the lanes' pipeline gates, open while the estimate runs, while a
       reset or abort clears the lanes and for four cycles after it. No
       front-end gate was made.
     - the lanes' gate assertions in every bench run, which failed in
       ``test=reset_core`` and ``test=reset_both`` with a gate enabled
       without the reset, and the locked bench's close (3,374 cycles) and
       estimate (126,070 cycles) figures unchanged at commit 189bc75
   * - Derivative against the outline and the floorplan check
     - On the derivative's core of 245.808 x 170.910 um, release 3.0's final
       cells and memories fill 61.2%, and the die is 1.433 : 1. The
       floorplan check, which ``make signoff`` runs on the final DEF, would
       fail its utilization band (50 to 58%), its frozen outline and its
       core rows, while the plan claimed every other target of release 3.0.
     - serious
     - The derivative's slot and starting utilization are its own
       specification item, beside the 1.6 : 1 outline and 52% that the
       mainline keeps (see :doc:`specification`, Compact derivative). The
       floorplan check takes each layout's outline, rows and utilization
       band from the floorplan script's data, and a derivative floorplan
       that is too full is seen to fail.
     - the floorplan check on both final layouts (13 of 13 items each, the
       derivative at 61.18%), its case
       ``tests/cases/floorplan_compact_memories.def`` with 20,000 inverters
       (failing at 65.65%), and the whole sign-off runs of both derivative
       configurations
   * - Slot held by its area alone
     - With the kernel memories stacked and their clock gates in a row
       between them, the core needs 639 rows and the die is 174.69 um high.
       At 245.7 um wide it has 42,921 um\ :sup:`2`, under the goal on die
       area, yet it is 1.62 um taller than the slot, and the derivative
       freezes neither its outline nor its pin positions.
     - serious
     - Goals on ``die_width_um`` (at most 248.0) and ``die_height_um`` (at
       most 173.07) in both derivative limits files.
     - the goals group of both derivative sign-off runs, with the die's
       width and height
   * - Mainline rebuilt from rounded band widths
     - The bands of the floorplan document added to 266.99 um of a
       274.752 um core. The layout's strip A stands at x = 38.448 um from
       the shares of 36 : 120 : 50 of 213.762 um. Band widths typed in from
       the document would move it 1.368 um west, with every row cut, tap and
       keep-out after it, so the final DEF could not be byte for byte that
       of release 3.0.
     - minor
     - The mainline's floorplan data are the floorplan as built, with the
       shares snapped as before and the memories and pins of the release
       1.1 footprint. The floorplan stage compares the nine memory origins
       with the footprint and stops on a difference, and the floorplan
       document gives the bands as built (see :doc:`floorplan`, Macro
       placement).
     - that comparison in the floorplan stage, and the byte comparison of
       the mainline rebuilt with the flow of commit d1e628b, whose final
       DEF, netlist, SPEF and GDS equal those of release 3.0
   * - Channel widths and hold buffers
     - The floorplan script's keep-outs leave about 8,200 um\ :sup:`2`
       without rows, so the rows are about 41% full in release 3.0 and would
       be about 53% in the derivative, not 44% and 58%. The 10 um pin-side
       channels have no rows, so hold buffers stand outside them at any
       width, while the channels carry the pins' wires. The first route's
       tightest spot (101%) is where the estimator's wires enter the
       pyramid store's pin channel.
     - minor
     - Each channel keeps 10 um until a global route of a narrower one
       shows no overflow there, and is then sized from its pin count and
       that overflow. Every channel of the derivative keeps 10 um (see
       :doc:`floorplan`, Compact derivative).
     - the first global route of each trial floorplan against release 3.0's
       tightest spot (105%, 120 edges over the reserve), the chosen one at
       106% and 136 edges, and hold at FF into every memory from the memory
       clock report (at least +12.7 ps, against +15.7 ps in release 3.0)
   * - 4K floorplan at mid-height
     - On the derivative's core, 148.2 um high, a 128x64 at mid-height spans
       about 63 to 85 um from the south edge, where the seven memory columns
       of 84 um also stand. The nine memories in that band (150.5 um) and
       their channels (92 um with release 3.0's halos) would need about
       242 um of the core's 238.5 um width, and leave no row at that height
       for the ingress, the front end or the egress.
     - serious
     - The column accumulators and the row cache stand above the memory
       band, about 88 to 110 um from the south edge, against the west and
       east core edges, with no stream pin in front of them. The level-0
       column stands inboard with a channel on each side. The band along
       the south edge then needs about 189 um and leaves about 49 um at its
       ends for logic.
     - the derivative's floorplan report, its first placement and global
       route in the run record of the 4K derivative, and the floorplan
       check (no pin in front of a memory) on its final layout
   * - Store wrapper chosen by a constant
     - A generate block that picks the 2048x39 or the banked wrapper by a
       constant adds a scope to each store's instance names in a module
       that the mainline and compact layouts also elaborate
       (``u_level0_store.u_macro`` becomes
       ``u_level0_store.gen_single.u_macro``). Both final DEFs then differ
       from release 3.1's, and all four of their configurations need new
       sign-off runs.
     - serious
     - The modules that the released layouts elaborate stay as they are.
       Each layout's source list chooses the package and the store wrapper,
       and the banked wrapper is a file of its own with the module name and
       ports of the 2048x39 wrapper and its address width from the
       derivative's package. The RTL has no ``ifdef`` and no generate block
       on the variant (see :doc:`microarchitecture`, 4K derivative).
     - the byte comparison of the final DEFs of both released layouts,
       rebuilt, with those of release 3.1
   * - Die goal below the 52% rule
     - A goal of 37,500 um\ :sup:`2` admits a 1.6 : 1 die of 244.95 x
       153.09 um, whose core of 36,644 um\ :sup:`2` starts at 49.9% with the
       estimated cells and memories.
     - minor
     - The goal is 36,400 um\ :sup:`2`, which a 52% outline meets with up to
       about 7,900 um\ :sup:`2` of scan netlist cells (the mainline has
       7,750.6 um\ :sup:`2`). The floorplan check holds the 52% from the
       derivative's own floorplan data. Where the first synthesis gives a
       52% outline above the goal, the outline follows the rule and the
       goal is listed as not met, with both figures (see
       :doc:`specification`, 4K derivative).
     - the goals group of both derivative sign-off runs, and the floorplan
       check on the derivative's final layout

Review of the signed-off block
------------------------------

The signed-off block was reviewed again before release 1.0, by reading its
documents, scripts, constraints and run records. The table gives each
finding and what closed it.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Capture mode
     - With ``scan_mode`` high and ``scan_en`` low, the reset bypass, the
       clock gates' enables and every functional path run on the tester
       clock, and their hold was checked in no mode.
     - serious
     - Capture is a third timing mode, with both clocks at 5.0 ns and every
       port budgeted against the tester clock. The flow repairs hold in all
       three modes at SS and FF, and the capture constraints are handed over
       with the views.
     - whole sign-off, slack in every mode
   * - Array reads past the end
     - Two reads could index past the end of their array, so the equivalence
       job took an unknown value of the RTL as free, which could hide a
       difference between netlist and RTL.
     - minor
     - Both indexes are held in range. The equivalence job takes no unknown
       as free, and refuses a reference that has one.
     - equivalence job and its refusal cases
   * - Register-file assertions
     - From a random start state the assertions fired before the reset
       reached the estimator.
     - minor
     - They judge only cycles after a reset of the specified 16 cycles has
       been seen, as the lanes', estimator's, loader's, recombination
       unit's and output buffer's assertions do since release 3.3.
     - every random-start run of both designs, assertion cases
   * - Requests that meet
     - The response to a write to a read-only register was not given, and no
       run made two requests meet in one cycle. Made to meet, a START
       answered OKAY in the cycle before a start-of-frame beat was lost,
       with no work and no OVERRUN.
     - serious
     - The interface gives the read-only bits of every register and the
       response. A start-of-frame beat that meets the start command sets
       OVERRUN.
     - ``test=windows``
   * - Close of the last block row
     - The cycles of the close were not measured, so the whole blanking work
       at 8K was not known from a run.
     - minor
     - The specification gives the close as a function of the grid width and
       the edge row (3,374 cycles at 8K).
     - ``test=edges``

Review of the 1.2 GHz change plan
---------------------------------

The plan of the changes for the 1.2 GHz grade was reviewed as well. The
table gives each finding, its fix or the reason for none, and the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - One functional constraints file for both grades
     - As reported, nothing sets ``core_period`` for the 1.1 GHz grade, so
       that grade would be timed at 833 ps and its power found at the wrong
       period.
     - serious as reported
     - None needed in the files. The functional mode of the 1.1 GHz
       configuration sets ``core_period`` to 909 as a mode variable, and the
       constraints that its sign-off read were checked to give ``core_clk``
       0.909 ns. A mismatch would also fail the power check, which needs the
       bench period and the period of the constraints to agree within 1%.
       The hand-off has one functional constraints file for each grade.
     - the early and the whole runs of the 1.1 GHz configuration (periods in
       the constraints as read), and its power check
   * - Bypass ECO applied twice
     - Once revision 2 is the mainline, ``make signoff`` would apply the
       bypass patches to the copy again and fail.
     - serious
     - The bypass patches and the ECO's sign-off configuration leave the
       build. In release 2.0, ``make signoff`` built one layout and judged
       it at both grades, and release 1.1 is rebuilt from its own commit.
     - ``make signoff`` from a clean checkout
   * - Shared test constraints
     - The shift and capture constraints, which both grades share, must
       keep every maximum delay at or below 833 ps, scan inputs included.
     - serious as reported
     - None needed. The only maximum delay in shift, on the reset ports, is
       833 ps. The scan inputs in shift are timed by input delays against
       the tester clock. Capture has no maximum delay, because its resets
       are tester inputs with 2.0 ns budgets.
     - the constraints check of both configurations (longest maximum delay)
   * - Footprint checked against itself
     - Pins taken from a file and compared with the same file would let a
       fault of the generator pass.
     - serious
     - The footprint is committed as text beside its generator. The
       floorplan stops if a port has no pin or a pin names no port. The
       hand-off LEF of the new layout was compared pin by pin with the
       hand-off LEF of release 1.1 (``make compare-pins``), which found the size
       and all 356 pins the same.
     - the frozen check of both configurations, which failed on the moved
       pins of the first layout
   * - Memory-path slacks are estimates
     - The 10% derate on the typical memory views covers 21.8 ps of their
       218 ps clock-to-output, and a slower memory at SS would take up the
       margin.
     - minor
     - The run record of the 1.2 GHz grade gives the slacks of the memory
       read and write paths apart and marks them as estimates, as does the
       README (Open items).
     - the memory-path table in the run record of the 1.2 GHz grade
   * - Reports taken at the wrong stage
     - The SLVT share was quoted at placement, and the register-file slacks
       were missing.
     - minor
     - The SLVT share is measured on the final layout by the project's own
       check. The register-file report gives the area and the read and
       bypass slack, setup and hold apart, at SS and FF from the routed
       database.
     - the project's own checks in ``make signoff``
