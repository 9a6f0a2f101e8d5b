Flat timing reference
=====================

Miss
----

The clean run of commit a90d0c4 signed off both levels, but the project's flat
timing (``make flat-timing``) failed: hold -2.5 ps at FF, in the functional and
the shift mode, from ``seed1_data[19]`` to ``u_feeder.seed_data_in[47]`` on the
top of layout TR28. The same path kept +5.9 ps in the model view, where the
top is timed with the tile's Liberty view.

Cause
-----

The SDC counts the compute ports' budgets from the register nearest the mean
clock arrival (``at_mean_arrival clk``) over the registers that the timer
sees. In the model view, at sign-off and in the top's layout flow those are
the top's own 7,379 registers. Flat, they are the block's 60,547, of which
53,176 are in the tiles. The two means part because the trunk to the tiles is
balanced against the top's register tree at SS only: at FF the tiles'
registers come earlier than the top's. On TR28 at FF the flat reference
register was clocked at 227.5 ps and the model view's at 235.9 ps, so every
input's hold check in flat timing came 8.4 ps tighter. The top's flow had
repaired the feeder's hit and seed input registers to its 10 ps margin on its
own view, which sign-off's timer read about 4 ps lower, and the flat
reference took the rest.

Fix
---

The top's repair stages (repair at placement, repair on global routes, the
ECO on extracted routes) now estimate the block's mean at each corner: the
top's registers, and for each tile its clock pin's arrival plus the view's
insertion delay midway between early and late, weighted by the tile's 6,647
flops (the sum of its scan chains). The shift from the SDC's reference pin to
that mean goes to the SDC as ``::port_reference_shift``, the most negative and
the most positive shift over the corners, and the constraints are read again:
the inputs' minimum delays and the outputs' maximum delays take the negative
shift, the inputs' maximum and the outputs' minimum the positive one. Read
without it, as sign-off and the hand-off read it, the SDC gives the budgets
as the specification states them.

The shifts the flow found on the trials, in ps:

===========================  ======  ======
stage                        SS      FF
===========================  ======  ======
repair at placement          -3.8    -12.9
repair on global routes      -10.1   -20.4
ECO on extracted routes      -0.2    -10.9
===========================  ======  ======

The global-route estimates put the top's registers later against the tiles
than extraction does, by up to 100 ps; only the setup repair
runs there, and the hold repair of the ECO reads the extracted shift.

The first trial, TR29, moved the inputs clear but showed a second weakness:
the ring input ``ring_in_valid`` meets the ring clock's 600 ps hold uncertainty
through 16 delay cells, and on the same extraction the router's timer gave
that chain 650.6 ps of arrival against OpenSTA's 641.5 ps (1.4% more). The
path kept +11.0 ps in the flow and +1.6 ps in OpenSTA. The repairs now take
the ring clock's hold uncertainty 2% larger (``ring_hold_guard_share``), which
covers that share with room; sign-off reads the uncertainty unchanged.

Trials
------

Each trial starts from TR28's clock-tree database (the stages up to the clock
tree are unchanged) and runs the top's stages from the repair at placement to
the final one at 8 threads, with T13's views. The flat and model timings are
``signoff/scripts/flat_timing.tcl`` in OpenSTA, on the router's extraction of
the final top and tile (the flow's ``final.spef``). On TR28 that extraction
gave the same flat figures as sign-off's parasitics in the clean run (hold
-2.5 ps, setup +308.2 ps at FF), so the trials read as sign-off's would.

==========================================  ==========  ==========  ==========
figure                                      TR28        TR29        TR30
==========================================  ==========  ==========  ==========
flat hold, func FF, ps                      -2.5        +1.6        +10.0
flat hold, shift FF, ps                     -2.5        not run     +10.0
flat setup, func FF, ps                     +308.2      +307.3      +301.1
flat hold, func SS, ps                      +36.1       not run     +36.1
flat setup, func SS, ps                     +23.8       not run     +23.8
model hold, func FF, ps                     +5.9        +1.6        +13.4
model hold, func SS, ps                     +36.1       not run     +38.1
worst flat hold path                        seed input  ring input  hit input
ring_in_valid to the bridge, model FF, ps   +16.9       +1.6        +20.8
hold buffers on the final top               2,539       2,618       2,681
top cells (router's count at the ECO)       29,498      29,576      29,639
flow setup / hold at the ECO, ps            +109.8 /    +85.5 /     +110.0 /
                                            +12.6       +9.4        +11.3
==========================================  ==========  ==========  ==========

TR28's figures are from the clean run of a90d0c4 (sign-off's parasitics),
the others from the trials. The flow's hold at the ECO is read on the
shifted budgets and the larger ring uncertainty, so it is not sign-off's
figure. The 142 extra hold buffers of TR30 are about 0.3% of the top's cell
area.

Open
----

- The block's mean is estimated from the view's insertion midway between
  early and late, not from the tiles' registers themselves. At FF it gave a
  shift of -10.9 ps at the ECO against the 8.4 ps that flat timing read on
  TR28, so it errs on the safe side there; a tile whose registers spread
  unevenly would move it.
- The router's timer reads delay cells slower than sign-off on other paths
  too; the 2% guard is taken on the ring clock only, where the chains are
  long. The compute domain's paths carry one to three delay cells.
