Release notes
=============

Rebuilding a release
--------------------

Each release is rebuilt from a checkout of its commit into a clean folder,
with an empty build folder and the tools that the tool notes (Tools) list.
Release 1.0 predates ``SIGNOFF_FLAGS``, so its release bars come from
``make signoff-release`` on the same build.

=======  =======  ===============================================================
release  commit   command
=======  =======  ===============================================================
1.5      72931fa  ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
1.4      29d3563  ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
1.3      340abe2  ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
1.2      1e83d81  ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
1.1      d27aa4a  ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
1.0      4434393  ``make signoff THREADS=8``, then ``make signoff-release THREADS=8``
=======  =======  ===============================================================

The sign-off command's lock check compares ``tb/kf_top_tb.sv`` with its
locked copy, which holds the block testbench with the minimum track quality
since that change entered the RTL. The three commits hold the earlier
testbench, so the top's lock check now fails at each of them (seen at
1e83d81), and the top's verdict with it.

Release 1.5
-----------

Release 1.5 keeps release 1.4's layouts T13, TR30 and TQ2, which make
rebuilds byte for byte, and signs them off again against a bounded duty
cycle of ``ring_clk`` and with tile views that check ``scan_en``.

What changed since 1.4
~~~~~~~~~~~~~~~~~~~~~~

* Each phase of ``ring_clk`` must last at least 45% of its period (9 ns,
  4.5 ns in shift). ``constraints/kf_top_ring_duty.sdc`` times every path
  between the clock's two edges with the lost 5% as extra setup
  uncertainty, and sign-off, the hand-off SDC files and the own checks read
  it after each mode's constraints.
* The delivered tile views are written with ``scan_en`` free, so each
  corner's model carries setup and hold on it and serves the shift mode
  too. The top's layout stages and the metal-only fix read views written
  with ``scan_en`` held (build/kf_tile/views-held), with which TR30 was
  laid out.
* The model against flat check counts every port delay from its clock's
  edge at the source in both views, and compares the tile pins reached
  from ports, ``scan_en`` among them.
* The interface document states the counters' timing against a read, the
  request windows next to ``rst_n`` edges, when ``trk_valid`` drops and
  inputs are taken around ``rst_n``, ``ring_out_valid`` in a ring reset,
  and two register fields; the integration notes give the response queue's
  crossing bound.

Sign-off
~~~~~~~~

The clean run of commit 72931fa (``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build folder and
an empty home folder, 8,480 s, exit status 0) built T13, TR30 and TQ2 byte
for byte as release 1.4's and gave:

.. code-block:: text

   SIGNOFF PASS kf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kf_top-eco2: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed on the released and on the fixed top. On the same
build ``make handoff`` and ``make handoff-readback`` passed (18 runs, 0.5 ps
from sign-off), and the equivalence proofs of the final netlists gave
EQUIVALENT, and NOT-EQUIVALENT for the fixed top against the released RTL,
as they must (record: Release runs, section Release 1.5).

Rebuilding release 1.5
~~~~~~~~~~~~~~~~~~~~~~

From a checkout of commit 72931fa with an empty build folder:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS=--release   # tile, top, fixed top, own checks
   make handoff THREADS=4                           # the hand-off views
   make handoff-readback

Known limits
~~~~~~~~~~~~

* The top's layout stages do not read the delivered views or the bound. A
  new layout of the top would need both, and the hit quality change list
  written again for its netlist.
* The top's worst setup path at SS is now the ring chain's input in shift
  (+104.5 ps); the fixed top's stays its enable path (+71.0 ps).
* Release 1.4's known limits hold for release 1.5 too.

Release 1.4
-----------

Release 1.4 adds the hit quality check (interface, Hit quality check) to
release 1.3's top as a fix with metal changes alone. The tile T13 and the
top TR30 are release 1.3's, which make rebuilds byte for byte; the fixed
top TQ2 rewires 50 of TR30's spare cells on its routed database, with no
cell added, removed, moved or resized.

What changed since 1.3
~~~~~~~~~~~~~~~~~~~~~~

* rtl/, tb/, model/ and tests/cases stay release 1.3's. The change stands
  in eco/ as a patch on the RTL (eco/rtl.patch) and on the model, case
  generator, block testbench and cases (eco/test.patch), which make applies
  to a copy under build/eco/src, and as the change list eco/changes.txt,
  written from the released netlist by scripts/eco_changes.py.
