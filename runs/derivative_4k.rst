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
