Compact derivative
==================

Release 3.1 adds ``vgc_compact``, a second layout of the release 3.0 design
in a slot at most 248.0 um wide and 173.070 um high (see the specification,
Compact derivative). The three 2048x39 memories fix the height, so the
28.944 um that the die loses come from the three logic bands. Each floorplan
was judged at placement and at the first global route of the route stage,
against the figures of release 3.0 from the same stages, and only the
chosen one was routed in detail. Every run used the router flow of this
repository with the 1.2 GHz constraints, and slacks are the router's at the
slow corner. Trial 1 ran the flow of commit d1e628b, which put both
floorplans into the flow's settings. Trials 2 to 4b changed the derivative's
settings on the work tree, and commit d0b294b took those of trial 4a.

Release 3.0 at the same stages
------------------------------

In the release 3.0 layout the timing-driven placer puts the four lanes
mostly in the east band, beside the glare map, and the register file in the
north-east of the estimator band. The lanes' operand wires and the traffic
between the lanes and the estimator cross strips B and C on M6, the only
horizontal signal layer over the strips. Counted on the final layout:

.. list-table::
   :header-rows: 1

   * - Registers
     - Estimator band
     - East band
   * - lanes
     - 580
     - 1,096
   * - register file
     - 1,827
     - 201
   * - recombination
     - 206
     - 505

Its placement met setup with +19.9 ps after repair, on placed wires, and the
placement's trial global route left 308 gcell edges over the routing reserve
of 0.25. The first global route of the route stage left 120 edges over the
reserve and none short of tracks, with 0.1% of the die above 100%, 745,600 um
of wire and -61.7 ps of setup (TNS -1,085.7 ps). Its tightest spot, 105% of
what detailed routing can fill, lies at (166.4, 150.5) to (168.7, 152.8) um,
in the estimator band just west of the pyramid store's pin channel, where the
estimator's wires enter it. The final cells fill 28.8%, 54.6% and 30.8% of
the rows of the west, estimator and east bands, 41.5% in all.

Floorplans tried
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Trial 1
     - Trial 2
     - Trial 3
     - Trial 4a
     - Trial 4b
   * - west, estimator and east band (um)
     - 37.4, 124.5, 51.9
     - 30.0, 116.8, 38.0
     - 30.0, 116.8, 38.0
     - 29.5, 120.3, 35.0
     - 29.5, 109.4, 45.9
     - 29.5, 113.4, 41.9
   * - place density
     - 0.6
     - 0.6
     - 0.70
     - 0.70
     - 0.70
     - 0.70
   * - setup at placement (ps)
     - +19.9
     - +13.8
     -
     -
     - +17.6
     -
   * - edges over the reserve, placement's trial global route
     - 308
     - 1,602
     - 998
     - 2,037
     - 425
     - 2,531
   * - edges over the reserve, first global route
     - 120
     - 2,166
     - 2,865
     - not run
     - 136
     - 4,017
   * - tightest spot, first global route
     - 105%
     - 110%
     - 112%
     -
     - 106%
     - 112%
   * - die above 100%
     - 0.1%
     - 1.1%
     - 1.8%
     -
     - 0.1%
     - 2.4%
   * - wire, first global route (um)
     - 745,600
     - 879,836
     - 811,045
     -
     - 732,967
     - 888,492
   * - setup, first global route (ps)
     - -61.7
     - -231.6
     - -175.0
     -
     - -55.2
     - -291.9

The floorplan reports of trials 1, 3, 4a and 4b give the bands as built:

.. code-block:: text

   bands                   west 30.0, strip A at 31.1, estimator 51.4 to 168.2, strips B and C at 168.2, east from 208.9 um
   bands                   west 29.5, strip A at 30.6, estimator 50.9 to 171.2, strips B and C at 171.2, east from 211.8 um
   bands                   west 29.5, strip A at 30.6, estimator 50.9 to 160.3, strips B and C at 160.3, east from 200.9 um
   bands                   west 29.5, strip A at 30.6, estimator 50.9 to 164.3, strips B and C at 164.3, east from 204.9 um

