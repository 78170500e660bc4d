4K derivative
=============

Release 3.2 adds ``vgc_4k``, the design for frames up to 3840 x 2160 with
each 2048x39 store made of two ``fakeram_256x64`` banks (see the
specification, 4K derivative). Its outline follows the specification's rule
from its own first synthesis, so no memory strip splits the core and the
floorplan was drawn anew from the data flow rather than scaled from the
mainline's. Each floorplan was judged at placement and at the first global
route of the route stage, against release 3.0's figures from the same stages,
and routed only once those held. Every run used the router flow of this
repository with the 1.2 GHz constraints at eight threads, and slacks are the
router's at the slow corner unless a line names sign-off.

Outline
-------

The first synthesis of the derivative gave 43,764 cells. The floorplan stage
counts 7,715.5 um\ :sup:`2` of scan netlist cells (each flop as its scan
twin) and 10,553.7 um\ :sup:`2` of memories, so 52% asks for a core of
35,133 um\ :sup:`2`. A core of 4,400 sites by 547 rows (237.600 x 147.690 um)
with the 1.08 um margin gives a die of 239.760 x 149.850 um, 1.6000 : 1 and
35,928 um\ :sup:`2`, and starts at 52.06%. The die lies within the goal of
36,400 um\ :sup:`2`, so no goal is pending.

Release 3.0 at the same stages
------------------------------

The release 3.0 layout was rebuilt with this repository's flow (it is byte
for byte release 3.1's mainline). Its placement met setup with +19.9 ps after
repair. The first global route of the route stage left 120 gcell edges over
the routing reserve of 0.25 and none short of tracks, with its tightest spot
at 105% of what detailed routing can fill, 745,600 um of wire and -61.7 ps of
setup. Its routed layout ended at +28.4 ps of setup and +10.1 ps of hold.

Floorplans tried
----------------

Trial 1 followed the first floorplan of the design: the seven 84 um memory
columns on the south core edge under their units, the level-0 banks inboard
with their pins west toward the front end, the kernel memories in two pairs
back to back with their pins outward, the pyramid and map banks back to back
with the pyramid's pins west and the map's east, and the column accumulators
and row cache above the band against the west and east core edges, pins
inward. Every pin side kept release 3.0's 10 um channel, and facing pin
channels met with no row between them. Its floorplan stage, on a provisional
core of 4,416 sites by 549 rows, already showed the fault. The lower bank of
each store has its pins and its clock pin 43 um below the band's top, and
with no rows between the columns its clock gate stood 10.8 um (level 0 and
map) and 44.4 um (pyramid) from its clock pin, against 2.5 to 3.5 um for
every other memory. The hold buffers of those pins would have had no rows
nearer than the band's top or its ends. It was not placed.

Trial 2 put 5.4 um of rows (100 sites) between the facing channels and
between the level-0 banks' back and the first kernel's channel, which leaves
16.5 um of rows at the band's west end and 15.8 um at its east end. Every
lower-bank gate then stood 10.8 um from its clock pin, across its channel.
It placed at +17.0 ps, and the first global route left 3 edges over the
reserve with its tightest spot at 102% at (104.9, 85.5) to (107.2, 87.8)
um, the mouth of the rows between the kernel pairs, 598,622 um of wire and
+17.5 ps of setup. Routed, it left three M4 spacing violations, one at the
seam of each store's stacked banks, between the upper bank's lowest pin
(``rd_out[0]``, 0.048 um above its edge) and the lower bank's obstruction.

Trial 3 is trial 2 with two rows (0.54 um) between the stacked banks, and is
the layout of this release. Its figures beside release 3.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - 4K derivative, trial 3
   * - die
     - 276.912 x 173.070 um
     - 239.760 x 149.850 um
   * - cells placed, area
     - 51,478, 8,382.2 um\ :sup:`2`
     - 48,993, 8,175.4 um\ :sup:`2`
   * - setup after placement
     - +19.9 ps
     - +15.8 ps
   * - first global route: edges over the reserve
     - 120
     - 0
   * - tightest spot
     - 105%
     - 101%, in the rows between the kernel pairs
   * - wire at global route
     - 745,600 um
     - 588,961 um
   * - setup at the first global route
     - -61.7 ps
     - +6.8 ps
   * - router violations
     - 0
     - 0
   * - routed setup and hold
     - +28.4 and +10.1 ps
     - +35.6 and +7.7 ps

