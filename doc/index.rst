Alderney-VGC
============

Alderney-VGC is the veiling-glare correction block of one ISP pipe, built
flat on ASAP7 in two speed grades of one layout, at 1.1 GHz and 1.2 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   floorplan
   integration
   verification
   design_review