Trial 1 took most of the width from the west and east bands, whose rows
release 3.0 fills least, and kept 116.8 um for the estimator, at the
mainline's place density of 0.6. Placement met setup (+13.8 ps), but the
trial global route left 1,602 edges over the reserve, crowded on M6 over
strips B and C in the north (x 150 to 210 um, y 140 to 173 um). The placed
half-perimeter wire length in x rose to 344.5k um from 303.8k um. Of 1,469
nets that span strips B and C (1,265 in release 3.0), 912 have their centre
above y = 140 um (725). The first global route left 2,166 edges over the reserve, none short
of tracks, with its tightest spot at 110% at (206.3, 161.9) to
(208.6, 164.2) um. M6 was 45.9% used against 34.0%, and setup fell to
-231.6 ps (TNS -12,158.9 ps). The worst paths were the pyramid store's write
data from ``u_window.select``, through wires of 41.7 fF. The run was stopped
during the repair after global routing.

Trial 2 kept trial 1's bands and placed at a target density of 0.70, so that
the estimator band would keep its cells rather than spread them across the
strips. It kept 5,729 um\ :sup:`2` of cells at placement against 5,003 in
trial 1, and the trial global route fell to 998 edges. The first global
route was worse, though, with 2,865 edges over the reserve and a tightest
spot of 112% at (168.7, 161.9) um, and setup at -175.0 ps (TNS -5,803 ps).
After the repair it was still -154.3 ps, in lane 1's ``low_product``, with
slews of up to 634 ps. The register file was split across strips B and C,
with 1,441 of its registers in the estimator band and 587 in the east band,
and the lanes with 815 and 861. The run was stopped in detailed routing.
Trial 3 narrowed the east band to 35.0 um and widened the estimator to
120.3 um. Its trial global route was worse again (2,037 edges), so it was
not routed.

Cause and fix
-------------

An east band narrower than about 45 um cannot hold the lanes beside the
glare map. They spread to both sides of strips B and C, the register file
splits with them, far more nets cross the strips on M6, and global routing
detours them. Trial 4a therefore gave the east band 45.9 um and took the
width from the estimator instead (109.4 um). The placer then put all 1,676
lane registers in the east band and 1,923 of the register file's registers
in the estimator band (105 in the east band), with 1,296, 4,756 and
2,281 um\ :sup:`2` of cells in the west, estimator and east bands. The trial
global route left 425 edges over the reserve. The first global route left
136 edges, none short of tracks, and 0.1% of the die above 100%, with
732,967 um of wire, -55.2 ps of setup (TNS -837.8 ps) and -8.4 ps of hold.
Its tightest spot, 106% at (143.6, 141.4) to (145.9, 143.6) um, lies in the
estimator band west of the pyramid store's pin channel, where release 3.0
has its own.

Trial 4b, with 113.4 um for the estimator and 41.9 um for the east band,
showed that the east band needs that width. Its trial global route left
2,531 edges over the reserve and its first global route 4,017, with 112% at
(164.2, 161.9) um, 2.4% of the die above 100% and -291.9 ps of setup.

Commit d0b294b took trial 4a's bands and sets the derivative's place density
to 0.70 in its floorplan data, above the estimator band's row fill. The
mainline keeps 0.6. With the narrower estimator the middle channel between
the kernel pairs is 22.5 um wide (37.6 um in release 3.0), which leaves
2.5 um of rows between the two 10 um pin halos.

Every pin-side channel keeps 10 um. The tightest spots of every trial lie
over the strips or at the strips' pin channels, so no narrower channel was
tried. The kernel memories stay in two back-to-back pairs along the
estimator band's south edge. Stacked pairs were not tried, because the clock
gates of the pair whose pins face strip A's channel would stand about 40 um
from their pins, and a row of gates between the stacked pairs needs 639 rows,
more than the slot's 633.

Layout
------