At placement 40,283 of the 49,312 placed cells stand above the memory band,
2,368 in the band's west end, 2,840 in its east end and 3,821 in the rows
between the columns, where release 3.0 has 7,697, 30,994 and 12,952 in its
west, estimator and east bands. Counted from trial 3's placed DEF.

Routed layout
-------------

Trial 3 was built by the flow of commit baba2f0 from the RTL of commit
889f529. Its memory clock report on the routed layout with its extraction
gives the gates' enable setup slack at +128.9 ps at worst (the lower
pyramid bank, SS) and the hold into the memories at +13.3 ps at worst (a
kernel memory's ``wd_in[79]``, FF). The memory pins arrive 10.4 ps before
to 9.2 ps after the mean of their registers at SS, the latest at 234.7 ps.

.. code-block:: text

   PASS insertion_SS: every clock arrival at most 350 ps, the latest 246.7 ps
   PASS memory_slew_SS: twelve memory clock pins in 3 modes, the largest slew 56.6 ps
   PASS utilization: 55.46 % (cells 8909.3 um2, memories 10553.7 um2), vgc_4k's band 50 to 58 %
   PASS band_span: 10 memories in 7 columns on the south core edge, 3 of them within 0.53 um of the one below, up to 85.632 um
   PASS pins_clear: no signal pin before the span and 2.0 um halo of the 9 memories within 10.0 um of a core edge
   PASS regfile_SS: 2076 named cells, 752.91 um2, worst read and bypass slack 115.4 ps
   PASS regfile_FF: 2076 named cells, 752.91 um2, worst read and bypass slack 51.5 ps

Every own check passed on it (``make own-checks LAYOUT=vgc_4k``): SLVT
7.40% of 57,230 cells, 16 scan chains through 11,727 scan flops traced and
shifted, reset values known on the RTL and the netlist, insertion 246.7,
186.5 and 153.6 ps at SS, TT and FF with all twelve memory clock pins, and
15 of 15 floorplan items.

The spare-cell rules of release 3.0 placed 1,282 spare cells (2.24% of the
placed cells) in 67 clusters. They reach 89.46% of the 55,948 logic cells
within 25 um, the farthest 70.9 um, against 97.59% and 46.0 um in release
3.0. Of the 5,899 cells beyond 25 um of a cluster's centre, 2,577 stand in
the band's west end and 2,754 in its east end, which are 16.5 and 15.8 um
wide, and the rules place no whole cluster in rows under 20 um wide.
Counted from the final DEF. Other rules were not tried, since the layout
had been signed off by then.

Sign-off
--------

``make signoff-layout LAYOUT=vgc_4k SIGNOFF_FLAGS=--record`` ran both
configurations one at a time on trial 3, then the own checks and the ECO
stage's refusal tests, from 14:41 to 15:56 on the work tree of commit
ace0cbe, whose layout inputs are those of baba2f0. Commit 5e68b7f holds the
recorded figures.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1152 s
   PASS  ir           2 of 2 items passed, 1347 s
   PASS  mutants      2 of 2 items passed, 1913 s
   PASS  gatesim      24 of 24 items passed, 2153 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS vgc_4k: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc_4k_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0, 1.1 and 1.2 GHz
     - 4K derivative, 1.1 and 1.2 GHz
   * - setup at SS, func
     - +111.6 and +35.6 ps
     - +115.2 and +39.2 ps
   * - hold at SS, TT and FF
     - +27.9, +16.8 and +10.1 ps
     - +30.5, +16.5 and +9.5 ps
   * - power at the workload
     - 47.8 and 48.9 mW
     - 50.6 and 51.6 mW (goals 53.0 and 55.0)
   * - static drop, VSS
     - 0.69% and 0.74%
     - 1.11% and 1.12% (7.8 mV)
   * - wire
     - 625,341 um
     - 475,296 um
   * - cell area
     - 9,195.6 um\ :sup:`2`
     - 8,923.3 um\ :sup:`2`
   * - die
     - 47,925.2 um\ :sup:`2`
     - 35,928.0 um\ :sup:`2` (-25%)
   * - blanking work
     - 126,070 cycles
     - 35,830 cycles

Power and drop rest on the memories' typical-only views and the stated
memory powers, so they are estimates. The macros account for 40.0 mW of
the 50.6 mW at 1.1 GHz. Why that is more than the mainline's was not
examined.

Released layouts
----------------

From a clean checkout of commit 61d5868 with an empty build folder, the
three layouts were built with ``make final``. The mainline's and the compact
derivative's final DEF, netlist, SPEF and GDS were compared byte for byte
with those of release 3.1, built from its commit a567f69 in a checkout of
its own, and are equal. The 4K derivative's equal those of trial 3.

The checkout then took commit 5e68b7f, which changes only documents and the
recorded figures, and ``make signoff-layout LAYOUT=vgc_4k
SIGNOFF_FLAGS=--release`` ran from 15:57 to 17:11: both configurations one
at a time with the release bars, then the own checks and the ECO stage's
refusal tests, all passing (exit status 0).

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vgc_4k: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vgc_4k_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   floorplan check of vgc_4k: 15 of 15 items hold, 0 open, 0 failed
   missing: stopped, Error: metal_eco.tcl, 130 tests/cases/eco_missing_spare_4k.txt:3: spare spare_c00_nand2_1 is missing from the base layout
   taken: stopped, Error: metal_eco.tcl, 130 tests/cases/eco_valid_4k.txt:4: spare spare_c01_inv_1 is taken: its pin A is on _011437_
   changed base layer: rejected, base layers differ: 11/0

Not run: the whole sign-off of the mainline and the compact derivative with
this release's bench, whose layouts are unchanged. With that bench, ``signoff
run signoff/vgc.toml --only gatesim`` passed on the mainline's synthesized
and final netlists at 1.1 GHz (24 of 24 items in 1,823 s), and its source
checks passed (see the test plan).

Spare cells in the band's ends (release 3.3)
--------------------------------------------

Release 3.2's spare report reached 89.46% of the derivative's logic cells
within 25 um of a cluster, the farthest 70.9 um, against release 3.0's
97.59% and 46.0 um. Counted from the final DEF with the report's measure,
2,571 of the 5,899 cells beyond 25 um stood in the memory band's west end
and 2,745 in its east end. The scan stage's rules explain it. A cover site
needs a row of at least 20 um, and the channel rule takes only rows between
two memories, so neither reaches a row that meets the core edge and is
narrower than 20 um. The band's ends are 16.5 and 15.8 um wide and 86 um
high, and no cluster stood in either.

The fix is a rule of the derivative's own data. Its floorplan sets
``spare_end_pitch`` to 44 um, and the scan stage places, in each row span
narrower than 20 um that meets a core edge and holds a cluster's row, one
full cluster of release 3.0's kinds on the middle of the span for each
44 um of its height. Two clusters stand in each end, at heights of 22.6 and
65.7 um, so that every cell of an end is within about 23 um of one. The new
clusters are numbered after release 3.2's 67, which keep their places and
names. The first attempt met both figures, so no other was made, and no
memory moved.

The mainline and the compact derivative were rebuilt with the rule from
the RTL of release 3.2 and later from this release's. Their synthesized
netlist, scan, placement and routed DEFs, and final DEF, netlist, SPEF and
GDS are byte for byte those of release 3.2's clean-checkout build. The 4K
layout built in the working tree at eight threads equals the one built in
the trial folder.

.. list-table::
   :header-rows: 1

   * - Figure, router at SS with the 1.2 GHz constraints
     - Release 3.2
     - Band-end clusters
   * - setup after placement
     - +15.8 ps
     - +20.0 ps
   * - first global route, edges over the reserve
     - 0
     - 0
   * - tightest spot of the first global route
     - 101%
     - 100%, at (106.0, 41.0) um
   * - wire at the first global route
     - 588,961 um
     - 595,410 um
   * - setup at the first global route
     - +6.8 ps
     - +18.0 ps
   * - routed setup and hold
     - +35.6 and +7.7 ps
     - +23.2 and +9.5 ps
   * - router violations
     - 0
     - 0

The own checks passed on the new layout (``make own-checks
LAYOUT=vgc_4k``), with every check on the twelve memory clock pins:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2
     - Band-end clusters
   * - spare cells
     - 1,282 in 67 clusters, 2.24%
     - 1,370 in 71 clusters, 2.38% of 57,672 cells
   * - logic cells within 25 um of a cluster
     - 89.46%
     - 99.12%
   * - farthest logic cell
     - 70.9 um
     - 28.0 um, in the register file's read region
   * - latest clock arrival, SS, TT and FF
     - 246.7, 186.5 and 153.6 ps
     - 252.4, 185.4 and 149.5 ps
   * - largest memory clock pin slew at SS
     - 56.6 ps
     - 57.8 ps
   * - SLVT share
     - 7.40%
     - 7.16%
   * - register file area
     - 752.9 um\ :sup:`2`
     - 752.65 um\ :sup:`2`
   * - register file read and bypass setup at SS
     - +178.9 and +221.7 ps
     - +171.8 and +210.7 ps
   * - register file read and bypass hold at FF
     - +51.5 and +57.9 ps
     - +60.2 and +73.2 ps

The ECO stage's refusal tests still stop on ``spare_c00_nand2_1`` and
``spare_c01_inv_1``, and reject the changed base layer. The frozen check
against release 3.2's footprint passes on release 3.2's layout and on the
new one, and failed on a copy of the footprint with ``s_axis_tdata[5]``
moved by 48 nm.

The routed setup fell by 9.5 ps at both grades and the worst hold by
1.6 ps. The four clusters are fixed cells in the ends, so placement moved
around them, but the paths that lost the margin were not examined.

Whole sign-off runs with ``--record`` judged the new layout, one at a time
through ``make signoff-layout LAYOUT=vgc_4k SIGNOFF_FLAGS=--record`` in a
checkout of commit dcdf505 with the layout copied from the working tree.
Both passed, and the own checks and the ECO stage's refusal tests passed in
the same call. The machine was shared with other runs, so each took about
an hour instead of 36 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2799 s
   PASS  gatesim      24 of 24 items passed, 3778 s
   SIGNOFF PASS vgc_4k: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc_4k_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   floorplan check of vgc_4k: 15 of 15 items hold, 0 open, 0 failed
   PASS regfile_SS: 2076 named cells, 752.65 um2, worst read and bypass slack 123.5 ps
   PASS regfile_FF: 2076 named cells, 752.65 um2, worst read and bypass slack 60.2 ps

.. list-table::
   :header-rows: 1

   * - Figure, 1.1 and 1.2 GHz
     - Release 3.2
     - Band-end clusters
   * - setup at SS, func
     - +115.2 and +39.2 ps
     - +105.7 and +29.7 ps
   * - hold, worst over corners and modes
     - +9.5 ps
     - +7.9 ps (shift and capture at FF; func at FF +9.5 ps)
   * - power at the workload (estimate)
     - 50.6 and 51.6 mW
     - 50.7 and 51.7 mW (goals 53.0 and 55.0)
   * - static drop (estimate)
     - 1.11% and 1.12%
     - 1.12% and 1.12%
   * - wire
     - 475,296 um
     - 482,146 um
   * - cell area
     - 8,923.3 um\ :sup:`2`
     - 8,982.4 um\ :sup:`2`
   * - coverage of lines and branches
     - 99.8% and 99.7%
     - 99.8% and 99.7%
   * - mutants caught, all and control logic
     - 30 of 30 and 18 of 20
     - 30 of 30 and 18 of 20

The bench check noted that the twelve runs took 69 s together on the
loaded machine, against the 40 s that it asks, and the gate-level runs of
``banks`` with its 2050 x 1025 frame were the last to end.

Release run of release 3.3's layouts
------------------------------------

A clean checkout of commit b094880 with an empty build folder built the
three layouts with ``make final``. The mainline's and the compact
derivative's synthesized netlist and final DEF, netlist, SPEF and GDS are
byte for byte those of release 3.2's clean-checkout build, and the 4K
derivative's equal the layout of the record runs. The checkout then took
commit 4b89543, which changes the bench's processes, the make file's bench
build options and documents, none of them an input of the layout, and
``make signoff-layout LAYOUT=vgc_4k SIGNOFF_FLAGS=--release`` ran from 22:17.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vgc_4k: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 4168 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vgc_4k_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   floorplan check of vgc_4k: 15 of 15 items hold, 0 open, 0 failed
   missing: stopped, Error: metal_eco.tcl, 130 tests/cases/eco_missing_spare_4k.txt:3: spare spare_c00_nand2_1 is missing from the base layout
   taken: stopped, Error: metal_eco.tcl, 130 tests/cases/eco_valid_4k.txt:4: spare spare_c01_inv_1 is taken: its pin A is on _011437_
   changed base layer: rejected, base layers differ: 11/0

The call ended with exit status 0 at 00:26. A release run of ``signoff/vgc.toml`` on the same checkout, started beside
it with six cores, was stopped unfinished after 25 checks had passed, so
that the 4K derivative's run could end in the session's time.
