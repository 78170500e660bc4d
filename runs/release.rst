Release 1.0
===========

Release 1.0 takes the signed-off block through the findings of a review of
what had landed (see the design review, Review of the signed-off block). The
RTL changed in four places (two array reads held in range, the register-file
assertions judged after reset, OVERRUN on a start-of-frame beat that meets
the start command). Capture became a third timing mode, which the flow
repairs beside the functional and shift modes at SS and FF, and the outline
was frozen at the die of the first sign-off. The bench gained the read-only
writes, the sweeps of requests that meet, and the close timing of the last
block row.

The release build was a clean clone of commit a2f2906 with an empty build
folder. ``make final`` built the layout from synthesis in about five
minutes, with no router violation after the ECO stage. ``make signoff
SIGNOFF_FLAGS=--record`` then ran the whole sign-off in 34 minutes and wrote
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 916 s
   PASS  clocks       24 of 24 items passed, 1840 s
   PASS  sdc          33 of 33 items passed, 1840 s
   PASS  mutants      2 of 2 items passed, 1921 s
   PASS  gatesim      24 of 24 items passed, 2048 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vgc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same ``make signoff`` failed once. The
floorplan check traced scan chain 0 only to its first flop, because timing
repair had placed a clock inverter (``CKINVDCx16``) on the chain, and the
check passed only buffers, inverters and delay cells. The scan shift
simulation of the same netlist had passed every chain. The check now passes
the clock inverters too (commit 1f77312), and ``make own-checks`` on the same
layout passed every item:

.. code-block:: text

   PASS slvt_share: 7.44 % of 58260 cells are SLVT, limit 35 %
   PASS scan_chains: 16 chains traced through 11637 scan flops
   PASS scan_shift: 16 chains of 11637 flops, flush and 1496 pseudo-random bits a chain arrive intact after each chain's length
   PASS reset_x: every control output known for 400 cycles after release      (RTL and final netlist)
   PASS insertion_SS: every clock arrival at most 350 ps, the latest 235.9 ps
   PASS insertion_FF: every clock arrival at most 350 ps, the latest 142.7 ps
   PASS insertion_TT: every clock arrival at most 350 ps, the latest 174.8 ps
   PASS outline: die 276.912 x 173.070 um (frozen 276.912 x 173.070), 1.6000 to 1
   PASS scan_chains: 16 chains of 428 to 748 flops, 0 flops off the chains
   PASS regfile_SS: 2076 named cells, 753.03 um2, worst read and bypass slack 140.3 ps
   PASS regfile_FF: 2076 named cells, 753.03 um2, worst read and bypass slack 59.4 ps

On the same layout and build folder, ``signoff run signoff/vgc.toml
--release`` ran from a clone of commit 577b5ce, which differs from a2f2906
only in the floorplan check, the tool notes and the recorded figures. It
took 41 minutes, compared its figures with the recorded ones, and ended:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2132 s
   PASS  power        4 of 4 items passed, 2332 s
   PASS  ir           2 of 2 items passed, 2481 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vgc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The DRC deck, as in every run, ran on a sample of 101 of the die's 504
windows, and its 53,481 markers lie in the 14 rules that stock blocks break
too.

Timing by mode
--------------

The worst hold path is the same in the three modes, since the clock trees
are shared and capture times the functional paths on the tester clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at SS, TT, FF (ps)
   * - func
     - +36.6
     - +30.2, +16.9, +9.8
   * - shift
     - +621.4
     - +30.2, +16.9, +9.8
   * - capture
     - +2,618.6
     - +30.2, +16.9, +9.8

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 65163bd
     - Release 1.0
   * - setup, func, SS
     - +44.3 ps
     - +36.6 ps
   * - hold, FF
     - +7.0 ps (func and shift)
     - +9.8 ps (every mode)
   * - setup, shift, SS
     - +757.9 ps
     - +621.4 ps
   * - capture
     - not timed
     - setup +2,618.6 ps, hold +9.8 ps
   * - latest clock arrival, SS
     - 268.6 ps
     - 235.9 ps
   * - clock skew, port skew
     - 42.1 and 13.4 ps
     - 32.3 and 16.0 ps
   * - synthesized cells
     - 45,008
     - 44,840
   * - placed cells
     - 58,466
     - 58,260
   * - cell area
     - 9,009 um2
     - 8,991 um2
   * - die
     - 276.912 x 173.070 um
     - the same, frozen
   * - power at the workload
     - 76.3 mW
     - 76.6 mW
   * - static IR drop
     - 1.52%
     - 1.51%
   * - blanking work at 8K
     - 126,070 from the start command, close not measured
     - 126,070 and a close of 3,374, 129,444 in all
   * - coverage, lines and branches
     - 99.76% and 99.56%
     - 99.76% and 99.71%
   * - mutants, all and control
     - 26 of 30 and 19 of 20
     - 26 of 30 and 19 of 20
   * - register file, worst read and bypass slack at SS and FF
     - +70.1 and +28.7 ps
     - +140.3 and +59.4 ps

Setup lost 7.7 ps in the functional mode, where the worst paths now run
through the squared-distance products of the zone unit in the sequencer
(``u_zone.distance`` to ``u_zone.partial``). The worst shift-mode path is
now the bound of one core period (909 ps) from ``core_rst_n`` to its reset
register, which the shift constraints keep from the functional mode; it is
met by 621.4 ps. Hold at FF gained 2.8 ps, on a path inside the AXI4-Lite
register bank (``u_axil.config_width``), and the capture mode adds no worse
hold path. The not-applicable checks of the sign-off name no freeze, no
antenna rules in the kit, no committed views to rebuild, no hardened
sub-block and no planted fault, so nothing was left out by them.