The layout was built in ``build/vgc_compact`` from commit d0b294b with
``LAYOUT=vgc_compact`` and ``THREADS=8``, and its first global route equals
trial 4a's. Placement has 50,984 cells (8,325.5 um\ :sup:`2`) with 11,754
scan flops and 106 clock gates, and the final layout 59,592 placed cells,
taps and fill aside. The clock tree stage took 70 s and the route stage 88 s.
The router's detailed route and the ECO stage left no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Gcell edges over the routing reserve
   * - placement, with its trial global route
     - +17.6
     -
     - 425
   * - global route, before repair
     - -55.2 (TNS -837.8)
     - -8.4
     - 136, all with free tracks
   * - global route, after repair
     - +24.1
     - +10.1
     -
   * - final, routed and extracted
     - +47.7
     - +10.5
     - 0 routing violations

The floorplan stage reports the outline and bands:

.. code-block:: text

   scan netlist cell area  7750.6 um2
   macro area              16501.2 um2
   die                     247.968 x 173.070 um
   core                    245.808 x 170.910 um, 633 rows
   utilization             57.73 %
   bands                   west 29.5, strip A at 30.6, estimator 50.9 to 160.3, strips B and C at 160.3, east from 200.9 um
   kernel middle channel   22.5 um

The final cells take 1,414, 5,376 and 2,419 um\ :sup:`2` in the west,
estimator and east bands, on 3,996, 7,782 and 5,533 um\ :sup:`2` of rows,
which fills them to 35.4%, 69.1% and 43.7%, 53.2% in all.

``make own-checks LAYOUT=vgc_compact`` passed on the final layout:

.. code-block:: text

   PASS slvt_share: 11.42 % of 59592 cells are SLVT, limit 35 %
   PASS scan_chains: 16 chains traced through 11754 scan flops
   PASS insertion_SS: every clock arrival at most 350 ps, the latest 270.9 ps
   PASS insertion_FF: every clock arrival at most 350 ps, the latest 159.6 ps
   PASS insertion_TT: every clock arrival at most 350 ps, the latest 199.2 ps
   PASS memory_slew_SS: nine memory clock pins in 3 modes, the largest slew 57.8 ps
   PASS memory_slew_TT: nine memory clock pins in 3 modes, the largest slew 39.9 ps
   PASS memory_slew_FF: nine memory clock pins in 3 modes, the largest slew 30.7 ps
   PASS outline: die 247.968 x 173.070 um at 1.4328 to 1, vgc_compact wants 247.968 x 173.070 um within the slot of 248.000 x 173.070 um
   PASS utilization: 61.18 % (cells 9202.7 um2, memories 16501.2 um2), vgc_compact's band 56 to 64 %
   floorplan check of vgc_compact: 13 of 13 items hold, 0 open, 0 failed
   PASS regfile_SS: 2076 named cells, 754.00 um2, worst read and bypass slack 107.6 ps
   PASS regfile_FF: 2076 named cells, 754.00 um2, worst read and bypass slack 57.1 ps

The scan shift simulation and the reset check on the RTL and the final
netlist passed too, with chains of 438 to 755 flops. The register file's
worst setup paths at SS, from its report:

.. code-block:: text

   read    setup    179.4       156  u_estimator.u_sequencer.read_entry[0]$_DFF_P_/QN -> u_estimator.u_regfile.operand[13]$_DFF_P_/D
   bypass  setup    201.4       156  u_estimator.u_recombine.coarse_tag_entry[14]$_DFF_P_/QN -> u_estimator.u_regfile.operand[127]$_DFF_P_/D

The memory clock report of the routed and extracted layout gives the
memory pins -6.5 to +17.0 ps from the mean of their registers at SS, the
latest at 265.3 ps, and the worst enable setup +119.4 ps, at the glare map.
The least hold into a memory is +12.7 ps at FF, at the ``wd_in[58]`` pin of
kernel memory 3, and +61.4 ps at SS. The memory clock gates stand 2.5 to
10.9 um from their pins, as in release 3.0.

