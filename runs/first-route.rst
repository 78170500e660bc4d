First route
===========

The flow ran from the placed database to the GDS in about two minutes on
eight threads: 44 s for the clock trees and their repair, 32 s for global
routing, repair and detailed routing, 11 s for fill and extraction and 11 s
for the GDS merge. Global routing reserved a quarter of each layer's tracks
on M2 to M7.

.. code-block:: text

   GRT-9038  Overflow of the first routes: 27043 tracks on 14469 gcell edges
   GRT-9038  Overflow: 44 tracks on 44 gcell edges, 0 edges short of tracks.
   GRT-9010  44 gcell edges exceed the adjusted capacity by 44 tracks; all have free tracks.
   GRT-9011  Tightest area (166.4, 150.5) (168.7, 152.8) um: 101% of what detailed routing can fill
   DRT-0199  Number of violations = 0.

No gcell edge is short of real tracks. The 44 edges, 13 after repair, only
pass into the reserved quarter. The tightest gcell lies at the north end of
the pyramid store's pin side, where the estimator's wires enter the strips'
channel. The detailed router was clean after its fifth iteration, so the
bands of the floorplan were left as they are.

Setup was lost on the global routes and won back by repair on them.
Extraction after detailed routing gave more than the estimate.

.. list-table::
   :header-rows: 1

   * - Point
     - Worst setup (ps)
     - Setup TNS (ps)
     - Worst hold (ps)
     - Hold TNS (ps)
     - Cell area (um\ :sup:`2`)
   * - placement
     - +10.8
     - 0
     -
     -
     - 24,821
   * - clock trees, repaired
     - +25.7
     - 0
     - +10.0
     - 0
     - 25,257
   * - global routes
     - -5.5
     - -13.9
     - -7.9
     - -23.0
     - 25,257
   * - global routes, repaired
     - +46.0
     - 0
     - +10.1
     - 0
     - 25,524
   * - detailed routes, extracted
     - +54.1
     - 0
     - +3.9
     - 0
     - 25,524
   * - filled, extracted again
     - +54.1
     - 0
     - +7.8
     - 0
     - 25,524

The slacks are the worst of the four scenes (both modes at the slow and the
fast corner, loaded together), and the cell area includes taps, the clock
trees and the hold buffers, at 54% of the core with the memories.
