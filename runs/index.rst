Runs
====

Each run below starts from the placed database unless it says otherwise.
Slacks are the worst over both modes at the slow and the fast corner, in ps,
from the router's estimates up to global routing and from extraction after
it. Overflow counts gcell edges short of real tracks, with the edges over
the routing reserve in brackets. Area is the cell area with taps, clock
trees and hold buffers. Runs on the work tree before a commit name the
commit that took their result.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Commit
     - Record
   * - clock trees, memories on leaf-master buffers
     - clock trees, before repair
     - -66.6
     -
     - -105.0
     -
     -
     -
     - before afa2a13
     - :doc:`clock-tree`
   * - memories on own buffers, delay chain on axil_clk
     - clock trees, before repair
     - -67.7
     - -532.8
     - -23.2
     -
     -
     -
     - before afa2a13
     - :doc:`clock-tree`
   * - hold margin 20 ps, functional constraints
     - clock trees, repaired
     - +25.4
     - 0
     - +15.3 (func)
     -
     -
     -
     - before afa2a13
     - :doc:`hold-repair`
   * - hold margin 10 ps, functional constraints
     - clock trees, repaired
     - +25.4
     - 0
     - -31.0 (shift)
     -
     -
     -
     - before afa2a13
     - :doc:`hold-repair`
   * - hold in both modes
     - clock trees, repaired
     - +25.4
     - 0
     - +10.0
     -
     -
     -
     - before afa2a13
     - :doc:`hold-repair`
   * - trunk on M6 and M7, whole flow
     - GDS
     - +54.1
     - 0
     - +3.9 (routed), +7.8 (filled)
     - 0 (44)
     - 0
     - 25,524
     - afa2a13
     - :doc:`first-route`
   * - routing reserve from 0.10 to 0.35
     - global route
     -
     -
     -
     - 0 (1 to 5,735)
     -
     - 25,257
     - 322feea
     - :doc:`global-route-reserve`
   * - sign-off slack, electrical, clocks
     - sign-off timing
     - +62.1
     - 0
     - +4.1
     -
     -
     -
     - afa2a13
     - :doc:`signoff-timing`
   * - whole sign-off
     - sign-off
     - +62.1
     - 0
     - +4.1
     -
     - 0
     - 8,878 without taps and fill, 54.4% utilisation
     - 322feea
     - :doc:`signoff-full`
   * - sign-off timing and layout after an RTL change
     - sign-off
     - +47.6
     - 0
     - -9.9 (shift FF)
     -
     - 0
     -
     - 7c210c2
     - :doc:`eco`
   * - ECO stage, scan enable tree repaired
     - GDS
     - +53.9
     - 0
     - -6.7 routed, +10.3 after the ECO
     - 0 (9)
     - 0
     - 25,526
     - b8f0e53
     - :doc:`eco`
   * - whole sign-off on 2244c6f
     - sign-off
     - +56.3
     - 0
     - +10.0
     -
     - 0
     - 8,880 without taps and fill
     - 2244c6f
     - :doc:`signoff-recorded`
   * - whole sign-off, recorded
     - sign-off
     - +44.3
     - 0
     - +7.0
     - 0 (3)
     - 0
     - 9,009 without taps and fill, 54.6% utilisation
     - 2ecc5b4
     - :doc:`signoff-recorded`
   * - whole sign-off after the pending list was emptied
     - signed off
     - +44.3
     - 0
     - +7.0
     - 0 (3)
     - 0
     - 9,009 without taps and fill, 54.6% utilisation
     - 65163bd
     - :doc:`signoff-recorded`
   * - release 1.0, clean checkout, three timing modes
     - signed off, release run
     - +36.6
     - 0
     - +9.8
     - 0 (20)
     - 0
     - 8,991 without taps and fill, 54.6% utilisation
     - a2f2906
     - :doc:`release`
   * - correction bypass ECO, first edits (cones to release nets by name)
     - ECO layout, equivalence failed on 3 registers
     - +26.7
     - 0
     - +9.9
     -
     - 0
     -
     - before 12926b6
     - :doc:`eco-bypass`
   * - correction bypass ECO, release 1.1, clean checkout
     - signed off, release run
     - +36.6
     - 0
     - +9.8
     -
     - 0
     - 8,996 without taps and fill, 54.6% utilisation
     - 14237d2
     - :doc:`eco-bypass`
   * - 1.2 GHz, first layout, pins from the pin placer
     - GDS, frozen check failed on 345 moved pins
     - +23.1
     - 0
     - +9.0
     -
     - 0
     - 25,694 with the memories, 55% utilisation
     - before 27133e8
     - :doc:`speed-1200`
   * - 1.2 GHz, pins from the release 1.1 footprint
     - GDS
     - +30.6
     - 0
     - +8.4
     - 0 (17)
     - 0
     - 25,748 with the memories, 55% utilisation
     - 27133e8
     - :doc:`speed-1200`
   * - release 2.0, clean checkout, both grades
     - signed off at 1.1 and 1.2 GHz
     - +35.4 (1.2 GHz), +111.4 (1.1 GHz)
     - 0
     - +7.3
     -
     - 0
     - 9,102 without taps and fill, 54.8% utilisation
     - 4aea386
     - :doc:`speed-1200`
   * - 65 spare clusters chosen by the cells they reach
     - global route, then final
     - -283.8 (global route), -2.1 (final)
     - -6,530.3, -4.2
     - +10.4
     - (1,204 at placement)
     - 0
     - 56% utilisation (router)
     - before 9d5601f
     - :doc:`spare-cells`
   * - 65 spare clusters chosen by logic area, tie nets named as their cells
     - final; sign-off's netlist reader refused it
     - +39.2
     - 0
     - +10.2
     - 0 (9 at placement)
     - 0
     -
     - before 9d5601f
     - :doc:`spare-cells`
   * - release 2.1, spare cells, tie nets renamed
     - signed off at 1.1 and 1.2 GHz
     - +36.0 (1.2 GHz), +112.0 (1.1 GHz)
     - 0
     - +7.6
     - 0 (9 at placement)
     - 0
     - 9,137 without taps and fill, 54.9% utilisation
     - 9d5601f
     - :doc:`spare-cells`
   * - release 2.2, metal-only map hold ECO on release 2.1
     - signed off at 1.1 and 1.2 GHz
     - +36.0 (1.2 GHz), +112.0 (1.1 GHz)
     - 0
     - +8.6
     - 0
     - 0
     - the base's cells, 17 spares used
     - 6d96951
     - :doc:`eco-hold`
   * - memory clock trial, an ICGx5 at each memory
     - clock trees, repaired
     - +29.1
     - 0
     - +9.6
     -
     -
     -
     - 331c939
     - :doc:`power`
   * - release 3.0 base layout, memory and logic clock gates, spare cells
     - GDS
     - +28.4
     - 0
     - +3.7 (routed), +10.1 (final)
     - 0 (308 at placement)
     - 0
     - 25,842 with the memories, 55% utilisation
     - aa8a67b
     - :doc:`power`
   * - release 3.0, whole sign-off at 1.2 GHz (48.9 mW)
     - signed off at 1.2 GHz
     - +35.6
     - 0
     - +10.1
     -
     - 0
     - 9,196 without taps and fill, 55.0% utilisation
     - aa8a67b
     - :doc:`power`
   * - release 3.0, whole sign-off at 1.1 GHz (47.8 mW)
     - signed off at 1.1 GHz
     - +111.6
     - 0
     - +10.1
     -
     - 0
     - 9,196 without taps and fill, 55.0% utilisation
     - aa8a67b
     - :doc:`power`
   * - release 3.0, release run of both grades from a clean checkout
     - signed off at both grades, release bars
     - +111.6 and +35.6
     - 0
     - +10.1
     -
     - 0
     - 9,196 without taps and fill, 55.0% utilisation
     - 3b8d0ec
     - :doc:`power`
   * - compact derivative, trial 1, bands of 30.0, 116.8 and 38.0 um,
       place density 0.6
     - global route, stopped in repair
     - -231.6
     - -12,158.9
     -
     - 0 (2,166)
     -
     -
     - d1e628b
     - :doc:`compact`
   * - compact derivative, trial 2, trial 1's bands at place density 0.70
     - detailed route, stopped
     - -175.0 (global route), -154.3 (after repair)
     - -5,803
     -
     - (2,865)
     -
     -
     - before d0b294b
     - :doc:`compact`
   * - compact derivative, trial 4a, bands of 29.5, 109.4 and 45.9 um,
       place density 0.70, seven threads
     - global route
     - -55.2
     - -837.8
     - -8.4
     - 0 (136)
     -
     -
     - before d0b294b
     - :doc:`compact`
   * - compact derivative, trial 4b, bands of 29.5, 113.4 and 41.9 um,
       place density 0.70, seven threads
     - global route
     - -291.9
     -
     -
     - (4,017)
     -
     -
     - before d0b294b
     - :doc:`compact`
   * - release 3.1, compact derivative layout, trial 4a's floorplan
     - GDS
     - +47.7
     - 0
     - +10.5
     - 0 (425 at placement, 136 at global route)
     - 0
     - 9,210 without taps and fill, 61.2% utilisation
     - d0b294b
     - :doc:`compact`
   * - release 3.1, compact derivative, whole sign-off at 1.2 GHz (48.6 mW)
     - signed off at 1.2 GHz
     - +47.8
     - 0
     - +10.0
     -
     - 0
     - 9,210 without taps and fill, 61.2% utilisation
     - d0b294b
     - :doc:`compact`
   * - release 3.1, compact derivative, whole sign-off at 1.1 GHz (47.6 mW)
     - signed off at 1.1 GHz
     - +123.8
     - 0
     - +10.0
     -
     - 0
     - 9,210 without taps and fill, 61.2% utilisation
     - d0b294b
     - :doc:`compact`
   * - release 3.1, release run of both layouts at both grades from a clean
       checkout
     - signed off, release bars, four configurations
     - +111.6 and +35.6 (mainline), +123.8 and +47.8 (derivative)
     - 0
     - +10.1 and +10.0
     -
     - 0
     - 9,196 and 9,210 without taps and fill
     - f6ea61c
     - :doc:`compact`
   * - 4K derivative, trial 1: no rows between facing pin channels
     - floorplan
     -
     -
     -
     -
     -
     - lower-bank clock gates 10.8 and 44.4 um from their pins
     - before baba2f0
     - :doc:`derivative_4k`
   * - 4K derivative, trial 2: 5.4 um of rows between facing channels,
       stacked banks abutted
     - routed, ECO stage
     - +17.5 at global route, +26.6 routed
     - 0
     - +9.8
     - 0 (3 over the reserve)
     - 3 (M4 spacing at the bank seams)
     - 19,600 with memories, 56% utilisation
     - before baba2f0
     - :doc:`derivative_4k`
   * - 4K derivative, trial 3: two rows between stacked banks
     - routed, ECO stage, fill, GDS
     - +6.8 at global route, +35.6 routed
     - 0
     - +7.7
     - 0 (0 over the reserve)
     - 0
     - 19,611 with memories, 56% utilisation
     - baba2f0
     - :doc:`derivative_4k`
   * - 4K derivative, sign-off's timing and layout groups at 1.2 GHz
     - signed off in part (no bench yet)
     - +39.2
     - 0
     - +9.5
     -
     - 0
     - 8,923 without taps and fill
     - baba2f0
     - :doc:`derivative_4k`
   * - release 3.2, 4K derivative, whole sign-off at 1.1 GHz (50.6 mW)
     - signed off at 1.1 GHz
     - +115.2
     - 0
     - +9.5
     -
     - 0
     - 8,923 without taps and fill, 55.9% utilisation
     - baba2f0
     - :doc:`derivative_4k`
   * - release 3.2, 4K derivative, whole sign-off at 1.2 GHz (51.6 mW)
     - signed off at 1.2 GHz
     - +39.2
     - 0
     - +9.5
     -
     - 0
     - 8,923 without taps and fill, 55.9% utilisation
     - baba2f0
     - :doc:`derivative_4k`
   * - release 3.2, release run of the 4K derivative at both grades from a
       clean checkout, the released layouts rebuilt byte for byte
     - signed off, release bars, two configurations
     - +115.2 and +39.2
     - 0
     - +9.5
     -
     - 0
     - 8,923 without taps and fill
     - 5e68b7f
     - :doc:`derivative_4k`
   * - release 3.3, 4K derivative with band-end spare clusters, whole
       sign-off at 1.1 GHz (50.7 mW)
     - whole sign-off passed at 1.1 GHz
     - +105.7
     - 0
     - +7.9
     - 0 (first global route)
     - 0
     - 8,982 without taps and fill, 56.1% utilisation
     - dcdf505
     - :doc:`derivative_4k`
   * - release 3.3, 4K derivative with band-end spare clusters, whole
       sign-off at 1.2 GHz (51.7 mW)
     - whole sign-off passed at 1.2 GHz
     - +29.7
     - 0
     - +7.9
     - 0 (first global route)
     - 0
     - 8,982 without taps and fill, 56.1% utilisation
     - dcdf505
     - :doc:`derivative_4k`
   * - release 3.3, release run of the 4K derivative from a clean
       checkout, the mainline and compact layouts rebuilt byte for byte
     - release bars, two configurations
     - +105.7 and +29.7
     - 0
     - +7.9
     -
     - 0
     - 8,982 without taps and fill
     - 4b89543
     - :doc:`derivative_4k`
   * - release 3.3, mainline from the mended RTL, first run
     - ECO stage
     - -95.9
     - -287.6
     - +10.0
     -
     - 0
     -
     - before 0bcbe70
     - :doc:`mends`
   * - release 3.3, mainline with the register file entries moved into the
       estimator band before stitching
     - ECO stage
     - +27.9
     - 0
     - +7.4
     -
     - 0
     -
     - 0bcbe70
     - :doc:`mends`
   * - release 3.3, compact derivative, ECO stage repairing setup to zero
     - ECO stage
     - +0.9
     - 0
     - +10.0
     -
     - 0
     -
     - before 0bcbe70
     - :doc:`mends`
   * - release 3.3, compact derivative, ECO stage repairing to 10 ps
     - ECO stage
     - +8.2
     - 0
     - +10.0
     -
     - 0
     -
     - 0bcbe70
     - :doc:`mends`
   * - release 3.3, mainline with the kept reset bypass net
     - ECO stage
     - +26.7
     - 0
     - +10.1
     -
     - 0
     - 9,218.7 without taps and fill
     - b7b4a6c
     - :doc:`mends`
   * - release 3.3, compact derivative with the kept reset bypass net
     - ECO stage
     - +9.8
     - 0
     - +10.1
     -
     - 0
     - 9,264.9 without taps and fill
     - b7b4a6c
     - :doc:`mends`
   * - release 3.3, 4K derivative with the kept reset bypass net
     - ECO stage
     - +26.1
     - 0
     - +10.0
     -
     - 0
     - 8,887.6 without taps and fill
     - b7b4a6c
     - :doc:`mends`
   * - release 3.3, mainline, whole sign-off at 1.1 GHz (47.7 mW)
     - whole sign-off passed at 1.1 GHz
     - +106.7
     - 0
     - +9.5
     -
     - 0
     - 9,225.9, sign-off's cell area
     - 685f17f
     - :doc:`mends`
   * - release 3.3, mainline, whole sign-off at 1.2 GHz
     - stopped unfinished (25 checks passed); figures from the figure checks
     - +30.7
     - 0
     - +9.5
     -
     - 0
     -
     - 685f17f
     - :doc:`mends`
   * - release 3.3, 4K derivative, whole sign-off at 1.1 GHz (50.8 mW)
     - whole sign-off passed at 1.1 GHz
     - +108.7
     - 0
     - +9.7
     -
     - 0
     - 8,902.2, sign-off's cell area
     - 685f17f
     - :doc:`mends`
   * - release 3.3, 4K derivative, whole sign-off at 1.2 GHz (51.8 mW)
     - whole sign-off passed at 1.2 GHz
     - +32.7
     - 0
     - +9.7
     -
     - 0
     - 8,902.2, sign-off's cell area
     - 685f17f
     - :doc:`mends`
   * - release 3.3, compact derivative, whole sign-off at both grades
     - stopped unfinished (20 and 11 checks passed)
     -
     -
     -
     -
     -
     -
     - 685f17f
     - :doc:`mends`
   * - release 3.3, release runs of the six configurations from a clean
       checkout, the three layouts rebuilt byte for byte
     - signed off, release bars, six configurations
     - +106.7 and +30.7; +92.9 and +16.9; +108.7 and +32.7
     - 0
     - +9.5; +8.6; +9.7
     -
     - 0
     - 9,225.9; 9,272.2; 8,902.2, sign-off's cell area
     - df60278
     - :doc:`mends`

The project's own checks on the signed-off layout are in
:doc:`own-checks`, those of release 1.0 in :doc:`release`, and those of both
layouts of release 1.1 in :doc:`eco-bypass`, those of release 2.0 in
:doc:`speed-1200`, those of releases 2.1 and 2.2 in :doc:`spare-cells`
and :doc:`eco-hold`, those of release 3.0 in :doc:`power`, those of the
compact derivative of release 3.1 in :doc:`compact`, and those of the 4K
derivative of release 3.2 in :doc:`derivative_4k`.

.. toctree::
   :hidden:

   clock-tree
   hold-repair
   first-route
   global-route-reserve
   signoff-timing
   signoff-full
   eco
   signoff-recorded
   own-checks
   release
   eco-bypass
   speed-1200
   spare-cells
   eco-hold
   power
   compact
   derivative_4k
   mends
