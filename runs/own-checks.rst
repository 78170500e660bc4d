Project checks on the signed-off layout
=======================================

The project's own checks ran on the final layout of the whole sign-off that
passed (commit 65163bd for the RTL, constraints and flow), through the
targets that ``make own-checks`` calls. Every one passed:

.. code-block:: text

   PASS slvt_share: 7.50 % of 58466 cells are SLVT, limit 35 %
   PASS scan_chains: 16 chains traced through 11637 scan flops
   PASS scan_shift: 16 chains of 11637 flops, flush and 1496 pseudo-random bits a chain arrive intact after each chain's length
   PASS reset_x: every control output known for 400 cycles after release      (RTL)
   PASS reset_x: every control output known for 400 cycles after release      (final netlist)
   PASS insertion_SS: every clock arrival at most 350 ps, the latest 268.6 ps
   PASS insertion_FF: every clock arrival at most 350 ps, the latest 159.9 ps
   PASS insertion_TT: every clock arrival at most 350 ps, the latest 198.6 ps
   PASS outline: die 276.912 x 173.070 um, 1.6000 to 1
   PASS pin_sides: stream in west, stream out east, AXI4-Lite, clocks and resets north, scan south
   PASS signal_layers: 0 pins and 0 nets above M7
   PASS regfile_SS: 2076 named cells, 754.24 um2, worst read and bypass slack 70.1 ps
   PASS regfile_FF: 2076 named cells, 754.24 um2, worst read and bypass slack 28.7 ps

The insertion check read the routed database and its extraction, one corner
a session. The floorplan check's other items (rows, utilization 54.32%,
strip orientation and span, keep-outs, scan chains) passed as well.

Register file
-------------

The report counts the instances named ``u_estimator.u_regfile.*`` and,
separately, the unnamed logic that drives only the file, since synthesis
gives its multiplexers and buffers generic names.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - named cells (2,028 flops, 48 clock gates)
     - 2,076, 754.2 um\ :sup:`2`
     - same
   * - with the logic that drives only the file
     - 8,516, 1,583.1 um\ :sup:`2`
     - same
   * - worst read setup, hold (ps)
     - +121.8, +112.0
     - +485.6, +47.6
   * - worst bypass setup, hold (ps)
     - +151.9, +70.1
     - +494.7, +28.7

Both corners read the same extraction, since ASAP7 has one set of RC rules.
The clock-path slew check was not written, because neither constraint file
sets a maximum transition on clock paths.
