Top IR drop: bumps, M9 straps and the seed queues
=================================================

The top's supply enters at bumps on a 50 um grid of each rail, VDD and VSS
in alternate columns 25 um apart, each over one M9 strap. Sign-off feeds
each bump's strap segment under its 16 um pad (three points) and takes the
tiles at the power of their own run (15.12 mW each), the 256x32 buffers at
2.0 mW and the 64x28 queues at 0.8 mW. The top's limit is 2.5%.

First sign-off (TR5)
--------------------

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1243 s
           fail drop/VDD: 3.4031 % (at most 2.5), 23.8 mV at u_feeder.u_queue0.u_ram.u_ram (474.307, 152.16)
           fail drop/VSS: 3.2571 % (at most 2.5), 22.8 mV at u_feeder.u_queue0.u_ram.u_ram (474.307, 151.776)

Total power was 172 mW. Only the two seed queues and a few cells at the
west edge near (25, 130) um fell below 97.5% of the supply; the cells
around the queues stood at 0.692 V.

Diagnosis
---------

- The queues stand under the notch, where the M9 straps end at 162 um and
  the nearest pads reach up to 133 um. Their current came up a 4 um M9
  strap and then ran along the 0.288 um M6 straps for up to 9 um from the
  nearest M7 strap (21.6 um pitch) to the queue. Sign-off prices M6 at 0.38 ohm a square and each V5 cut at 11.8
  ohm, so that last stretch alone cost about 16 mV.
- The same sign-off script, run by hand on each trial layout, gave the same
  3.40% on TR5, so the trials below are sign-off's own figure for VDD.

Fix
---

TR5 already had M5 straps every 5.4 um, M8 straps of 2 um every 10.8 um,
M9 straps of 4 um and a fifth row of bumps at y = 225 um outside the notch
(its pads reach past the core, so the strap segment fed is 217 to 231 um).
On top of that:

- M9 straps of 10 um, 15 um apart.
- A grid of its own over each seed queue: M6 straps every 2.16 um and M7
  straps every 4.32 um, joined to the M8 straps above.

========================================  ==========  ==========  ==========
VDD drop by sign-off's script             TR5         M9 10 um    TR6
========================================  ==========  ==========  ==========
worst drop                                23.8 mV     21.4 mV     16.2 mV
share of 0.7 V (limit 2.5%)               3.40%       3.06%       2.32%
worst place                               queue 0     queue 0     queue 1
========================================  ==========  ==========  ==========

Sign-off of TR6
---------------

.. code-block:: text

   drop/VDD pass 2.45 % (at most 2.5), 17.1 mV at clkbuf_8_0__f_clk (24.462, 130.95)
   drop/VSS error power.sources: ['M9', 450.0, 167.0] lies on no wire of VSS

The 10 um VSS strap at x = 450 um now reaches the notch at 454.9 um, so
pdngen ends it below the notch like the straps east of it, and the two upper
bumps of that column stood on no wire. With that column given the three rows
of the notch's straps, VSS fails:

.. code-block:: text

   fail drop/VSS: 4.3054 % (at most 2.5), 30.1 mV at u_feeder.u_queue0.u_ram.u_ram (474.307, 151.776)

Queue 0 now hangs on VSS straps whose nearest bumps lie at 125 um, and its
own M6 and M7 straps, which start with VDD, reach VSS less well.

Diagnosis of TR6
----------------

- The core's edge runs 2.16 um inside the notch, at x = 452.74 um, and
  pdngen ends every M9 strap that crosses it at 162 um. The strap at
  x = 450 um reaches 455 um at a width of 10 um and still 454.8 um at 9.6 um,
  and trial grids of 9.6, 9.0 and 8.0 um all ended it at 162.35 um. Only a
  strap of at most 5.4 um would clear the edge there.
- The queues' own M7 straps end at the memory's outline (149.04 to
  155.04 um). A VDD M8 strap crossed each queue at 148.26 to 150.26 um, but
  the nearest VSS M8 strap began at 155.06 um, 20 nm above the outline. Their
  VSS grid was thus cut off, and pdngen joined it by lengthening one M7 strap
  a queue (PDN-0255), so each queue's VSS current passed one M7 to M8 via.

Fix (TR7)
---------

- Every bump column moves 3.5 um west (VDD at x = 21.5 + 50 i, VSS at
  46.5 + 50 i). The VSS strap at 446.5 um stays 10 um wide, runs to the core's
  top edge and keeps all five rows, and its pads end at 454.5 um, inside the
  die.
- The M8 straps are offset so that a VSS strap (149.04 to 151.04 um) and a
  VDD strap (153.04 to 155.04 um) cross both queues.
- Each column under the notch gets a sixth bump row at y = 150 um, between
  the third row and the notch, 25 um from its neighbours as across the
  columns.
- M7 straps every 10.8 um in place of 21.6 um. The tile centres were the
  next limit, at 2.2 to 2.5%, and most of their drop lay in the M6 straps
  between M7 straps.
