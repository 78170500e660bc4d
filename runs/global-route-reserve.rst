Global routing reserve
======================

The first route reserved a quarter of the tracks on M2 to M7 and left 44
gcell edges over the reduced capacity, with no edge short of real tracks.
To see whether a smaller reserve would clear them, global routing alone was
run again on the same clock tree database with other reserves.

.. list-table::
   :header-rows: 1

   * - Reserve
     - Edges over the reduced capacity
     - Fullest gcell, of what detailed routing can fill
     - Die above 100%
     - Fullest place (um)
   * - 0.10
     - 1
     - 120%
     - 2.8%
     - (221.2, 153.9)
   * - 0.15
     - 3
     - 108%
     - 1.8%
     - (183.5, 168.7)
   * - 0.20
     - 19
     - 109%
     - 2.0%
     - (221.2, 165.3)
   * - 0.25
     - 44
     - 101%
     - 0.0%
     - (166.4, 150.5)
   * - 0.30
     - 1,997
     - 111%
     - 0.8%
     - (199.5, 134.5)
   * - 0.35
     - 5,735
     - 121%
     - 0.5%
     - (202.9, 124.3)

A smaller reserve only counts fewer edges over it, while the router packs
wires past what detailed routing can fill. A quarter gave the evenest load,
and its detailed route was clean, so it was kept. The crowded places at the
larger reserves lie in the east band between the glare map's pins and the
row cache, and at the smaller ones along the north edge of the east band.
The bands of the floorplan were left as they are.
