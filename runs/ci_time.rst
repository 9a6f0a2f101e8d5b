CI run time
===========

CI ran its nine steps one after the other and took 2,059 s and 1,890 s in two
runs from a fresh clone of commit 2a3d1fb with ``CI_JOBS=4``, against an aim
of 20 minutes. Each run was held to four processors, and its processor time
was counted for the whole run.

Cause
-----

The top's function checks (``bench-top``) took 1,051 to 1,090 s alone. Most
of it is the sign-off command's mutant analysis, whose proofs run four at a
time with ``-j 4``, each up to 20 s of processor time. Before the first proof
the command builds its proof model in one process for about six minutes,
and at the end the last mutants go one or two at a time. The layout steps
and the early sign-off runs mostly use one to three processors. Run in turn,
the nine steps kept 2.7 of the four processors busy on average.

No step did the work of another. The tile is synthesized once, in
``layout-ci``, and the top once, in ``early-top``, which also laid out the
tile through its views and the top through detailed placement. The
``signoff-ci`` target repeats lock, design and bench, but CI does not run it,
since ``bench-tile`` and ``bench-top`` hold those checks.

Fix
---

- scripts/ci_steps.sh runs the steps side by side, at most one fewer than
  ``CI_JOBS`` at a time (``CI_LANES``), and holds the whole run to
  ``CI_JOBS`` processors. A step that names others after a colon starts
  once they have passed, and fails unrun if one of them failed.
- ``bench-top`` starts first at full priority (``CI_LEAD``). The other steps
  run niced, so they take only the processors that it leaves idle and never
  stretch it.
- ``top-place`` is a step of its own, so ``early-top`` and
  ``floorplan-check`` start together on the top's placement.
- Each step's line gives its processor time beside its run time.

Result
------

The runs before are of commit 2a3d1fb, the run after of commit f97afaa,
each from a fresh clone with an empty home folder. A step's run time after
is longer where it shares the processors, and the whole run is shorter.
All figures are in seconds. The processor times of the second run before
are read from the run's count at the step boundaries, to within about 10 s.

==================  ==========  ==========  ==========  ==========  ==========
step                before 1    before 2    cpu 2       after       cpu after
==================  ==========  ==========  ==========  ==========  ==========
model-test          0           0           0           0           0
sim-x               1           0           2           0           1
bench-top           1,090       1,051       2,985       1,119       2,927
bench-tile          276         297         890         1,037       788
layout-ci           44          41          66          203         63
equiv-tile          32          27          61          52          53
early-tile          186         140         355         194         336
top-place                                               825         413
early-top           417         322         748         168         325
floorplan-check     13          12          10          20          9
whole run           2,059       1,890       5,120       1,260       4,924
==================  ==========  ==========  ==========  ==========  ==========

Before ``top-place`` was a step, ``early-top`` included its work. The run
after kept the four processors 3.9 busy on average. The check results are
unchanged, with the same mutant verdicts, coverage and early sign-off figures
at both levels, and the same stitched tile netlist and placed top DEF.

.. code-block:: text

   ci: 10 steps, at most 3 at a time, on processors 11,12,13,14
   PASS 1119 s  bench-top  (cpu 2927 s)
   PASS  168 s  early-top  (cpu 325 s)
   ci: 1260 s in all
   ci: 10 passed, 0 failed

Three earlier arrangements took 1,330 s (two steps at a time), 1,611 s
(three at a time, all at one priority, where ``bench-top`` ended alone on
one or two processors for four minutes) and 1,460 s (three at a time with
``bench-top`` leading, on a busier machine). The processor time of the same
steps varied by up to 30% between runs with the other load on the machine,
so runs are best compared by their processor totals.

Later runs
----------

With the 11 steps of release 1.1 (the supply source check and the top's
placement as steps of their own), CI took 1,700 s at commit ed39008 and
1,355 s at commit 2bf1bcb, each from a fresh clone with an empty home folder
and ``CI_JOBS=4``, beside a clean ``make signoff`` on eight other
processors. The run of 2bf1bcb used 5,239 processor seconds, 2,988 of them
in ``bench-top`` (1,157 s):

.. code-block:: text

   ci: 11 steps, at most 3 at a time, on processors 0,1,2,3
   PASS 1112 s  bench-tile  (cpu 870 s)
   PASS 1157 s  bench-top  (cpu 2988 s)
   PASS  968 s  top-place  (cpu 545 s)
   ci: 1355 s in all
   ci: 11 passed, 0 failed

Release 1.2 adds a twelfth step, ``bench-eco``: the ECO configuration's
lock, design and bench checks on the patched copy (its 12 runs), after the
patches are applied and the cases generated. Its mutants and coverage run
in ``make signoff`` only, since the released top's mutant run alone takes
2,800 to 3,000 processor seconds. At commit e4968ad, from a fresh clone
with an empty home folder and ``CI_JOBS=4`` on processors 8 to 11, beside a
whole sign-off of the ECO configuration on eight others, CI took 1,393 s.
Each step's wall, user and system seconds:

=====================  ====  =====  ======
step                   wall  user   system
=====================  ====  =====  ======
bench-top              1155  2834   145
bench-tile             996   874    31
top-place              968   540    13
early-tile             223   383    7
bench-eco              221   126    8
early-top              202   367    8
layout-ci              183   65     3
equiv-tile             56    53     2
floorplan-check        26    11     0
sim-x                  0     1      0
model-test             0     0      0
bump-sources-check     0     0      0
=====================  ====  =====  ======

The processor time is 5,471 s, so the run stays above the 20 minute aim for
the reason below, and ``bench-eco`` adds 134 s of it.

Setting
-------

``.ci/run`` sets ``CI_JOBS=8`` and prints it before the steps start, so CI
holds its run to eight processors and runs ``bench-tile`` and ``bench-top``
with ``-j 8``. Before, it left ``CI_JOBS`` unset, and CI ran at the
Makefile's default of 12. Every time in this record was measured with
``CI_JOBS=4``. Since the minimum track quality is part of the RTL, the
twelfth step ``bench-eco`` is gone, and ``bench-top`` runs the quality
cases and draws its mutants from the two new modules too.

Bound
-----

On four processors a run cannot take less than its processor time over four,
1,231 s for the run after. The 20 minute aim would need at most about 4,800
processor seconds. The two function runs of the sign-off command take 3,715
of the 4,924, and ``bench-top`` alone takes 1,051 to 1,119 s at ``-j 4``, so
it is the longest step.

Not checked
-----------

CI with the default ``CI_JOBS=12`` was not run, since these runs were held to
four processors. A step's failure was seen to end CI with an error once
(``make ci CI_JOBS=1 CI_STEPS="model-test sim-x floorplan-check:sim-x"
SIM_X_RUN=false``), with sim-x failed, floorplan-check failed unrun and
``ci: 1 passed, 2 failed``. A step name with no make target fails in the
same way.

Release 1.3 at CI_JOBS=8
------------------------

``.ci/run`` sets ``CI_JOBS=8``, and the figures above were taken at
``CI_JOBS=4``. CI on commit 667ba81 (the spare cells in the layout steps
and the floorplan check, the minimum track quality in the top's bench,
coverage and mutants, and no ECO step), from a fresh clone with an empty
home folder, passed all 11 steps in 1,199 s, one second under the aim of
1,200 s. The clean run's last own check had ended before it started, and
the machine ran nothing else heavy meanwhile.

.. code-block:: text

   PASS  101 s  layout-ci  (cpu 69 s)
   PASS   87 s  equiv-tile  (cpu 70 s)
   PASS  381 s  early-tile  (cpu 443 s)
   PASS  528 s  bench-tile  (cpu 954 s)
   PASS  645 s  top-place  (cpu 715 s)
   PASS   27 s  floorplan-check  (cpu 25 s)
   PASS  210 s  early-top  (cpu 499 s)
   PASS 1199 s  bench-top  (cpu 3543 s)
   ci: 1199 s in all
   ci: 11 passed, 0 failed

``bench-top`` sets the length as before: its 3,543 processor seconds at
``-j 8`` now hold the new modules' mutants and cases too. With no margin
left, a slower machine or a few more mutant proofs would take CI over the
aim.

CI on commit b02114a (the top's repairs against the flat block's mean
arrival; CI's steps lay the top out only to detailed placement, so only
the SDC and the tile's ECO script changed under them), from a fresh clone
with an empty home folder, held to processors 0 to 7 while a clean ``make
signoff`` ran its tile sign-off on processors 8 to 14, passed all 11 steps
in 1,124 s:

.. code-block:: text

   PASS  132 s  layout-ci  (cpu 75 s)
   PASS   95 s  equiv-tile  (cpu 76 s)
   PASS  297 s  early-tile  (cpu 402 s)
   PASS  517 s  bench-tile  (cpu 891 s)
   PASS  565 s  top-place  (cpu 613 s)
   PASS   15 s  floorplan-check  (cpu 15 s)
   PASS  180 s  early-top  (cpu 431 s)
   PASS 1124 s  bench-top  (cpu 3456 s)
   ci: 1124 s in all
   ci: 11 passed, 0 failed

The 75 s against 667ba81 come with 87 fewer processor seconds in
``bench-top``, whose proofs vary from run to run; the margin under the aim
is still only about 6%.

CI on commit 72931fa (release 1.5), from a fresh clone with an empty home
folder, held to processors 0 to 7 while the clean ``make signoff`` of the
same commit laid out and signed off the tile on the others, passed all 11
steps in 1,025 s:

.. code-block:: text

   PASS   64 s  layout-ci  (cpu 38 s)
   PASS   60 s  equiv-tile  (cpu 41 s)
   PASS  319 s  early-tile  (cpu 291 s)
   PASS  511 s  bench-tile  (cpu 687 s)
   PASS  562 s  top-place  (cpu 449 s)
   PASS   19 s  floorplan-check  (cpu 17 s)
   PASS  108 s  early-top  (cpu 267 s)
   PASS 1024 s  bench-top  (cpu 3059 s)
   ci: 1025 s in all
   ci: 11 passed, 0 failed

On commit 0de6580 before it, the same run failed ``early-top`` in 10 s
(sdc, constrained and exceptions: no file
``build/kf_tile/views/kf_tile_typical.lib``), because the top's layout had
stopped building the delivered views; commit 72931fa makes the step build
them.