* The metal-only stage (``flow/top/eco_hit_quality.tcl``) applies the
  change list to the released top's routed database, routes the 112 changed
  nets with every other wire held, and repairs, sizes, legalizes and fills
  nothing. It fails on any cell or other wire that changed.
* The fixed top has a sign-off configuration of its own, ``kf_top-eco2``,
  on the patched copy's netlist, bench, coverage, mutants and power
  workload, with a frozen table that keeps base layers, placement, ports,
  pins, pin order, outline, clock tree and the masks of V7, M8, V8 and M9,
  and goals of no cell added, removed, moved or resized and at most the 112
  nets of the change list rerouted.
* ``make equiv-top-eco`` proves the fixed netlist equal to the patched RTL,
  and ``make equiv-top-eco-released`` sees the same proof fail against the
  released RTL. ``make own-checks-eco`` runs the own checks on the fixed
  top, the floorplan check holding the used spares to the change list, and
  ``make floorplan-check-eco-bad`` shows it failing on a list that does not
  match.
* The plan was reviewed before the stage was built (design review, Hit
  quality check review).
* The layout stages call the router's wiring check through the tools'
  hook, and runs/signoff.csv holds the figures of the released layouts'
  sign-off runs and of the fixed top.

Sign-off
~~~~~~~~

The clean run of commit 29d3563 (``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build folder and
an empty home folder, 12,686 s, exit status 0) built T13 and TR30,
the top's DEF and GDS byte for byte as release 1.3's, built the fixed top
TQ2 and gave:

.. code-block:: text

   SIGNOFF PASS kf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kf_top-eco2: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed on the released and on the fixed top: flat timing, model against flat, clock figures, the tile's pins, final floorplans (the fixed top's used spares held to the change list) and the scan shift check through all 96 / 97 chains.
On the same build ``make handoff`` passed with the fixed top's views (1,483
s), ``make handoff-readback`` passed (18 runs, 0.5 ps from sign-off), ``make equiv-top-eco`` gave EQUIVALENT, ``make
equiv-top-eco-released`` NOT-EQUIVALENT as it must, and ``make
equiv-tile-final`` and ``make equiv-top-final`` proved release 1.3's
netlists again (record: Release runs, section Release 1.4).

Rebuilding release 1.4
~~~~~~~~~~~~~~~~~~~~~~

From a checkout of commit 29d3563 with an empty build folder:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS=--release   # tile, top, fixed top, own checks
   make handoff THREADS=4                           # the hand-off views, the fixed top's included
   make handoff-readback
   make equiv-top-eco equiv-top-eco-released
   make floorplan-check-eco-bad sim-x-eco

