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
own M6 and M7 straps, which start with VDD, reach VSS less well. The miss
stands in the pending list. Narrower M9 straps that stay clear of the notch
(up to 9.6 um at x = 450 um), or VSS straps first in the queues' grid, are
the next attempts.

Open
----

- VDD passes by 0.05 points. The worst place moved to the clock leaves and
  registers west of tile 0 (24.5, 131 um), under the first VDD column, with
  the queues and the tiles' centres close behind, so the margin under 2.5% is
  small everywhere. A denser M6 and M7 mesh over the tile row and the west
  column would add margin at the cost of routing tracks over the tiles.
- The power of the memories is the estimate of the specification, and that
  of the tiles comes from the tile's own workload.
- The queues' M6 to M8 vias are new. drc samples 336 of 1,680 windows and
  has not been run on TR6.
