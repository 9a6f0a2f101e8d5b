Spare cells and the 1.3 base
============================

Release 1.3 lays both levels out again from the RTL that holds the minimum
track quality, with islands of spare cells placed at global placement
(specification, Spare cells). We judged the spare flow on trial layouts of
the tile and the top before the clean run, and the plan was reviewed once
on the first of them (design review, Spare-cell review).

Trial layouts
-------------

Each trial reran the flow from the scan-swapped database of the tile
(stage 3) with the spare stage in global placement, and the top from its
globally placed database where only the islands changed.

* **First tile trial (30 islands).** The grid skipped a point when an
  island already stood within three quarters of a pitch. The tile's outer
  columns move inward off the edge strips, so the second column was always
  skipped, and only 30 of 50 islands were placed. The rule now skips within
  half a pitch. This trial also stopped at detailed placement with
  ``DPL-0004 Placed in rows check failed (600)``: the islands had been put
  by their origin, which for a flipped row lies a row height away from the
  cell's lower edge, so 40 islands sat in the next row with the wrong
  orientation. They are now placed by location.
* **Chain ends.** ``RSZ-0084 Output scan_out[34] can't be buffered due to
  dont-touch driver QN``: a spare flop had become the last flop of a chain,
  and the port buffer could not be put behind a dont_touch driver. The
  stitch and the chain cut after the tree now keep spare flops off chain
  ends, as they do synchronizer first stages.
