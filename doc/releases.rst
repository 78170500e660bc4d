Releases
========

The releases below were signed off with the ``signoff`` command. Each
stays buildable from the commit in the table: from a clean checkout of that
commit with an empty build folder, the command that the table names
rebuilds the release's layouts and runs their sign-off. At commits 5e68b7f
and df60278, ``make signoff`` stops at the 4K derivative's synthesis, which
takes the mainline's sources there; ``make signoff-layout LAYOUT=NAME``,
started once for each layout, rebuilds and signs off each of them. The
design changes of each release are given in :doc:`specification`, and the
runs that decided them in the run records.

.. list-table::
   :header-rows: 1

   * - Release
     - Contents
     - Grades
     - Rebuilt from, with ``make signoff`` unless named
   * - 1.0
     - revision 1, the first layout (RTL of commit 43b116a)
     - 1.1 GHz
     - a2f2906, and 5a42781 with release 1.1
   * - 1.1
     - revision 2, the correction bypass as a functional ECO on the layout
       of release 1.0
     - 1.1 GHz
     - 5a42781
   * - 2.0
     - revision 2 in the mainline, one layout built for 1.2 GHz
     - 1.1 and 1.2 GHz
     - c28667f
   * - 2.1
     - release 2.0 with 1,366 spare cells in 65 clusters in its base layers
     - 1.1 and 1.2 GHz
     - ea05d0d, with release 2.2
   * - 2.2
     - revision 3, the map hold, as a metal-only ECO on the spare cells of
       release 2.1
     - 1.1 and 1.2 GHz
     - ea05d0d
   * - 3.0
     - revision 3 in the mainline, memory and logic clock gates, a new base
       layout with spare cells
     - 1.1 and 1.2 GHz
     - 3b8d0ec
   * - 3.1
     - the release 3.0 layout unchanged and the compact derivative,
       ``vgc_compact``
     - 1.1 and 1.2 GHz
     - f6ea61c
   * - 3.2
     - the layouts of release 3.1 unchanged and the 4K derivative,
       ``vgc_4k``, with twelve memories
     - 1.1 and 1.2 GHz
     - 5e68b7f, with ``make signoff-layout LAYOUT=NAME`` for each of its
       three layouts
   * - 3.3
     - revision 3 with the mends of three RTL defects, and new layouts of
       the mainline and both derivatives
     - 1.1 and 1.2 GHz
     - df60278, with ``make signoff-layout LAYOUT=NAME`` for each of its
       three layouts; ffd48fa

Release 1.0
-----------

Release 1.0 is revision 1 of the block at 1.1 GHz. Its RTL is that of
commit 43b116a, and its outline is frozen at the die of the first sign-off.
The layout was rebuilt from a clean checkout of commit a2f2906 with an empty
build folder. The whole sign-off run on it, and the release run on the same
layout (``signoff run signoff/vgc.toml --release``), gave:

.. code-block:: text

   SIGNOFF PASS vgc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup and hold were met in the functional, shift and capture modes, and the
project's own checks passed on the same layout (run record, Release 1.0).

Release 1.1
-----------

Release 1.1 is release 1.0 with the correction bypass (revision 2), made as
a functional ECO on its routed database, with the RTL and testbench changes
as patches in ``eco/bypass``. The release 1.0 layout is built from the
release RTL (commit 43b116a) by the layout scripts of commit a2f2906, which
the ECO leaves unchanged. From a clean checkout of commit 14237d2 with an
empty build folder, ``make signoff`` rebuilt both layouts, the release 1.0
layout identical to the release build, and gave:

.. code-block:: text

   SIGNOFF PASS vgc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc_bypass: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on both layouts. The release run of the ECO
on the same layout, from commit 2d6864d, which adds the recorded figures
and changes no input of the layouts, gave:

.. code-block:: text

   SIGNOFF PASS vgc_bypass: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hand-off views of release 1.1 are those of the ECO layout.
``git checkout 5a42781 && make signoff`` rebuilds both of its layouts and
signs them off.

Release 2.0
-----------

Release 2.0 is the layout of the 1.2 GHz grade, signed off at both grades.
Its RTL, testbench and model are revision 2, the correction bypass that
release 1.1 added as an ECO, now in the mainline. No RTL changed for the
faster grade. From a clean checkout of commit 4aea386 with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--record`` built the layout, passed
the project's own checks and gave:

.. code-block:: text

   SIGNOFF PASS vgc: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The 1.2 GHz run of the same call failed only its gate-level check, whose
runs on the final netlist timed out while a second whole run shared the
machine. With every tool given twice its time (commit 3294150, which
changes no input of the layout), the 1.2 GHz configuration was run again on
the same layout:

.. code-block:: text

   SIGNOFF PASS vgc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release runs of both configurations on that layout, one at a time, from
commit 91c1faa, which adds the recorded figures and changes no input of the
layout, gave:

.. code-block:: text

   SIGNOFF PASS vgc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.0 rebuilds from commit c28667f.

Releases 2.1 and 2.2
--------------------

Release 2.1 is release 2.0 (revision 2) with 1,366 spare cells in 65
clusters in its base layers. Release 2.2 is revision 3, the map hold control
CTRL.HOLD (ID ``0x56474303``), made as a metal-only ECO on the spare cells
of release 2.1. The ECO put 17 spare cells to use, added, removed, resized
or moved no cell, left the fill unchanged and changed only the M2 to M7 and
V1 to V6 masks. Both releases are built for 1.2 GHz and signed off at 1.1
and 1.2 GHz, with release 1.1's ports, pins and outline. In release 2.2 the
mainline RTL, testbench and model stayed at revision 2, and revision 3 was
a set of patches in ``eco/hold/``.

From commit c4ebea8, whose layout inputs equal those of 9d5601f, the
release 2.1 layout and, from commit 6d96951 on, its metal-only ECO were
judged by whole sign-off runs with ``--record``:

.. code-block:: text

   SIGNOFF PASS vgc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc_hold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc_hold_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on both layouts, and the ECO's netlist was
proved equal to revision 3 (``make eco-equivalence ECO=hold``).

From a clean checkout of commit ea05d0d with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt both layouts, byte for byte the
same as those above, ran the four configurations one at a time with the
release bars, proved the ECO's netlist and ran the own checks on both
layouts. It passed:

.. code-block:: text

   SIGNOFF PASS vgc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_hold_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

``git checkout ea05d0d && make signoff`` rebuilds the release 2.1 base with
its metal-only ECO and signs both off at both grades.

Release 3.0
-----------

Release 3.0 is the power recovery of release 2.2. Revision 3 (the map hold
control, ID ``0x56474303``) is in the mainline RTL, testbench and model.
Each of the nine memories is clocked through a clock gate of its own on the
cycles that access it, the memory wrappers' read-data registers only on the
cycle after a read, and the lanes' multiplier pipelines only while the
estimate runs. The base layout is new, with release 1.1's ports, pins and
outline and 1,366 spare cells in 65 clusters. The run record of the power
recovery gives the power split before and after and each change's predicted
and measured saving.

The release 3.0 base layout, built from commit aa8a67b, was judged by
whole sign-off runs with ``--record``, one at a time, whose figures commit
3b8d0ec records:

.. code-block:: text

   SIGNOFF PASS vgc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The power goals passed at both grades: 47.8 mW at 1.1 GHz (goal 53.0) and
48.9 mW at 1.2 GHz (goal 55.0), from 76.6 and 80.3 mW in release 2.1. The
project's own checks and the ECO stage's refusal tests passed on the same
layout.

From a clean checkout of commit 3b8d0ec with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt the layout, byte for byte the same
as the one above, ran both configurations one at a time with the release
bars, then the own checks and the ECO stage's refusal tests. It passed:

.. code-block:: text

   SIGNOFF PASS vgc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 3.0 was thereby signed off, in place of release 2.2.

Release 3.1
-----------

Release 3.1 adds the compact derivative, ``vgc_compact``: the RTL,
testbench, constraints and ports of release 3.0 in a die of 247.968 x
173.070 um (42,916 um\ :sup:`2`, 10.4% less), with its own floorplan
(:doc:`floorplan`, Compact derivative) and run record. The mainline layout
of release 3.0 is unchanged. Both layouts come from one floorplan script
that holds each floorplan as data, and the mainline rebuilt with it gives a
final DEF byte for byte equal to release 3.0's, so its sign-off runs and
figures stand.

The derivative's layout, built from commit d0b294b, was judged by whole
sign-off runs with ``--record``, one at a time, whose figures commit
db80f03 records:

.. code-block:: text

   SIGNOFF PASS vgc_compact_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals on the slot passed at both grades (die 247.968 x 173.070 um,
42,916 um\ :sup:`2`), and so did the power goals: 47.6 mW at 1.1 GHz (goal
53.0) and 48.6 mW at 1.2 GHz (goal 55.0). The project's own checks and the
ECO stage's refusal tests passed on the derivative's layout.

From a clean checkout of commit fc59ccb with an empty build folder, both
layouts were built, the mainline byte for byte equal to release 3.0 and the
derivative to the layout above. The checkout then took commit f6ea61c,
which changes only the README and the recorded figures, and ``make signoff
SIGNOFF_FLAGS=--release`` ran the four configurations one at a time with
the release bars, each layout's own checks and the ECO stage's refusal
tests. It passed, with the record check at 19 of 19 items in each:

.. code-block:: text

   SIGNOFF PASS vgc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_compact_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 3.1 was thereby signed off: the mainline layout of release 3.0,
unchanged, and the compact derivative, each at both grades.

Release 3.2
-----------

Release 3.2 adds the 4K derivative, ``vgc_4k``, for frames up to 3840 x
2160, in which each 2048x39 store is made of two 256x64 banks, in its own
outline of 239.760 x 149.850 um. Its layout, built by the flow of commit
baba2f0 from the RTL of commit 889f529, was judged by whole sign-off runs
with ``--record``, one at a time, whose figures commit 5e68b7f records:

.. code-block:: text

   SIGNOFF PASS vgc_4k: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vgc_4k_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its goals passed at both grades: die 35,928 um\ :sup:`2` at 1.60 : 1,
twelve memories of 10,553.7 um\ :sup:`2`, 50.6 mW at 1.1 GHz (goal 53.0) and
51.6 mW at 1.2 GHz (goal 55.0). From a clean checkout of commit 61d5868 with
an empty build folder, the three layouts were built, the mainline's and the
compact derivative's byte for byte equal to release 3.1's. The checkout then
took commit 5e68b7f, and ``make signoff-layout LAYOUT=vgc_4k
SIGNOFF_FLAGS=--release`` passed, with the own checks and the ECO stage's
refusal tests:

.. code-block:: text

   SIGNOFF PASS vgc_4k: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_4k_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 3.2 was thereby signed off: the layouts of release 3.1, unchanged,
and the 4K derivative, each at both grades.

Release 3.3
-----------

Release 3.3 mends three defects of the RTL that the three designs share and
builds a new layout of each design from the mended RTL. A START decided one
cycle before a start-of-frame beat now leaves the map invalid and the frame
unchanged, as a stopped work does. The lanes' pipeline gate stays open four
cycles after a reset or an abort, since the operand and coefficient
registers still change for two edges after the sequencer is cleared. An
access offered as a core reset ends is answered and carried out from one
decision, since the window leaves a request raised during its reset until
it falls. The reset synchronizers keep the port's scan bypass term on a net
of its own, because a mux mapped with its consensus term had left the port
a structural path past the first stage. The bench shows each defect at the
ports, and the ``windows`` run keeps several AXI4-Lite writes outstanding,
which catches the 4K derivative's ``s_axil_wready`` mutant.

The release also closes release 3.2's listed misses at their causes. The
assertions that judge the design's own ordering are armed by a reset of the
specified 16 cycles, so every run of both benches passes from a random
start. The 4K derivative places spare clusters in its memory band's logic
ends, its outline and pins frozen against release 3.2's layout. Its bench
crosses the level-0 and map bank boundaries in one frame, the benches run
about 30% faster, and the pin order check takes release 1.1's pins from the
footprint in the repository.

The mainline's scan stage moves the register file entries that the first
placement leaves outside the estimator band to the middle of the file
before the chains are stitched, and the ECO stage repairs setup to the
stages' 10 ps margin. The run record of the RTL mends and new layouts of
release 3.3 gives the layouts.

Whole sign-off runs with ``--record`` wrote the release's figures. From a
clean checkout of commit df60278 with an empty build folder, the three
layouts then rebuilt byte for byte those of the record runs, and
``signoff run`` with ``--release`` judged each of the six configurations
with the release bars, its figures against the record. Every run passed,
and so did each layout's own checks and the ECO stage's refusal tests:

.. code-block:: text

   SIGNOFF PASS vgc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_compact_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_4k: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_4k_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 3.3 was thereby signed off, in place of release 3.2: the three
designs, each with a new layout and each at both grades.

Commit ffd48fa gives each layout's make its own source list, so ``make
signoff`` builds the 4K derivative from its own sources. From three clean
checkouts of that commit side by side, each with an empty build folder,
``make signoff LAYOUTS=NAME THREADS=5 SIGNOFF_FLAGS="--release -j 5"`` ran
for each layout, which starts the layout's make from the make of the
default layout as ``make signoff`` does. Each built its layout, passed both
grades with the record check against the release's figures, and passed its
own checks and the ECO stage's refusal tests (run record of the RTL mends
and new layouts of release 3.3):

.. code-block:: text

   SIGNOFF PASS vgc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_compact_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_4k: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vgc_4k_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

A single ``make signoff`` of the three layouts, one after the other, was not
run at that commit; it starts the same three makes in turn.
