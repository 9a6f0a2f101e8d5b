Release runs
============

Release 1.5
-----------

Release 1.5 is judged by one clean ``make signoff`` with the release bars
on release 1.4's layouts, with the ring clock's duty-cycle bound and the tile
views that carry the checks on ``scan_en`` (record: Ring clock phases and
scan_en views).

Clean run of 72931fa (S13, TS10 and TSQ3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 72931fa was cloned afresh, with an empty build folder and an empty
home folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran for
8,480 s and ended with exit status 0. CI ran beside it on eight other
processors for its first 17 minutes and passed (11 steps, 1,025 s).

.. code-block:: text

   SIGNOFF PASS kf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kf_top-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   FLAT_TIMING PASS, MODEL_FLAT PASS, CLOCK_TREE PASS, PINS PASS, FLOORPLAN kf_tile PASS,
   FLOORPLAN kf_top PASS, SCAN kf_tile PASS (96 chains), SCAN kf_top PASS (97 chains), on the
   released top (build/figures/) and on the fixed top (build/figures-eco2/)

The tile's GDS, the top's DEF and GDS and the fixed top's DEF equal release
1.4's byte for byte (MD5 a9a4b811..., 55d2b36c..., 6fe67a5a... and
694ca874...). The record items passed against runs/signoff.csv, whose top
rows hold the timing figures of the working runs TSD1 and TSD2. The top's
setup at SS is now +104.5 ps in shift, from ``scan_in[96]`` to the ring
chain's first register, against +115.0 ps in the functional mode before; its
hold, the fixed top's setup and hold and every other figure are release
1.4's, and each top has eight more timed endpoints, the tiles' ``scan_en``
pins. The check lists are in runs/signoff/ (``kf_tile_72931fa.txt``,
``kf_top_72931fa.txt``, ``kf_top-eco2_72931fa.txt``).

The model against flat check compared 15,278 slacks in each functional run
and 15,294 in each shift run, worst 1.9 ps, none timed in one view only.
Flat timing gave +23.8 ps of setup at SS and +10.0 ps of hold at FF in both
modes on the released top.

On the same build, after the run, ``make handoff`` (356 s with three jobs of
four threads) wrote the views with the delivered tile views and the bound in
the block's SDC files, and ``make handoff-readback`` passed:

.. code-block:: text

   kf_top      shift  SS        +104.5   +104.5     +38.1    +38.1
   kf_top-eco2 func   SS         +71.0    +71.0     +38.1    +38.1
   HANDOFF_READBACK PASS: 18 runs, worst difference 0.5 ps against 1.0 ps allowed

``make equiv-tile-final``, ``make equiv-top-final`` and ``make
equiv-top-eco`` gave EQUIVALENT, and ``make equiv-top-eco-released``
NOT-EQUIVALENT as it must.

A first clean run of commit 0de6580 was stopped after its tile sign-off,
when CI on the same commit failed its early-top step: the top's placed
database no longer built the delivered typical and fast views that the
early run reads. Commit 72931fa adds them to that step's prerequisites and
changes nothing that ``make signoff`` builds. Its tile run had also marked
the lock check not applicable, since that clone stood where the locked files
could not be found; in the second run the lock check passed at all three
levels.

Release 1.4
-----------

Release 1.4 is judged by one clean ``make signoff`` with the release bars
on the tile, the top and the fixed top: the first two are release 1.3's
layouts built again, the third the metal-only fix of the hit quality check
on the top (record: Hit quality check).