- The M5 offset puts a pair at 24.0 um. The clock leaf buffer at the west
  end of tile 0's rows (24.5, 131 um) drew its current along the rails from
  the nearest M5 pair, 4.3 um away.

We judged each step with sign-off's IR script, run by hand on the TR6
placement with its grid rebuilt and its instance powers. That script gives
2.41% and 4.31% on TR6 against sign-off's 2.45% and 4.31%.

=============================================  ========  ========  =======================
IR drop by sign-off's script                   VDD       VSS       worst place
=============================================  ========  ========  =======================
TR6 as routed                                  2.41%     4.31%     queue 0 (VSS)
columns 3.5 um west, M8 offset                 2.48%     2.10%     tile 5, tile 3
and a bump row at 150 um under the notch       2.48%     2.10%     tile 5, tile 3
and M7 every 10.8 um                           2.33%     1.63%     clock leaf, queue 0
and the M5 offset (TR7)                        1.86%     1.63%     queue 1, queue 0
TR7 routed                                     1.86%     1.63%     queue 1, queue 0
=============================================  ========  ========  =======================

The bump row under the notch leaves the worst place unchanged, but it takes
the queues from 2.19% to 1.88% (VDD, queue 1) and from 1.87% to 1.64% (VSS,
queue 0). TR7 routes with setup +25.4 ps and hold +17.1 ps by the flow's
extraction, no overflowing edge, and the same 514 port violations against
the notch.

Whole sign-off of TR7
---------------------

The run took 66 minutes. Both drops pass, and 26 checks pass, among them
slack, routing, lvs and grid. Three fail:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1360 s
           fail pending/drop/VSS: nothing fails under the pending row kf_top:ir:drop/VSS: remove the row
   FAIL  drc          3 of 4 items passed, 3664 s
           fail rule/M9.W.5: 27 of 'Max. width of M9 : 2000nm' at (21.50, 116.64) in kf_top, (671.50, 82.25) in kf_top, (396.50, 116.64) in kf_top and 24 more; stock blocks have none
   FAIL  levels       0 of 1 items passed, 0 s
           fail kf_tile: no run of its own has judged this GDS; see 'signoff help levels'

- ir read 1.86% on VDD (queue 1) and 1.64% on VSS (queue 0). It failed
  only on the pending row of the old VSS miss, which was still in place
  during the run and has now been removed.
- The deck allows M9 wires of at most 2 um, so every 10 um bump strap
  breaks M9.W.5. The 4 um straps of TR5 were never flagged in its sampled
  windows, and TR6 had no drc run. Each strap must become a group of
  straps of at most 2 um under its bump column, and the drop must then be
  judged again, because the straps carry most of the lateral current.
- The tile's GDS no longer matches the one its own passing run judged, so
  levels fails and sign-off gives each tile 0 mW. Power therefore reads
  51.2 mW against 172 mW. The trials above take the tiles at 15.12 mW
  each and read 1.86% and 1.63% on TR7, nearly the run's figures, because
  the worst places are the queues, whose drop is mostly local. Tiles at
  full power are still to be seen in a whole run.

Straps of at most 2 um (TR11)
-----------------------------

Layout TR11 is TR7's floorplan and flow with the new grid. The deck allows
no M9 wire wider than 2 um, so each 10 um bump strap became a
group of five 2 um straps at a 3 um pitch, 14 um across, centred under its
bump column: 135 straps in 27 groups, with the same 10 um of M9 in each
column. The 1 um gap is the least that M9.S.8 allows. One pdngen call draws
each group, because straps of separate calls that came within about 2 um of
each other were dropped without a warning (83 of 135 drawn). The M8 straps
and the V8 cut pitch stay.

Sign-off turns each source point into a square as wide as the wire under it,
so with the old list only the middle strap of each group was fed, and its V8
arrays carried 22 to 24 mA a column while the outer straps were reached only
sideways through M8. Each bump's 16 um pad covers all five straps, so every
source point is now given on each of them.

=============================================  ========  ========  =======================
IR drop at full power (172.2 mW)               VDD       VSS       worst place
=============================================  ========  ========  =======================
TR7, 10 um straps                              1.86%     1.64%     queue 1, queue 0
five 2 um straps, middle strap fed             1.99%     1.73%     queue 1, queue 0
five 2 um straps, every strap fed (TR11)       1.77%     1.58%     queue 1, queue 0
=============================================  ========  ========  =======================

The last row is sign-off's own ir check, with the tiles at their own 15.12 mW
each; the middle row used sign-off's IR script by hand with the same powers.
Sign-off's drc passed on its sample of 336 of the 1,680 windows (297 of them
with M9) with no M9 or V8 marker, and grid and routing passed. pdngen gives
no warning, and the earlier M8 to M9 overlap without a via (PDN-0110) is gone.

Open
----

- The power of the memories is the estimate of the specification, and that
  of the tiles comes from the tile's own workload.
- drc ran on sampled windows, as at every run of the top.
