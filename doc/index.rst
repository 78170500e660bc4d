Alderney-VGC
============

Alderney-VGC is the veiling-glare correction block of one ISP pipe, built
flat on ASAP7 in two speed grades, at 1.1 GHz and 1.2 GHz. The mainline and
the compact derivative are two layouts of one design for frames up to 7680
x 4320. The 4K derivative is a second design built from the same sources
for frames up to 3840 x 2160.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   floorplan
   integration
   verification
   design_review
   releases
