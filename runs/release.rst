Release runs
============

Release 1.0 is judged on the closed layouts T3 (``kf_tile``) and TR12
(``kf_top``) by the sign-off command's release bars (``make
signoff-release``), with nothing on the pending list, and by the project's
own checks on the outputs of those runs.

Rehearsal (S5 and TS2)
----------------------

The first release runs, before the tests below, passed at both levels: S5
gave SIGNOFF PASS for the tile with 28 checks in 673 s, and TS2 for the top
with 30 checks in 2,264 s. The own checks passed on their outputs in 20
minutes, with the figures of the clean run of fdb6939.

Both runs listed surviving mutants: three at the tile and three at the top.

Surviving mutants
-----------------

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
-------------------------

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
--------------

``make handoff`` built the views from the working layouts T3 and TR12 in 36
s on 4 threads, and ``make handoff-readback`` timed each level from its views
alone in 63 s with 4 jobs. The views agree with sign-off within 1.3 ps, but
for the tile's shift-mode setup at SS (123.3 against 128.3 ps), where an
output port's budget counts from the one register that the written SDC names
in place of the mean arrival (integration notes, Hand-off views). That
reference was corrected afterwards (record: Hand-off abstract and
constraints).

Clean run of the release commit
-------------------------------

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