The views report 1,278 spare cells in 61 clusters, 2.14% of the placed
cells, of the same kinds as in release 3.0, with 114 spare flops (8 on
``axil_clk`` and 106 on ``core_clk``):

.. code-block:: text

   distance from each of 58314 logic cells to its nearest cluster
      50th percentile    6.7 um (_053264_)
      90th percentile   13.7 um (_067367_)
      99th percentile   28.3 um (_068512_)
     100th percentile   33.5 um (hold23465)
     98.03% within 25 um

The farthest cells lie at x 147.5 to 149.8 um and y 128 to 129 um, in the
register file's read region, where no cluster stands.

``make compare-pin-order LAYOUT=vgc_compact`` held the hand-off LEF against
release 1.1's and passed, with 356 pins, the signal pins on the same edges
in the same order (west 100, east 100, north 120, south 34) and 2 supply
pins. A sign-off run of ``signoff/vgc_compact_1200.toml`` with the groups
frozen, goals, placement, macros, grid, slack, clocks and electrical alone
passed placement, grid, macros, frozen (ports and pin order), electrical,
slack (54 of 54) and clocks (24 of 24). The goals on the die passed, with the
die at 42,916 um\ :sup:`2`, the core at 42,011 um\ :sup:`2`, setup at
+47.8 ps and hold at +10.0 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Compact derivative
   * - die
     - 276.912 x 173.070 um, 47,925 um\ :sup:`2`
     - 247.968 x 173.070 um, 42,916 um\ :sup:`2`
   * - core
     - 274.752 x 170.910 um
     - 245.808 x 170.910 um
   * - starting utilization (floorplan stage)
     - 51.65%
     - 57.73%
   * - utilization of the final layout
     - 55.0% (sign-off)
     - 61.18% (floorplan check)
   * - row fill, west, estimator and east band
     - 28.8%, 54.6%, 30.8%, 41.5% in all
     - 35.4%, 69.1%, 43.7%, 53.2% in all
   * - setup and hold, final, router's timing at 0.833 ns
     - +28.4 and +10.1 ps
     - +47.7 and +10.5 ps
   * - latest clock arrival with the memory pins, SS, TT and FF
     - 270.5, 203.2 and 165.0 ps
     - 270.9, 199.2 and 159.6 ps
   * - SLVT share
     - 7.03% of 60,334 cells
     - 11.42% of 59,592 cells
   * - cell area, taps and fill aside (sign-off)
     - 9,195.6 um\ :sup:`2`
     - 9,209.6 um\ :sup:`2`
   * - register file, cells named for it
     - 754 um\ :sup:`2`
     - 754.00 um\ :sup:`2`
   * - register file, SS read and bypass setup
     - +119.5 and +161.6 ps
     - +179.4 and +201.4 ps
   * - register file, SS read and bypass hold
     - +122.7 and +115.8 ps
     - +122.8 and +107.6 ps
   * - register file, FF read and bypass hold
     - +55.3 and +60.3 ps
     - +59.2 and +57.1 ps
   * - memory pins against their registers' mean, SS
     - -16.7 to +17.5 ps
     - -6.5 to +17.0 ps
   * - worst enable setup of a memory clock gate, SS
     - +174.6 ps
     - +119.4 ps (glare map)
   * - least hold into a memory, FF
     - +15.7 ps
     - +12.7 ps
   * - largest memory pin slew, SS, TT and FF
     - 57.6, 39.7 and 30.4 ps
     - 57.8, 39.9 and 30.7 ps
   * - spare cells
     - 1,366 in 65 clusters, 2.26%
     - 1,278 in 61 clusters, 2.14%
   * - logic cells within 25 um of a cluster, farthest
     - 97.59%, 46.0 um
     - 98.03%, 33.5 um
   * - first global route, edges over the reserve and tightest spot
     - 120, 105% at (166.4, 150.5) um
     - 136, 106% at (143.6, 141.4) um
   * - wire at the first global route
     - 745,600 um
     - 732,967 um

