Closure run
===========

The design is closed by one ``make signoff`` from a fresh clone with an empty
build folder: synthesis and layout of both levels, the sign-off command on the
tile and then on the top, and the project's own checks. Before it we ran the
same commands on the working builds (runs S4 and TS1 and the own checks),
so that the figures of ``runs/signoff.csv`` that the clean run is compared
against come from the same layouts.

Levels
------

The top's check of its levels needs a passing run of the tile on the same
GDS. TS1 took the tiles at the 13.48 mW of S4's own workload, and its power
read 158.8 mW (TR7's run had taken them at 0 mW after the tile's GDS was
streamed again). TS1 failed only on the two rows of ``signoff/pending`` that
were still listed during the run, the M9 width and the levels, whose checks
passed underneath:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1764 s
           fail pending/rule/M9.W.5: nothing fails under the pending row kf_top:drc:rule/M9.W.5: remove the row
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/kf_tile: nothing fails under the pending row kf_top:levels:kf_tile: remove the row

The rows were removed and the pending list is empty.

Own checks on S4 and TS1
------------------------

``make own-checks`` read the final netlists and parasitics of S4 and TS1.
Flat timing and the model comparison ran in OpenSTA, the clock figures in the
router, the floorplan check in OpenROAD and the scan shift in Icarus. Every
check passed:

=======================================  =====================================
own check                                figures
=======================================  =====================================
flat timing, func SS / FF                setup +29.3 / +298.5 ps, hold +24.4 / +9.7 ps
flat timing, shift SS / FF               setup +609.8 / +652.9 ps, hold +24.4 / +9.7 ps
model against flat, worst of 15,086      2.0 ps (SS), 1.9 ps (FF), none over 10 ps
clock, root to any flop / skew, SS       442.5 ps / 37.1 ps (40.6 ps at FF)
clock, tile insertion / skew, SS         252.5 ps / 23.6 ps
floorplan, tile                          57.3% of its rows, 2.00, 8.1% SLVT
floorplan, block                         3.00, notch 0.350 x 0.300, channels 8.2 um
scan shift                               97 chains, longest 626 flops
=======================================  =====================================

Clean run
---------

The first clean run, at commit 63d1ae1, gave SIGNOFF PASS for the tile with
S4's figures, but the top's record check failed:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 5024, recorded as 5138.1 (within 103)
   SIGNOFF FAIL kf_top (not signed off): 29 passed; failed: record

The top's synthesis had looked for the tile's slow view when make read its
files, before the tile was laid out, so it timed the tile as a black box and
gave another netlist (20,443 cells against 20,385) and another layout. The top
is now always synthesized against the view, and the run was stopped and
started again from a new clone.

The second clean run, at commit fdb6939, ran ``make signoff THREADS=8`` in a
fresh clone with an empty build folder and no home folder of its own, and
ended with exit status 0 after 3,815 s (64 minutes). Its layouts, GDS and
netlists are byte for byte those of T3 and TR12, and every own-check figure
equals the one above.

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

The check lists of that run were replaced in runs/signoff/ by those of the
clean run of the release commit (record: Release runs), whose figures are
the same. CI (``.ci/run``) passed
all nine steps on a fresh clone of the same commit. Not run or left out: drc
ran on sampled windows (36 of 120 at the tile, 336 of 1,680 at the top); the
kit has no antenna rules; LVS traces metal to the cells' pins with no device
extraction and takes the SRAMs as black boxes; SRAM timing and power rest on
typical views and the specification's power estimates.