* **Tie names.** The first tile sign-off stopped in its equivalence check:
  ``Cannot add cell `\spare_0_tie' because a signal with the same name was
  already created``. The tie cell and its net had the same name, which the
  netlist reader refuses. The net is now ``spare_<island>_tie_net``. With
  that, the tile's whole sign-off passed with 50 islands of the first mix
  (SIGNOFF PASS, 28 checks, setup +34.1 ps, hold +12.0 ps).
* **Top grid.** At a 28 um pitch the grid row over the tiles moved into the
  band next to the band's own row, and 92 islands were placed (3.3% of the
  cell area). With the half-pitch rule, a 44 x 28 um grid over the core and
  20 x 20 um grids in the columns beside the tile row, the top holds 60
  islands (2.2%).

The review then asked for LVT gates in the tile's islands (its critical
loops lost about 30 ps through two RVT gates), a finer grid in the top's
side columns (the merge unit had two islands within 40 um) and distances
measured from every spare cell rather than from the island's middle. The
trial layouts T12 (tile) and TR27 (top) carry those changes:

.. code-block:: text

   SPARES kf_tile: 50 islands of 7.78 um, 0 grid points without room, 0 beside an island
   SPARES kf_top: 60 islands of 6.53 um, 66 grid points without room, 13 beside an island
   SCAN STITCH kf_tile: 6647 flops in 96 chains of 69 to 70, longest link 89.1 um
   SCAN STITCH kf_top: 7371 compute registers in 96 chains of 630 to 631 flops with the tiles
   FIGURES kf_tile 10_eco setup_wns_ps 11.4 setup_tns_ps 0.0 hold_wns_ps 12.5 cell_area_um2 5607.3 cells 35967
   FIGURES kf_top 11_eco setup_wns_ps 109.3 setup_tns_ps 0.0 hold_wns_ps 13.2 cell_area_um2 5227.2 cells 29509

The final floorplan check on T12 first failed its distance at 17.23 um (the
tie at the west end of a wider island, seen from the tile's east strip)
against the 17 um then planned; the plan now gives 18 um for the tile and,
from TR27's 30.25 um, 32 um for the top. Every other spare item passed on
both levels.

Trial sign-off
--------------

The tile T12 passed every check of a whole sign-off run except ``record``,
whose wire length had grown 3.0% over release 1.1's figure (222,370 um
against 215,910 um) with the spares' wiring. The top TR27 passed timing
(setup +115.3 ps, hold +7.3 ps), DRC, LVS, IR drop and power (159.66 mW),
and failed:

* ``electrical``: ``port_buffers: 1 ports meet logic with no buffer or pad
  between: scan_en``. The buffer behind ``scan_en`` was in place after
  detailed placement and gone after the top's repair stage, whose setup
  repair took it out as redundant, so the port drove ring bridge registers
  directly. Release 1.2's top kept it only by chance. Holding every port
  buffer dont_touch from detailed placement on cured it, but repair could
  then no longer size those buffers, and the top's ECO stage built 2,389
  more slew buffers (31,878 cells against 29,509, flow setup +60.0 ps
  against +109.3 ps). Each repair stage now ends by putting a buffer in
  front of the loads of any input port that drives other cells directly
  (``PORT BUFFERS kf_top: 1 input ports buffered again scan_en`` at the
  repair stage, none elsewhere), and the ECO stage's hold recovery leaves a
  hold buffer that sits right behind a port.
* ``record``: synthesized cells +3.4% (21,143 against 20,438, the minimum
  track quality's logic), cell area +3.1% and wire length +2.9%. The
  figures were recorded again (``--record``) on the layouts that the clean
  run rebuilds.
* ``levels``, because the tile's trial run had failed ``record``.
* ``bench``, ``coverage``, ``mutants`` and ``gatesim``, because the trial's
  working folder lacked the generated ``quality_*`` cases. The same checks
  pass on the committed cases (record: RTL fold of the minimum track
  quality).

The layouts are the same at 6 and 8 threads for the tile (T12's flow
figures, setup +11.4 ps, hold +12.5 ps, 35,967 cells, repeat exactly), and
the top rebuilt with the port mend reads setup +109.8 ps, hold +12.6 ps and
29,498 cells in the flow.

Block clock skew
----------------

Release 1.1 recorded the block's skew at SS rising from 46.7 ps (TR25) to
63.7 ps (TR26), with the earliest register in the feeder's FIFOs and the
latest in a tile. On TR28 the own clock check reads 449.7 ps from the root
to the latest register and 48.2 ps of skew at SS, and both ends of the
spread are registers of the top:

.. code-block:: text

   EARLIEST {u_feeder.payload_stage[0][15]$_DFF_P_/CLK} 401.489868
   LATEST {u_feeder.payload_stage[1][183]$_DFF_P_/CLK} 449.675568

Both are payload stages of the feeder in the band, and both hang on the
top's register tree, which they share down to its third level
(``clkbuf_3_0_0_clk``, 203.1 ps at its output). Their eighth-level buffers
still agree within 3 ps (336.5 and 333.5 ps). The difference is made in the
last two stages, because the tree builder clusters sinks by place and not by
load. The earliest register's ninth-level buffer drives 10 leaves (368.0 ps)
and its leaf drives 7 sinks (401.0 ps); the latest register's ninth-level
buffer drives 13 leaves (389.8 ps) and its leaf drives 24 sinks, the cluster
limit (442.5 ps). At SS the tiles' registers lie inside that spread: each tile's
insertion fell from 259.2 to 251.5 ps, and the trunk is balanced to the
mean arrival of the top's registers. In TR26 the latest register was a
tile's (468.2 ps); in TR28 no tile register sets either end.

At FF the spread is 57.5 ps (41.2 ps in TR26): the earliest register is a
tile's (``u_tile3/u_core.u_predict.stage2_vv[15]``, 252.5 ps) and the
latest is the same feeder payload register (310.0 ps). The tiles' insertion
shrinks more from SS to FF than the top's long leaves do.

TR30, the released top, keeps TR28's tree (only the repairs after it
changed), and the same registers set both ends in the clean run of
340abe2: 400.5 and 444.4 ps at SS (43.9 ps of skew), 251.7 and 306.2 ps at
FF (54.5 ps). That the tiles' registers come earlier than the top's at FF
is also why the flat block's mean clock arrival lies earlier than the
top's own there (record: Flat timing reference).

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are TR26's (its released top, S9 and TS6 of the clean
run of 1e83d81, T11 for the tile); release 1.3's come from S11 and TS8 of
the clean run of 340abe2 on T13 and TR30, and from the own checks and the
flow on the same build. TR28, the top of the first clean run (a90d0c4),
differs from TR30 only in the repairs after the clock tree.

=============================================  ======================  ======================
figure                                         1.2 (T11, TR26)         1.3 (T13, TR30)
=============================================  ======================  ======================
tile setup (SS) / hold (FF), sign-off          +23.1 / +8.9 ps         +12.2 / +12.9 ps
top setup (SS) / hold (FF), sign-off           +120.5 / +10.1 ps       +115.0 / +13.4 ps
flat timing, func SS setup / FF hold           +33.0 / +10.1 ps        +23.8 / +10.0 ps
tile hold buffers (aim 1,200)                  1,724                   1,535
top hold buffers (aim 3,500)                   2,592                   2,681
tile placed cells, spares apart                35,084                  35,017 + 950 spares
top placed cells, spares apart                 27,710                  28,739 + 900 spares
block placed cells                             308,382                 317,375 (8,500 spares)
spare area, tile / top                         none                    105.0 / 105.9 um2
spare share of sign-off cell area              none                    1.9% / 2.1%
tile utilization of its rows                   56.6%                   57.8%
power at the sign-off workload, tile / block   13.35 / 157.69 mW       13.53 / 159.65 mW
static IR drop, tile VDD / VSS                 0.21% / 0.22%           0.20% / 0.22%
static IR drop, top VDD / VSS                  1.77% / 1.58%           1.76% / 1.58%
tile insertion / skew (SS, worst tile)         259.2 / 30.1 ps         251.5 / 32.5 ps
block root to flop / skew (SS)                 468.2 / 63.7 ps         444.4 / 43.9 ps
block root to flop / skew (FF)                 300.7 / 40.8 ps         306.2 / 54.5 ps
clock slew at TT, tile / top                   36.3 / 44.8 ps          36.5 / 42.9 ps
scan chains, tile longest / block longest      69 / 626                70 / 631
=============================================  ======================  ======================

The block's power rose by 2.0 mW, 1.3% (the tile's by 0.19 mW, of which
the 50 clocked spare flops and their leaves take part; the minimum track
quality's logic and the top's own spare flops take the rest). The spare
flops lengthen each tile chain by one flop at most.

In the first clean run (a90d0c4, TR28) flat timing missed hold by 2.5 ps
at FF, in both modes, on one path from ``seed1_data[19]`` to the feeder's
seed input register ``u_feeder.seed_data_in[47]``. The port budget counts
from the register nearest the mean clock arrival, which over the flat
block's 60,547 registers lay 8.4 ps earlier (227.5 ps at FF) than over the
top with the tiles' views (235.9 ps), where the path kept +5.9 ps. The
top's repairs now meet the compute ports' budgets against both means, and
TR30 keeps +10.0 ps flat (record: Flat timing reference).