The derivative has 5,009 um\ :sup:`2` (10.5%) less die than release 3.0
and 14 um\ :sup:`2` more cells. Its setup slack in the flow is 19.3 ps
larger, with the lanes wholly in the east band and the register file almost
wholly in the estimator band, while the SLVT share rose by 4.4 points and the
worst memory enable lost 55.2 ps of its margin.

Sign-off
--------

The derivative's layout of commit d0b294b was judged by whole sign-off
runs with ``--record``, one at a time, the 1.2 GHz grade first. Commit
db80f03 records their figures. Both passed, the goals on the slot and on
power included:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   figures: ... die_area_um2=42916 core_area_um2=42011 cell_area_um2=9209.6 wire_length_um=6.1695e+05 power_mw=48.643 period_ns=0.833 setup_slack_ns=0.047801 hold_slack_ns=0.010019 ...
   SIGNOFF PASS vgc_compact_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=47.611 period_ns=0.909 setup_slack_ns=0.1238 hold_slack_ns=0.010019 ...
   SIGNOFF PASS vgc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 3.0, 1.1 and 1.2 GHz
     - Compact derivative, 1.1 and 1.2 GHz
   * - power at the workload (estimate)
     - 47.8 and 48.9 mW
     - 47.6 and 48.6 mW, of which 36.8 and 36.9 mW in the memories
   * - setup at SS, func
     - +111.6 and +35.6 ps
     - +123.8 and +47.8 ps
   * - hold, every mode, at SS, TT and FF
     - +27.9, +16.8 and +10.1 ps
     - +20.0, +16.3 and +10.0 ps
   * - scan shift and capture setup at SS
     - +619.4 and +2,641.9 ps
     - +644.6 and +2,581.2 ps
   * - static IR drop (estimate)
     - 0.69% and 0.74%
     - 1.03% (7.2 mV) and 1.12% (7.8 mV)
   * - clock skew, port skew, register clock pin slew
     - 43.6, 20.7 and 33.0 ps
     - 39.9, 12.7 and 33.1 ps
   * - routed wire
     - 625,341 um
     - 616,947 um
   * - mutants killed, all and in control logic
     - 90% and 95%
     - 90% and 95%, the same four survivors

From a clean checkout of commit fc59ccb with an empty build folder, both
layouts were rebuilt, each final DEF byte for byte equal to the one judged
above (the mainline's to release 3.0's). The checkout then took commit
f6ea61c, which changes only the README and the recorded figures, and
``make signoff SIGNOFF_FLAGS=--release`` ran the four configurations one at
a time with the release bars, each layout's own checks and the ECO stage's
refusal tests, and ended with status 0:

.. code-block:: text

   SIGNOFF PASS vgc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_compact_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run's record check passed 19 of 19 items against the recorded
figures.

The static drop rose from 0.74% to 1.12% at 1.2 GHz on the 10.4% smaller
die and stays within the 3% limit. Where on the grid the worst drop lies
was not examined.

What failed or went unchecked
-----------------------------

- Trials 1 and 2 failed at the first global route and trial 4b at the
  placement's trial global route and the first global route. Trial 3 was
  judged at placement only. None of them was routed in detail.
- Stacked kernel pairs and pin-side channels narrower than 10 um were not
  tried, for the reasons given above, so the width that they could save is
  not known.
- Trials 4a and 4b ran at ``THREADS=7``. The layout was built at
  ``THREADS=8`` and its first global route equals trial 4a's, but the other
  trials were not repeated at eight threads.
- The middle channel between the kernel pairs keeps only 2.5 um of rows
  between its pin halos. Which logic and spare cells stand there was not
  examined.
- The floorplan stage's comparison with release 1.1's footprint was seen to
  stop once, on a copy of the footprint with the level-0 store moved one
  site east, in a run outside the build. No test in the make file repeats
  it.
- Every timing figure through a memory rests on the memories'
  typical-only views and is an estimate.
