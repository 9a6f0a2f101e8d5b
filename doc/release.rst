Release 1.0
===========

Release 1.0 is the Kalman track finder block (``kf_top``) with its eight
hardened fitter tiles (``kf_tile``), signed off on ASAP7 at 1.002 GHz. Both
levels give SIGNOFF PASS under the sign-off command's release bars, with
nothing on the pending list, and the project's own checks pass (flat timing,
model against flat, clock figures, final floorplan and scan shift).

Contents
--------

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
----------

From a clean checkout, with the tools that the tool notes (Tools) list installed:

.. code-block:: sh

   make signoff THREADS=8           # both levels to GDS, sign-off, own checks
   make handoff THREADS=8           # the hand-off views and their manifest
   make handoff-readback            # each level timed from its views, against sign-off
   make equiv-tile-final            # the signed-off tile proved against the RTL
   make signoff-release THREADS=8   # the release bars on the closed layouts

``make signoff`` runs synthesis and layout of the tile, its timing views, the
sign-off command on the tile, then synthesis and layout of the top against
those views, the sign-off command on the top, and the own checks. The flows
give the same layouts at any thread count.

Run times
---------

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
------------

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