Release 1.3 is rebuilt from commit 340abe2 with ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` (section Release 1.3); the same command at
29d3563 builds its tile and top again byte for byte.

Known limits
~~~~~~~~~~~~

* The enable's path across the die is now the top's worst setup path at
  SS (+71.0 ps against +115.0 ps), and a metal-only fix repairs nothing.
* The fix changed the masks of M1 to M7 and V1 to V6; only V7 to M9 are
  frozen, since the router would not hold the fix's nets below M6.
* CI does not run the fixed top's bench; ``make signoff`` does, with
  coverage and mutants.
* Release 1.3's known limits hold for release 1.4 too, except that the
  spares have now been used by a fix.

Release 1.3
-----------

Release 1.3 is the function of release 1.2 on a new base. The minimum
track quality is part of the RTL, and both levels are laid out again from
it, each with islands of spare cells for fixes with metal masks alone. The
tile keeps release 1.2's outline, pins and pin order exactly, and the block
its outline, macro places, power grid and bump plan. The layouts are T13
(the tile) and TR30 (the block), signed off from one clean run of commit
340abe2.

What changed since 1.2
~~~~~~~~~~~~~~~~~~~~~~

* The RTL, model, block testbench and cases are the patched copy that make
  built at commit 1e83d81 (README, RTL freeze). eco/, the ECO stage, its
  configuration ``kf_top-eco1`` and their make targets have left main. The
  ECO stage's routing of changed nets with every other wire held stays in
  ``flow/common/held_route.tcl`` for the next fix. The top's own
  configuration now runs the new logic's bench, coverage and mutants, in CI
  too.
* Both levels carry spare cells (specification, Spare cells): 50 islands of
  19 cells in each tile and 60 islands of 15 cells in the top, placed by
  the global placement stage on a grid, with tied inputs, open outputs and
  each island's scan flop in a compute chain. Every deleting, sizing or
  buffering step skips them by the ``spare_`` prefix. The plan was reviewed
  before the flow changed (design review, Spare-cell review).
* The floorplan and scan check holds the spares' count, reach and
  connections on the placed layouts in CI and on the final layouts in
  ``make signoff``, and compares the tile's new LEF pins with release 1.2's
  (``make floorplan-check-bad`` shows it failing on a placed tile with an
  island taken out and with a spare input off its tie). ``make spare-hold``
  times a used spare flop on scratch copies of the final layouts.
* A repair that takes out the buffer behind an input port is now mended at
  the end of each repair stage. The trial top TR27 had lost the one behind
  ``scan_en`` and failed sign-off's port buffer rule (record: Spare cells and
  the 1.3 base).
* ``.ci/run`` sets ``CI_JOBS=8``.
* The top's repair stages meet the compute ports' budgets against the
  whole block's mean clock arrival as well as against the top's own, which
  sign-off reads (specification, section Clocking), and take the ring
  clock's hold uncertainty 2% larger for the delay-cell chains that meet
  it. The first clean run, of commit a90d0c4 on T13 and TR28, had missed
  flat timing by 2.5 ps of hold at FF on a seed input (record: Flat timing
  reference).

Sign-off
~~~~~~~~

The clean run of commit 340abe2 (``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build folder and
an empty home folder, 8,643 s, exit status 0) built T13 and TR30 and gave:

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

On the same build ``make handoff`` and ``make handoff-readback`` passed,
and ``make equiv-tile-final`` and ``make equiv-top-final`` proved the
signed-off netlists, spares included, equal to the RTL (record: Release
runs, section Release 1.3).

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

From a checkout of commit 340abe2 with an empty build folder:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS=--release   # tile, top, own checks
   make handoff THREADS=4                           # the hand-off views with a manifest
   make handoff-readback                            # each level timed from its views, against sign-off
   make equiv-tile-final equiv-top-final
   make spare-hold                                  # a used spare flop timed at FF

Known limits
~~~~~~~~~~~~

* Sign-off judges the compute ports against the top's own mean clock
  arrival; the whole block's, which the repairs estimate from the tile
  views, is judged by ``make flat-timing`` alone.
* The spares have not been used by a fix; the metal-only fix stage and its
  frozen configuration are specified, not built.
* At the top the fourth spare island can be 79 um from a point of the rows.
* A spare flop fed from a tile's chain inputs needs a fourth delay cell from
  the next island.
* The release 1.1 limits that the README lists as open (hold buffers over
  the tile's aim, sampled DRC, typical-only SRAM views, surviving mutants)
  hold for release 1.3 too.

Release 1.2
-----------

Release 1.2 is release 1.1 with one functional change, made as an ECO on
its top: a minimum track quality at node 0 (0x001) below which tracks are
dropped before duplicate removal, and a counter of the dropped tracks
(0x025) (interface note, Minimum track quality). The tiles, their views and
sign-off, and the top's floorplan, placement and clock tree stay as
released. The patches, the ECO stage, its configuration and the make targets
below are those of commit 1e83d81. Later commits carry the change in the
RTL and no longer have them (README, RTL freeze).

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

* eco/rtl.patch adds two modules that synthesis keeps apart,
  ``kf_quality_filter`` in the merge unit and ``kf_quality_register`` in
  node 0 (specification, Minimum track quality). eco/test.patch gives the
  model, the case generator and the block testbench the new rule, five new
  cases and a second case in a run. make applies both to a copy under
  build/eco; rtl/, tb/ and model/ are as released.
* The ECO stage (``flow/top/eco_quality.tcl``) adds the patch to the rebuilt
  routed top TR26 and writes layout TE7 into ``build/kf_top-eco1``, with a
  change list of every cell added and net routed again (record: Minimum
  track quality ECO).
* The configuration ``signoff/kf_top-eco1.toml`` includes the block's
  locked limits, runs the patched bench, and freezes ports, pins, pin
  order, outline, placement and clock tree against TR26 except for the
  patch's own cells and clock sinks. Its goals bound the cells added (382),
  the nets routed again (519) and the released cells moved, removed or
  resized (none).
* ``make signoff`` runs the ECO and its configuration after the two
  released levels, and the own checks also on the ECO'd top (into
  ``build/signoff-own-eco1`` and ``build/figures-eco1``). ``make
  equiv-top-eco`` proves the ECO'd netlist against the patched RTL, and
  ``make equiv-top-eco-released`` sees the same proof fail against the
  released RTL. ``make handoff`` also writes the ECO'd top's views into
  ``build/handoff/kf_top-eco1``, and ``make handoff-readback`` reads them.
* CI runs the ECO configuration's lock, design and bench (``bench-eco``).
  Its mutants and coverage run in ``make signoff`` only.
* The README and these notes name releases by commit, and the README keeps
  one picture, of the block; the tile's is in the integration notes.

Sign-off
~~~~~~~~

The clean run of commit 1e83d81 (``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build folder and
an empty home folder, 12,877 s, exit status 0) rebuilt T11 and TR26 with
release 1.1's GDS byte for byte, built TE7, and gave:

.. code-block:: text

   SIGNOFF PASS kf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kf_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   FLAT_TIMING PASS
   MODEL_FLAT PASS
   CLOCK_TREE PASS
   FLOORPLAN kf_top PASS
   SCAN kf_top PASS: 97 chains, longest 630 flops

with every own check also passed on the released levels. The ECO'd top has
setup +44.6 ps at SS and hold +10.6 ps at FF, and draws 157.78 mW. On the
same build ``make handoff`` and ``make handoff-readback`` passed (18 runs,
worst difference 0.1 ps), ``make equiv-top-eco`` proved the ECO'd netlist
equal to the patched RTL and ``make equiv-top-eco-released`` saw it differ
from the released RTL (record: Release runs, section Release 1.2).

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

From a checkout of commit 1e83d81 with an empty build folder:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS=--release   # tile, released top, ECO'd top, own checks
   make handoff THREADS=4                           # the hand-off views of all three, with a manifest
   make handoff-readback                            # each level timed from its views, against sign-off
   make equiv-tile-final equiv-top-final equiv-top-eco equiv-top-eco-released

Releases 1.1 (commit d27aa4a) and 1.0 (commit 4434393) are rebuilt from
their commits as Rebuilding a release gives.

Known limits
~~~~~~~~~~~~

* The release 1.1 limits below hold for release 1.2 too.
* The new registers' window of ``ring_clk`` edges in which a write can land
  on either seed frame is simulated on the RTL only, with ideal clocks. The
  layout's wider window (after t(c + 74), at or before t(c + 77)) is
  derived, not simulated.
* Three released nets, on whose wires a new cell or pin stood, were routed
  again; the stage lists them as displaced, and the frozen goal counts them.
* CI takes 23 minutes with ``CI_JOBS=4`` against the aim of 20 (record: CI
  run time).

Release 1.1
-----------

Release 1.1 is the same block as release 1.0, with the same RTL,
testbenches and limits, laid out again with far less hold padding, and
signed off at both levels from one clean run of commit 2bf1bcb (layouts
T11 and TR26). Its release commit is d27aa4a, which differs from 2bf1bcb only
in the README, doc/ and runs/, which record that run.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

* Hold padding was sorted by cause and cut from 2,661 to 1,724 buffers in
  each tile and from 6,394 to 2,592 in the top, 16,384 in the block against
  27,682 (record: Hold padding by cause). The 60 ps inter-tile hold margin is
  shared between the launching tile's outputs (10 ps) and the capturing
  tile's inputs (50 ps); the scan chains are cut again by clock leaf once the
  tree stands; the ring chain's scan data hold is timed in the shift mode
  only; the top's global-route stage no longer repairs hold; and the ECO stage
  takes out the hold buffers that its extracted routes do not need.
* The tile's LEF obstructs M1 to M5 and the cuts V1 to V4, and no implant
  layer. The hand-off SDC refers port budgets to the register nearest the
  mean clock arrival at every corner, and ``make handoff-readback`` fails
  when a slack of the views differs from sign-off's by more than 1 ps
  (record: Hand-off abstract and constraints).
* ``make equiv-top-final`` proves the signed-off top netlist equal to the RTL
  with the tiles and SRAMs as black boxes and ``scan_en`` at 0.
* The top's 1,890 supply source points for static IR drop are generated from
  the bump plan that the power stage draws (``make bump-sources``), and CI and
  the top's sign-off fail when the configuration is stale.
* CI runs its steps side by side.
* ``make signoff SIGNOFF_FLAGS=--release`` gives the whole runs the release
  bars, so one clean run serves both.

Sign-off
~~~~~~~~

The clean run of commit 2bf1bcb (``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build folder and
an empty home folder, 7,251 s, exit status 0) built T11 and TR26 and gave:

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

Setup is +23.1 ps in the tile and +120.5 ps in the top at SS, hold +8.9 and
+10.1 ps at FF, and the block draws 157.7 mW at the sign-off workload. On
the same build ``make handoff`` and ``make handoff-readback`` passed (12
runs, worst difference 0.1 ps), and ``make equiv-tile-final`` and ``make
equiv-top-final`` proved both signed-off netlists equal to the RTL with
``scan_en`` at 0 (record: Release runs, section Release 1.1).

The clean run before it, of commit 0d5e1d0 (T10 and TR25), failed on the
top's record check (883 excepted endpoints against 884 recorded) and on the
tile's scan shift check (16 of 96 chains flushed the wrong value, since the
leaf cut had moved their scan output buffer past a shared inverter). Commit
d2743a2 records 883, and commit 2727ca0 keeps each chain segment's tail
flop.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit, with the tools that the tool
notes (Tools) list installed:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS=--release   # both levels, sign-off with the release bars, own checks
   make handoff THREADS=8                           # the hand-off views and their manifest
   make handoff-readback                            # each level timed from its views, against sign-off
   make equiv-tile-final equiv-top-final            # the signed-off netlists proved against the RTL

The clean run of 2bf1bcb took 121 minutes on 8 threads beside other runs;
``make handoff`` writes one SDC per mode and corner and took 15 minutes on 4
threads, ``make handoff-readback`` 8 minutes, and CI took 1,355 s with
``CI_JOBS=4`` on commit 2bf1bcb beside the clean run (all 11 steps passed).

Known limits
~~~~~~~~~~~~

* Each tile keeps 1,724 hold buffers against the aim of 1,200, most of them
  on the chain inputs (record: Hold padding by cause). The top's 2,592 meet
  its aim of 3,500.
* The ECO stage's hold recovery can estimate a removed buffer's path up to
  11 ps too kindly; it left TR25 at +5.4 ps of flow hold slack, under the
  flow's own 10 ps margin, and TR26 at +12.8 ps.
* CI takes 23 minutes with ``CI_JOBS=4`` against the aim of 20 (record: CI
  run time).
* The SRAM views are typical only, with a 10% derate on their delays, and
  their power is the specification's estimate. The kit's fakeram macros have
  no layout, so the SRAM cells in the GDS are empty, and DRC and LVS do not
  look inside them.
* DRC runs on sampled windows (36 of 120 for the tile, 336 of 1,680 for the
  top). LVS traces metal and vias to the cells' pins, since the kit has no
  LVS deck.
* The sign-off command's equivalence check of the tile settles some compare
  points by random simulation. The equivalence tool proves both signed-off
  netlists against the RTL with ``scan_en`` at 0, the top with the tiles and
  SRAMs as black boxes and with clock-domain crossings and glitches left to
  the sign-off command.
* Four mutants survive, and no legal input that shows them at a port was
  found (record: Release runs).
* Only the own scan shift check moves a pattern through the ring chain's
  mixed edges.
* TR10 cannot be rebuilt exactly, so part of the 821 hold buffers that TR12
  had more than TR10 stays unexplained.
* The lock's cell counts are twice the requirements' estimates, so the size
  check does not guard the plan; the block has 308,382 placed cells against
  an estimate of 231,000 (specification, Levels and clocks).

Release 1.0
-----------

Release 1.0 stays buildable from its commit 4434393: check
it out into a clean folder and run the commands below. Its layouts are T3
and TR12.

Release 1.0 is the Kalman track finder block (``kf_top``) with its eight
hardened fitter tiles (``kf_tile``), signed off on ASAP7 at 1.002 GHz. Both
levels give SIGNOFF PASS under the sign-off command's release bars, with
nothing on the pending list, and the project's own checks pass (flat timing,
model against flat, clock figures, final floorplan and scan shift).

Contents
~~~~~~~~

The repository holds everything that the views are built from:

* the RTL (``rtl/``), its testbenches and cases (``tb/``, ``tests/cases/``)
  and the reference model (``model/``),
* the constraints of each level and mode (``constraints/``),
* the synthesis script and tool notes (``tools/``), and the layout scripts
  of both levels and the hand-off (``flow/``),
* the sign-off configurations and the own checks (``signoff/``),
* the specification, interface, integration notes and design review
  (``doc/``), and the run records (``runs/``).

``make handoff`` builds the hand-off views listed in the integration notes
(section Hand-off views) into ``build/handoff/``: the tile's GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC by mode, and the block's
merged GDS, netlists, SPEF and SDC by mode, with a manifest of SHA-256 sums.
No built file is kept in the repository.

Rebuilding
~~~~~~~~~~

From a clean checkout, with the tools that the tool notes (Tools) list installed:

.. code-block:: sh

   make signoff THREADS=8           # both levels to GDS, sign-off, own checks
   make handoff THREADS=8           # the hand-off views and their manifest
   make handoff-readback            # each level timed from its views alone
   make signoff-release THREADS=8   # the release bars on the closed layouts

``make equiv-tile-final`` came after the release commit, in commit b1a847a.

``make signoff`` runs synthesis and layout of the tile, its timing views, the
sign-off command on the tile, then synthesis and layout of the top against
those views, the sign-off command on the top, and the own checks. The flows
give the same layouts at any thread count.

Run times
~~~~~~~~~

On 8 threads. The machine of the clean run of the release commit ran the
sign-off checks about 1.5 to 2 times slower than the one of the earlier runs
(record: Release runs), so both are given where both were measured.

.. list-table::
   :header-rows: 1

   * - command
     - time
     - run
   * - ``make signoff`` from an empty build folder
     - 131 minutes (tile 21, top 72, own checks 38); 64 minutes on the
       earlier machine
     - clean run of the release commit 4434393; clean run of commit fdb6939
   * - ``make handoff`` once the layouts exist
     - 50 s; 36 s on 4 threads on the earlier machine
     - clean run of the release commit; working build of T3 and TR12
   * - ``make handoff-readback``
     - 83 s with 4 jobs; 63 s on the earlier machine
     - clean run of the release commit; working build of T3 and TR12
   * - ``make equiv-tile-final``
     - 25 s
     - clean run of the release commit
   * - ``make signoff-release``
     - 602 s for the tile, 2,043 s for the top, on the earlier machine
     - release runs S6 and TS3
   * - ``make ci``
     - 34 minutes with ``CI_JOBS=4`` beside the clean run; 23 minutes on the
       earlier machine
     - CI on the release commit; CI on commit 810da4a

Known limits
~~~~~~~~~~~~

* The SRAM views are typical only, with a 10% derate on their delays, and
  their power is the specification's estimate (2.0 mW a hit buffer, 0.8 mW a
  seed queue). The kit's fakeram macros have no layout, so the SRAM cells in
  the GDS are empty, and DRC and LVS do not look inside them.
* DRC runs on sampled windows (36 of 120 for the tile, 336 of 1,680 for the
  top). LVS traces metal and vias to the cells' pins, since the kit has no
  LVS deck.
* The sign-off command's equivalence check of the tile settles 753 of 20,304
  compare points by random simulation (20,000 cycles), not by proof. The
  equivalence tool proves the signed-off tile netlist against the RTL with
  ``scan_en`` at 0 (``make equiv-tile-final``); the top's netlist has no
  proof of its own beyond the sign-off command's check.
* Four mutants survive, and no legal input that shows them at a port was
  found (record: Release runs).
* The ring chain's scan links carry the functional 600 ps hold uncertainty
  (about 1,700 hold buffers), and only the own scan shift check moves a
  pattern through that chain's mixed edges.
* The lock's cell counts are twice the requirements' estimates, so the size
  check does not guard the plan; the block has 319,089 placed cells against
  an estimate of 231,000 (specification, Levels and clocks).
