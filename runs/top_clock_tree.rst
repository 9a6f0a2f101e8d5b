Top clock tree and the ring domain's hold
=========================================

The top's clock has three parts. A trunk of seven buffers (BUFx16f, SLVT)
runs along the north side of the tile row as a binary tree of equal
branches, from a root above the middle channel to the eight tile clock pins.
The tree builder then builds the register tree from the clk port for the
top's own registers and clock gates, with the tile pins and the SRAM clock
pins taken off the net. Last, each SRAM gets a leaf buffer of its own beside
its clock pin, on the input net of the nearest leaf buffer of the register
tree, and buffers are put in front of the earlier of the two branches until
the mean arrival at the top's registers equals the mean arrival at the tile
registers (tile pin plus the insertion delay of the tile's view).

First tree (TC1)
---------------

With the tree builder's own choice of cells the register tree had nine to
ten levels of mixed buffers and inverters, and the top's registers were
clocked far later than the tile registers:

.. code-block:: text

   [INFO CTS-0901]  Latency 521.4 - 560.8 ps, skew 39.4 ps, largest slew at a register 82.6 ps
   CLOCK kf_top own registers 474.3 to 623.5 ps, mean 524.5 ps
   CLOCK kf_top block latency 623.5 ps, skew 102.0 ps (midway)

The block latency was over the 595 ps limit. Besides, the SRAMs hung on the
nearest register leaf net were clocked 44 ps behind the registers, across a
long wire to their west-edge clock pins (slew 114 ps).

Fix
---

- The register tree is built from BUFx12f alone, with a BUFx16f root, both
  SLVT (362 clock cells, within the 25% SLVT limit).
- Each SRAM gets its own leaf buffer beside its clock pin, a copy of the
  nearest leaf buffer on that buffer's input net, so that it sits at the
  registers' depth.

Result
------

Tile views of the placed tile (TC1, TC2) and of the routed tile (TR2), slow
corner, arrivals midway between early and late:

===========================================  ===========  ===========  ===========
kf_top clock, slow corner                    TC1          TC2          TR2
===========================================  ===========  ===========  ===========
register tree by the tree builder            521-561 ps   341-383 ps   347-388 ps
buffers in front of the register tree        0            5            4
top's own registers                          474-624 ps   396-502 ps   385-489 ps
tile registers (pin plus view)               481-559 ps   408-478 ps   390-465 ps
mean arrival, top's registers / tiles        525 / 520    436 / 443    427 / 427
block latency (limit 595 ps)                 624 ps       502 ps       489 ps
block skew, midway (limit 100 ps)            102 ps       70 ps        75 ps
===========================================  ===========  ===========  ===========

At the fast corner TR2 reads 249 to 337 ps at the top's registers and 249 to
296 ps at the tile registers (mean 281 and 273 ps), so the block skew is
65 ps there. Sign-off, which counts the top's own registers only, read a
latency of 389 ps, a skew of 34 ps, port skew up to 24 ps against the limit
of 50 ps and 41 ps of clock slew at typical.

Ring domain and crossings
-------------------------

ring_clk has 113 registers and a tree of six buffers (70 to 72 ps). Its
600 ps hold uncertainty left every ring path 545 ps short of hold after
placement. The first hold repair, with the flow's usual cells, put in 6,429
buffers and ended at -438 ps with setup at -14 ps: the rows by the ring
bridge were full, and the padding that the read multiplexer of the response
queue needs for ring_clk hold pushed the queue words past their bound of one
compute period.

The kit's delay cells (HB1xp67 to HB4xp67) are now allowed in the hold
repair, and the queue words are bounded to half a ring_clk period. They are
read at least two ring_clk edges after they are written, behind the
synchronized write pointer, so that bound still holds them. Repair then
closed hold with 4,626 buffers. The Gray read pointer into its compute-side
synchronizer keeps the bound of one compute period and meets it with 22 ps
at the slow corner, behind 700 ps of padding that it shares with ring paths.

==============================  ==============  ==============
hold repair after the tree      before          after
==============================  ==============  ==============
worst hold slack                -438 ps         +10 ps
hold buffers                    6,429           4,626
worst setup slack               -14 ps          +24 ps
==============================  ==============  ==============

Open
----

- The register tree sits about 110 ps behind the port, because four to seven
  BUFx4f stand in front of it to meet the tiles' arrival. A faster trunk to
  the tiles would let the whole block move earlier.
- Balance is made at the slow corner and holds at the fast one to 8 ps, read
  on placement and global-route estimates, not on extraction.
- The block skew includes the tiles only through their views' insertion
  range. Flat timing of the top with the routed tiles was not run here.