Clean run of 29d3563 (S12, TS9 and TSQ2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 29d3563 was cloned afresh, with an empty build folder and an empty
home folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran for
12,686 s and ended with exit status 0. The fixed top's layout,
synthesis and cases were built while the top was signed off, and the fixed
top was signed off while the top's own checks ran.

.. code-block:: text

   SIGNOFF PASS kf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kf_top-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   FLAT_TIMING PASS, MODEL_FLAT PASS, CLOCK_TREE PASS, PINS PASS, FLOORPLAN kf_tile PASS,
   FLOORPLAN kf_top PASS, SCAN kf_tile PASS (96 chains), SCAN kf_top PASS (97 chains), on the
   released top (build/figures/) and on the fixed top (build/figures-eco2/)

The tile's GDS and the top's DEF and GDS equal release 1.3's of the clean
run of 340abe2 byte for byte (top DEF MD5 55d2b36c..., GDS MD5
6fe67a5a...), and the fixed top's DEF equals TQ2's of the working build
(MD5 694ca874...). The record items of the tile and the top passed against
runs/signoff.csv, and the fixed top's against the row of the working run
TSQ1, whose power adds the eight tiles of the tile's run. The check lists
are in runs/signoff/ (``kf_tile_29d3563.txt``, ``kf_top_29d3563.txt``,
``kf_top-eco2_29d3563.txt``).

On the same build, after the run:

* ``make handoff`` passed in 1,483 s on four threads, with the fixed top's
  views in build/handoff/kf_top-eco2, and ``make handoff-readback`` passed:
  18 runs, the worst difference 0.5 ps against 1.0 ps allowed (the fixed
  top +71.0 ps setup at SS and +13.4 ps hold at FF, as sign-off).
* ``make equiv-top-eco``: ``Verdict: EQUIVALENT (exit 0)`` in 38 s. ``make
  equiv-top-eco-released``: ``Verdict: NOT-EQUIVALENT (exit 1)`` in 53 s,
  which the target requires. ``make equiv-tile-final`` and ``make
  equiv-top-final`` gave EQUIVALENT on release 1.3's netlists.
* ``make floorplan-check-eco-bad`` passed: with every pin named on its net
  before the fix, the floorplan check failed ``spare_changes`` on all 154
  pins. ``make sim-x-eco`` passed (no unknown control output in 880 cycles
  after reset).

=========================================  ==================  ==================
figure                                     TS8 (TR30)          TSQ2 (TQ2)
=========================================  ==================  ==================
top setup (SS) / hold (FF), sign-off       +115.0 / +13.4 ps   +71.0 / +13.4 ps
flat timing, func SS setup / FF hold       +23.8 / +10.0 ps    +23.8 / +10.2 ps
model against flat, worst difference       1.9 ps              1.9 ps
block root to flop / skew (SS)             444.4 / 43.9 ps     444.4 / 43.9 ps
top placed cells                           29,639              29,639
top wire length                            435,801 um          438,185 um
block power at the sign-off workload       159.65 mW           159.66 mW
=========================================  ==================  ==================

The release run took 12,686 s against 8,643 s for release 1.3: the fixed
top's sign-off (65 minutes) ran beside the released top's own checks, and
its own checks (about 31 minutes) ran last.

Release 1.3
-----------

Release 1.3 is judged by one clean ``make signoff`` with the release bars
on the tile and the top, both laid out again with spare cells from the RTL
that holds the minimum track quality.

Clean run of 340abe2 (S11 and TS8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 340abe2 was cloned afresh, with an empty build folder and an empty
home folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran for
8,643 s and ended with exit status 0. For about 20 minutes of the tile's
sign-off it was held to seven processors while CI ran on eight others
(record: CI run time). Both sign-off runs and every own check passed.

.. code-block:: text

   SIGNOFF PASS kf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT_TIMING PASS: figures in build/figures/flat_timing.txt
   MODEL_FLAT PASS: figures in build/figures/model_flat.txt
   CLOCK_TREE PASS: figures in build/figures/clock_tree.txt
   PINS PASS: 1003 pins and the size of kf_tile in build/kf_tile/views/kf_tile.lef as in tests/cases/kf_tile_pins_release_1_2.txt
   FLOORPLAN kf_tile PASS: figures in build/figures/floorplan_kf_tile.txt
   FLOORPLAN kf_top PASS: figures in build/figures/floorplan_kf_top.txt
   SCAN kf_tile PASS: 96 chains, longest 70 flops
   SCAN kf_top PASS: 97 chains, longest 631 flops

The tile's DEF equals T13's of the clean run of a90d0c4 byte for byte, and
the top's equals the working build's TR30 (MD5 55d2b36c...). Every record
item passed against runs/signoff.csv, which holds TR28's figures: the top's
hold slack moved from +8.8 to +13.4 ps, its placed cells from 29,498 to
29,639 (+0.5%) and its power by less than 0.01 mW. The check lists are in
runs/signoff/ (``kf_tile_340abe2.txt``, ``kf_top_340abe2.txt``).

runs/signoff.csv now holds the figures of this run: the tile's rows were
already T13's, and the top's rows were written from the top's report of
this run (hold +13.4 ps, power 159.65 mW, wire 435,801 um). The sign-off
command writes the file with ``--record``, which a whole run of 76 minutes
would have repeated, so the top's values were copied from its
``report.json`` instead.

=========================================  ==================  ==================
figure                                     TS7 (TR28)          TS8 (TR30)
=========================================  ==================  ==================
top setup (SS) / hold (FF), sign-off       +115.1 / +8.8 ps    +115.0 / +13.4 ps
flat timing, func SS setup / FF hold       +23.8 / -2.5 ps     +23.8 / +10.0 ps
flat timing, shift FF hold                 -2.5 ps             +10.0 ps
model against flat, worst difference       1.9 ps              1.9 ps
block root to flop / skew (SS)             449.7 / 48.2 ps     444.4 / 43.9 ps
block root to flop / skew (FF)             310.0 / 57.5 ps     306.2 / 54.5 ps
top hold buffers                           2,539               2,681
top placed cells                           29,498              29,639
top wire length                            435,737 um          435,801 um
block power at the sign-off workload       159.65 mW           159.65 mW
=========================================  ==================  ==================

On the clean run's own build, after the sign-off runs:

* ``make handoff THREADS=4`` wrote the views of both levels in 807 s,
  without ``-o``: no layout stage ran again. The tile's LEF and Liberty
  views hold no spare cell; the netlists hold all 950 of the tile's and
  the top's 900 (ties included). The top's hand-off SDC gives the port
  budgets and the ring clock's 600 ps uncertainty unshifted, as sign-off
  reads them.
* ``make handoff-readback`` timed both levels from their views alone in
  536 s: ``HANDOFF_READBACK PASS: 12 runs, worst difference 0.4 ps against
  1.0 ps allowed``.
* ``make equiv-tile-final`` and ``make equiv-top-final`` gave ``Verdict:
  EQUIVALENT (exit 0)`` on the signed-off netlists with their spares.
* ``make spare-hold`` and ``make spare-reach`` gave the figures of the
  specification's spare plan (the top's hold figures from TR30; the reach
  is TR28's, since the spares stand where they stood).

Clean run of a90d0c4 (S10 and TS7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit a90d0c4 was cloned afresh, with an empty build folder and an empty
home folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on
eight processors for 7,650 s and ended with exit status 2. Both sign-off
runs passed; one own check failed.

.. code-block:: text

   SIGNOFF PASS kf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   MISS flat_timing_hold         -2.5 ps at FF func, TNS -2.5 ps
   MISS flat_timing_hold         -2.5 ps at FF shift, TNS -2.5 ps
   FLAT_TIMING FAIL: 2 misses, figures in build/figures/flat_timing.txt
   MODEL_FLAT PASS: figures in build/figures/model_flat.txt
   CLOCK_TREE PASS: figures in build/figures/clock_tree.txt
   PINS PASS: 1003 pins and the size of kf_tile in build/kf_tile/views/kf_tile.lef as in tests/cases/kf_tile_pins_release_1_2.txt
   FLOORPLAN kf_tile PASS: figures in build/figures/floorplan_kf_tile.txt
   FLOORPLAN kf_top PASS: figures in build/figures/floorplan_kf_top.txt
   SCAN kf_tile PASS: 96 chains, longest 70 flops
   SCAN kf_top PASS: 97 chains, longest 631 flops

The layouts equal the working build's T13 and TR28, whose figures the
``--record`` runs wrote before the run, so every record item passed. The
failing path and its cause are in the record Spare cells and the 1.3 base;
the check lists are in runs/signoff/ (``kf_tile_a90d0c4.txt``,
``kf_top_a90d0c4.txt``).

On the clean run's own build, after the sign-off runs:

* ``make handoff THREADS=4`` wrote the views of both levels in 1,024 s.
  It ran with ``-o build/kf_tile/views/kf_tile.lef``: the views rule gave
  the abstract an earlier time stamp than its timing model, so make would
  have laid the top out again. Commit 667ba81 mends the rule. The tile's
  LEF and Liberty views hold no spare cell; its netlist holds all 950, and
  the top's netlist its 900.
* ``make handoff-readback`` timed both levels from their views alone in
  510 s: ``HANDOFF_READBACK PASS: 12 runs, worst difference 0.5 ps against
  1.0 ps allowed``.
* ``make equiv-tile-final`` and ``make equiv-top-final`` gave ``Verdict:
  EQUIVALENT (exit 0)`` on the signed-off netlists with their spares.
* ``make floorplan-check-bad`` and ``make spare-hold`` ran on the working
  build of the same layouts (T13, TR28): the check failed both spoiled
  copies as it must, and the hold table is in the specification.

Release 1.2
-----------

Release 1.2 is judged by one clean ``make signoff`` with the release bars,
which now builds and signs off the tile, the released top and the ECO'd top
(configuration ``kf_top-eco1``), and runs the own checks on the released and
the ECO'd top.

Clean run of 1e83d81 (S9, TS6 and TES1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 1e83d81 was cloned afresh, with an empty build folder and an empty
home folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on
eight processors for 12,877 s and ended with exit status 0. It rebuilt T11 and TR26 with the GDS of release 1.1, byte
for byte (SHA-256 5a4ff28c... for the tile and ab573647... for the top, as
in the clean run of 2bf1bcb), and the ECO stage wrote TE7, whose DEF equals
the working build's byte for byte. The sign-off of ``kf_top-eco1`` took
4,154 s (drc ended last).

.. code-block:: text

   SIGNOFF PASS kf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       7 of 7 items passed, 481 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kf_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   FLAT_TIMING PASS: figures in build/figures-eco1/flat_timing.txt
   MODEL_FLAT PASS: figures in build/figures-eco1/model_flat.txt
   CLOCK_TREE PASS: figures in build/figures-eco1/clock_tree.txt
   FLOORPLAN kf_top PASS: figures in build/figures-eco1/floorplan_kf_top.txt
   SCAN kf_top PASS: 97 chains, longest 630 flops

The own checks of the released levels passed with release 1.1's figures.
They ran in a ``make -k own-checks`` of their own on the same build, beside
the ECO configuration's sign-off, to save time; ``make signoff`` then found
their timing runs up to date, ran the floorplan and scan checks again, and
passed them. The three check lists are in runs/signoff/ (``kf_tile_1e83d81.txt``,
``kf_top_1e83d81.txt``, ``kf_top-eco1_1e83d81.txt``).

=========================================  ==================  ==================
figure                                     TS6, released top   TES1, ECO'd top
=========================================  ==================  ==================
setup (SS) / hold (FF)                     +120.5 / +10.1 ps   +44.6 / +10.6 ps
power at the sign-off workload             157.69 mW           157.78 mW
cell area of the top                       4,835.1 um2         4,891.5 um2
frozen: cells added / removed / moved      (none)              382 / 0 / 0
frozen: cells resized / nets routed again  (none)              0 / 519
flat timing, func SS / FF setup            +33.0 / +325.3 ps   +33.0 / +323.8 ps
flat timing, func / shift FF hold          +10.1 / +10.8 ps    +10.6 / +10.8 ps
model against flat, worst                  2.9 ps              3.0 ps, 0 of 15,086 over 10 ps
clk root to flop / skew (SS)               468.2 / 63.7 ps     469.4 / 64.9 ps
clk root to flop / skew (FF)               300.7 / 40.8 ps     301.1 / 41.2 ps
worst tile insertion (SS)                  259.2 ps            259.6 ps
top SLVT share, final floorplan            5.6%                5.5%
scan shift, top                            97 chains, 626      97 chains, 630
=========================================  ==================  ==================

On the clean run's own build:

* ``make handoff THREADS=4`` wrote the views of all three levels, the
  ECO'd top's in ``build/handoff/kf_top-eco1``, in 1,210 s beside the ECO
  configuration's sign-off; the manifest names commit 1e83d81.
* ``make handoff-readback`` timed the three levels from their views alone in
  765 s: ``HANDOFF_READBACK PASS: 18 runs, worst difference 0.1 ps against
  1.0 ps allowed``.
* ``make equiv-tile-final``, ``make equiv-top-final`` and ``make
  equiv-top-eco`` gave ``Verdict: EQUIVALENT (exit 0)``, and ``make
  equiv-top-eco-released`` gave ``Verdict: NOT-EQUIVALENT (exit 1)`` and
  passed. These four and the read-back ran on the build while the ECO'd
  top's own checks still ran; none of them reads those checks' outputs.
* CI on commit 4acf144, from a fresh clone with an empty home folder and
  ``CI_JOBS=4``, passed all 12 steps in 1,357 s.

Release 1.1
-----------

Release 1.1 is judged by one clean ``make signoff`` with the release bars on
(``SIGNOFF_FLAGS=--release``), on the layouts that it builds, and by the
project's own checks on the outputs of those runs. The clean run of commit
2bf1bcb (below) passed: layouts T11 (``kf_tile``) and TR26 (``kf_top``),
sign-off runs S8 and TS5. The clean run of 0d5e1d0 before it (T10, TR25, S7
and TS4) failed, and its two faults were mended.

First attempt
~~~~~~~~~~~~~

The first clean run, at commit dc56c17 with the chains cut by leaf, failed the tile's equivalence check (2,577 of 6,597 registers' next
states differ) and every gate simulation of its final netlist
(``hit bus valid out of reset``), since the cut had moved a shared repeater
at the scan outputs. It was stopped after the tile, and the cut was mended
(record: Hold padding by cause). The second, at commit 988c1a8, gave these
tile lines and was stopped once the top's checks had run:

.. code-block:: text

   FAIL  sdc          18 of 20 items passed, 926 s
           fail input_delay/func: hin_data[0], hin_data[100], hin_data[101] and 496 more: [-0.05, 0.4] ns against the mean clock arrival at SS (min at most -0.06, max at least 0.4)
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 2.1591e+05, recorded as 2.0815e+05 (within 4.16e+03)
   FAIL  constrained  18 of 19 items passed, 2286 s
           fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): scan_in[96]

The tile's sign-off configuration still held the chain inputs to the whole
60 ps margin, which the constraints now share with the outputs, and it now
takes -0.05 ns on the inputs and -0.01 ns on the outputs. The ring chain's
exception had also cut the hold of the link from ``scan_in[96]``, and it now
starts at the ring registers. The figures of both levels were recorded again
on these layouts (``--only ... --record``), since the hold padding had moved
them past the record's 2%. All other checks of both levels passed, among
them the top's drc (4,746 s) and lvs.

Clean run of 0d5e1d0 (S7 and TS4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 0d5e1d0 was cloned afresh, with an empty build folder and an empty
home folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran for
8,646 s (exit 2), beside CI and other runs. Its layouts T10 and TR25 are byte
for byte those of the second attempt.

.. code-block:: text

   SIGNOFF PASS kf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 883, recorded as 884 (within 0.02)
   SIGNOFF FAIL kf_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   FLAT_TIMING PASS
   MODEL_FLAT PASS
   CLOCK_TREE PASS
   FLOORPLAN kf_tile PASS
   FLOORPLAN kf_top PASS
   SCAN FAIL chain 74: pattern after 68 cycles, expected 68, flushed output 1
   SCAN FAIL chain 75: pattern after 69 cycles, expected 69, flushed output 0
   SCAN kf_tile FAIL: 16 of 96 chains

The figure lines: tile setup +30.6 ps at SS, hold +12.8 ps at FF, 13.35 mW,
cell area 5,452.8 um2; top setup +131.0 ps, hold +5.9 ps, 157.8 mW with the
tiles, cell area 4,846.6 um2. Flat timing gave setup +31.1 ps (func SS) and
hold +8.9 ps (func and shift FF); the views stayed within 3.4 ps of flat at
every tile pin; the clock reaches every flop within 464.2 ps of the port with
46.7 ps of skew, and the worst tile insertion is 261.5 ps with 30.2 ps of
skew inside it. The top's scan check did not run, since make stops the
target at the tile's.

The record counted the excepted endpoints before the exception on the ring
chain's scan data started at the ring registers, which spares the link from
``scan_in[96]``; commit d2743a2 records 883. The scan check found 16 chains
that shift in the right number of cycles but flush the wrong value: the cut
by leaf had hung the scan output's buffer on a new last flop past an inverter
that the old last flop shared with its functional output, so those chains
inverted once more than their flops do. Commit 2727ca0 keeps each segment's
tail flop. The tile rebuilt with it (T11: 1,724 hold buffers, flow setup
+11.5 ps, hold +11.1 ps) passes the scan shift check on its flow netlist, and
so does TR25's top netlist with it. A whole sign-off of T11 in a
working folder (not a clean run, and without the lock check, which that
folder could not reach) gave SIGNOFF PASS with 27 checks: setup +23.1 ps at
SS, hold +8.9 ps at FF, 13.35 mW. No top has been built on T11's views and
signed off, and no clean run of main has been made, so release 1.1 is not
signed off.

On a copy of the second attempt's build, with the same layouts and the same
sign-off slacks, ``make handoff`` and ``make handoff-readback`` with the
hand-off writer of commit d476fc1 gave ``HANDOFF_READBACK PASS: 12 runs,
worst difference 0.0 ps``. On the clean run's own outputs, ``make equiv-tile-final``
(39 s) and ``make equiv-top-final`` (11 s) proved both signed-off netlists
equal to the RTL with ``scan_en`` at 0.
CI on commit ed39008 passed all 11 steps in 1,700 s with ``CI_JOBS=4``.

Clean run of 2bf1bcb (S8 and TS5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 2bf1bcb, with both faults mended, was cloned afresh, with an empty
build folder and an empty home folder, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran for 7,251 s and ended with exit status 0,
beside CI and the hand-off runs. It built the tile T11, with the same
figures as the working-folder run above, and the top TR26 on T11's views.
The tile's sign-off took 1,077 s, the top's 3,615 s (drc ended last) and the
own checks about 34 minutes.

.. code-block:: text

   SIGNOFF PASS kf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT_TIMING PASS: figures in build/figures/flat_timing.txt
   MODEL_FLAT PASS: figures in build/figures/model_flat.txt
   CLOCK_TREE PASS: figures in build/figures/clock_tree.txt
   FLOORPLAN kf_tile PASS: figures in build/figures/floorplan_kf_tile.txt
   FLOORPLAN kf_top PASS: figures in build/figures/floorplan_kf_top.txt
   SCAN kf_tile PASS: 96 chains, longest 69 flops
   SCAN kf_top PASS: 97 chains, longest 626 flops

Both check lists are in runs/signoff/ (``kf_tile_2bf1bcb.txt``,
``kf_top_2bf1bcb.txt``). The figures:

=======================================  =====================================
figure                                   S8 and TS5, own checks on them
=======================================  =====================================
tile setup (SS) / hold (FF)              +23.1 / +8.9 ps
top setup (SS) / hold (FF)               +120.5 / +10.1 ps
power, block at the sign-off workload    157.69 mW (tile 13.35 mW)
leakage, tile / top with SRAMs           0.038 / 1.083 mW
cell area, tile / top                    5,451.1 / 4,835.1 um2
static IR drop, tile / top               0.21% VDD, 0.22% VSS / 1.77% VDD, 1.58% VSS
clock slew at TT, tile / top             36.3 / 44.8 ps
mutants, tile / top                      29 of 30 and 18 of 20 / 29 of 30 and 20 of 20
flat timing, func SS / FF                setup +33.0 / +325.3 ps, hold +35.3 / +10.1 ps
flat timing, shift SS / FF               setup +601.9 / +650.2 ps, hold +35.3 / +10.8 ps
model against flat                       2.9 ps worst (setup, SS), 0 of 15,086 over 10 ps in each mode and corner
clock, root to flop / skew (SS)          468.2 / 63.7 ps; worst tile insertion 259.2 ps, skew 30.1 ps
final floorplan                          tile 56.6% of its rows, 7.7% SLVT; top 5.6% SLVT, channels 8.2 um
scan shift                               tile 96 chains (longest 69), top 97 chains (longest 626)
=======================================  =====================================

The top's record check passed with the figures recorded on TR25 (883
excepted endpoints): TR26's figures stay within the record's 2%.

On the clean run's own build, after it:

* ``make handoff THREADS=4`` wrote the hand-off views in 892 s, and ``make
  handoff-readback`` timed both levels from them alone in 471 s:
  ``HANDOFF_READBACK PASS: 12 runs, worst difference 0.1 ps against 1.0 ps
  allowed``.
* ``make equiv-tile-final`` (23 s) and ``make equiv-top-final`` (7 s) proved
  the signed-off netlists of S8 and TS5 equal to the RTL with ``scan_en`` at
  0, the top with its tiles and SRAMs as 16 boxes compared at their pins.
* CI on commit 2bf1bcb, from a fresh clone with an empty home folder and
  ``CI_JOBS=4``, passed all 11 steps in 1,355 s beside the clean run.

Release 1.0
-----------

Release 1.0 is judged on the closed layouts T3 (``kf_tile``) and TR12
(``kf_top``) by the sign-off command's release bars (``make
signoff-release``), with nothing on the pending list, and by the project's
own checks on the outputs of those runs.

Rehearsal (S5 and TS2)
~~~~~~~~~~~~~~~~~~~~~~

The first release runs, before the tests below, passed at both levels: S5
gave SIGNOFF PASS for the tile with 28 checks in 673 s, and TS2 for the top
with 30 checks in 2,264 s. The own checks passed on their outputs in 20
minutes, with the figures of the clean run of fdb6939.

Both runs listed surviving mutants: three at the tile and three at the top.

Surviving mutants
~~~~~~~~~~~~~~~~~

A surviving mutant gets a better test. We traced each to the port behaviour
that it changes and to the inputs under which it shows.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what shows it
     - now
   * - top 13
     - tile 7's station 2 prediction loses the upper clamp of its first sum
     - a saturated P_pp that no station 1 hit has reduced; no case gave
       tile 7 one
     - caught by ``slots``: tile 7 gets full-scale position noise and a
       closed window at station 1
   * - top 97
     - a hit write pending during a read window also writes the word being
       read in stream 0
     - the same crossing read a second time, which happens only when A rises
       under seeds
     - caught by ``table_writes``: A rises from 1 to 2 under seeds, with own
       station 1 hits held back through the read window
   * - tile 26
     - ``context_3_valid`` also loads one cycle early
     - a frame marker one cycle off the 25-cycle frame, because
       ``context_2_valid`` changes only at phase 21 or in reset
     - survives; the specification gives tiles markers exactly 25 cycles
       apart
   * - tile 91
     - ``synchronized`` stuck at 1: the hit lanes run on the free-running
       phase before the first marker
     - valid hits inside a window on the tile's hit bus before its first
       marker; the block never sends them
     - survives; the tile interface does not state what such hits do
   * - tile 107
     - a stale best hit loaded outside the flag cycle
     - a reset shorter than about five cycles, since the score pipeline and
       its flags have the same delay
     - survives; resets last at least 80 ns (80 cycles)
   * - top 8
     - the tiles' ring return registers lose their reset
     - nothing after a reset of 80 cycles or more, because tile 7 holds its
       ring output invalid in reset and the registers empty within five
       cycles
     - survives

In ``table_writes`` the ring write that raises A crosses into the compute
clock through synchronizers, so the frame at which it lands depends on the
clocks' phase. The case repeats the previous crossing in the frame of the
write, and the generator builds the expected tracks with the write landing in
either frame and stops if they differ. ``slots`` now has 63 tracks, since
tile 7 takes no station 1 hit. The top's mutants went from 28 of 30 and 19 of
20 in control logic to 29 of 30 and 20 of 20, the tile's stay at 29 of 30 and
18 of 20, and coverage is unchanged (tile 100% of lines and branches, top
100% and 99.8%).

Release runs (S6 and TS3)
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-release THREADS=8`` at commit 28e91fd, with the new tests,
ran the tile and then the top, and ended with exit status 0 after 2,667 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1246 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile took 602 s and the top 2,043 s. Every figure equals S5's and TS2's
but the top's mutants: setup +29.3 and +42.0 ps at SS, hold +9.8 and +13.3
ps at FF, IR drop 0.27% in the tile and 1.76% (VDD) and 1.58% (VSS) in the
top, 158.8 mW for the block. Both check lists, with the notes on what each
check left out, are in runs/signoff/ (``kf_tile_release.txt``,
``kf_top_release.txt``).

``make own-checks`` then ran on the outputs of S6 and TS3 and passed:

=======================================  =====================================
own check                                figures
=======================================  =====================================
flat timing, func SS / FF                setup +29.3 / +298.5 ps, hold +24.4 / +9.7 ps
flat timing, shift SS / FF               setup +609.8 / +652.9 ps, hold +24.4 / +9.7 ps
model against flat, 15,086 slacks a run  2.0 ps (SS), 1.9 ps (FF) in both modes, none over 10 ps
clock, root to any flop / skew, SS       442.5 ps / 37.1 ps (40.6 ps skew at FF)
clock, tile insertion / skew, SS         252.8 ps / 23.6 ps (worst tile)
floorplan, tile / block                  57.3% of its rows, 1:2 / 3:1, notch 0.350 x 0.300, channels 8.2 um
scan shift                               97 chains, longest 626 flops
=======================================  =====================================

They took 17 minutes, and every figure equals the one on S5 and TS2.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` built the views from the working layouts T3 and TR12 in 36
s on 4 threads, and ``make handoff-readback`` timed each level from its views
alone in 63 s with 4 jobs. The views agree with sign-off within 1.3 ps, but
for the tile's shift-mode setup at SS (123.3 against 128.3 ps), where an
output port's budget counts from the one register that the written SDC names
in place of the mean arrival (integration notes, Hand-off views). That
reference was corrected afterwards (record: Hand-off abstract and
constraints).

Clean run of the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release commit 4434393 was cloned afresh into an empty folder, with an
empty build folder and a home folder of its own that held nothing, and these
ran one after the other on 8 threads:

.. code-block:: text

   signoff   rc=0 s=7837   make signoff THREADS=8
   handoff   rc=0 s=50     make handoff THREADS=8
   readback  rc=0 s=83     make -j 4 handoff-readback

``make signoff`` took 131 minutes: synthesis and layout of the tile 3, the
tile's sign-off and timing views 18, synthesis and layout of the top 6, the
top's sign-off 66 and the own checks 38. CI (``.ci/run`` with ``CI_JOBS=4``)
ran on another fresh clone of the same commit during its first 34 minutes and
passed all nine steps in 2,023 s. The sign-off checks ran about 1.5 to 2 times
slower than in S6 and TS3 on the earlier machine (the top's lvs 1,109 against
659 s, its drc ending at 3,981 against 2,043 s), so the run times in the
release notes give both.

.. code-block:: text

   SIGNOFF PASS kf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT_TIMING PASS
   MODEL_FLAT PASS
   CLOCK_TREE PASS
   FLOORPLAN kf_tile PASS
   FLOORPLAN kf_top PASS
   SCAN kf_tile PASS: 96 chains, longest 69 flops
   SCAN kf_top PASS: 97 chains, longest 626 flops

Both sign-off figure lines equal those of the working build (setup +29.3 and
+42.0 ps at SS, hold +9.8 and +13.3 ps at FF), and so does every own-check
figure of S6 and TS3 above (tile insertion 252.5 ps for tile 0 and 252.8 ps
for tiles 6 and 7, the worst). The check
lists are in runs/signoff/ (``kf_tile.txt``, ``kf_top.txt``).

The hand-off manifest names commit 4434393 and gives the GDS sums

.. code-block:: text

   eaa062dde32337160da29c198f6a4c781fc44b1d9ee4c85d15b6d437ccfaad44  52666910  kf_tile/kf_tile.gds
   4bc85ca9412c06df3e075bc2db09ab47ef84905a3eea6b3867fea7dce3a13962 204395024  kf_top/kf_top.gds

which are those of the working build's hand-off, so the clean run rebuilt T3
and TR12 byte for byte. Its readback from the views alone:

=================  ==================  ==================
level, mode        SS setup / hold     FF setup / hold
=================  ==================  ==================
kf_tile, func      +29.3 / +24.4 ps    +225.5 / +8.5 ps
kf_tile, shift     +123.3 / +24.4 ps   +225.5 / +8.5 ps
kf_top, func       +42.0 / +38.5 ps    +302.4 / +13.3 ps
kf_top, shift      +608.4 / +38.5 ps   +651.9 / +13.3 ps
=================  ==================  ==================

The equivalence tool then proved the signed-off tile netlist of this run equal
to the RTL with ``scan_en`` at 0 (``make equiv-tile-final``, 25 s; none of the
compare points open, broken or skipped). One AND2x2 of that netlist changed
into an OR2x2 made the same job fail. The sign-off command's own equivalence
check of the tile still settles 753 of its 20,304 compare points by random
cycles only.
