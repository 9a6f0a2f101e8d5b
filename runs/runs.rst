Layout runs
===========

Every run is timed at the slow corner (SS, 0.63 V, 100 C) with placement
wire estimates, scan flops and clock gates in the netlist, 5%
derates and the clock uncertainties of the constraints. Setup and hold are the
worst slacks in ps, TNS is in ps, and the area is the standard-cell area in
um2 (the tiles and memories left out). Overflow is the global placer's final
density overflow, and for a global route also the router's. From G4 on the
tile is timed at the fast corner (FF, 0.77 V, 0 C) too, and hold is the worse
of the two corners. Routed runs are timed on the router's extraction, and the
sign-off runs (S) give sign-off's own figures, with DRC as the router's count
and the deck's markers beyond the stock classes. The RTL changed between runs,
and the final runs take a tile of 30,773 cells and a top of 20,491 cells
from synthesis.

Hold at placement is read with ideal clocks and is not repaired before the
clock tree. At the tile it is the chain inputs' 100 ps of skew margin, and at
the top the 600 ps hold uncertainty of ring_clk (607 ring_clk flops up to
P12, 113 from P13). Runs after the clock tree are timed with propagated
clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - SLVT
     - change and record
   * - P0
     - kf_tile
     - detailed placement
     - -10.9
     - -91.8
     - not read
     - not read
     - not run
     - 5695
     - 5.3%
     - earlier RTL and flow, 7,444 untimed endpoints (record: Untimed endpoints at both levels)
   * - P0
     - kf_top
     - detailed placement
     - -245.5
     - -2946
     - not read
     - not read
     - not run
     - not read
     - 1.8%
     - earlier RTL and flow, 8,016 untimed endpoints, cells moved up to 148 um (record: Top placement)
   * - P1
     - kf_tile
     - detailed placement
     - -21.0
     - -269.2
     - not read
     - 0.098
     - not run
     - 5204
     - 4.6%
     - new RTL (30,472 cells), flow unchanged, 6,721 untimed SE pins
   * - P2
     - kf_tile
     - detailed placement
     - +34.5
     - 0
     - -80.9
     - 0.098
     - not run
     - 5298
     - 7.7%
     - scan_en input delay, port buffers, repair_design and setup repair
   * - P3
     - kf_top
     - detailed placement
     - -1012.0
     - -155731
     - -583.4
     - 0.029
     - not run
     - 5056
     - 6.7%
     - reset and scan_en delays, placement repairs, no blockages over the tiles
   * - P4
     - kf_top
     - detailed placement
     - -154.8
     - -1522
     - -572.2
     - 0.023
     - not run
     - 5059
     - 5.6%
     - hard blockages over the tiles, scan_en at 20% of the period
   * - P5
     - kf_top
     - detailed placement
     - -134.1
     - -553.5
     - -572.2
     - 0.023
     - not run
     - 5067
     - 2.7%
     - cells legalized before the setup repair too
   * - P6
     - kf_top
     - detailed placement
     - -163.6
     - -704.0
     - -572.1
     - 0.023
     - not run
     - 5123
     - 5.8%
     - cells standing in a region join it before legalization
   * - P7
     - kf_top
     - detailed placement
     - -441.5
     - -25013
     - -583.4
     - not read
     - not run
     - 4986
     - 6.1%
     - feeder and merge regions cut to the span of their tile pins (merge unit squeezed, dropped)
   * - P8
     - kf_top
     - detailed placement
     - -263.4
     - -682.2
     - -572.2
     - not read
     - not run
     - 5090
     - 4.1%
     - only the feeder region cut to its pins, scan_en to the tiles now worst
   * - P9
     - kf_tile
     - detailed placement
     - +32.2
     - 0
     - -80.5
     - 0.098
     - not run
     - 5311
     - 8.1%
     - scan_en budget of 600 ps at the tile pin (record: Top placement)
   * - P9
     - kf_top
     - detailed placement
     - +36.0
     - 0
     - -572.1
     - 0.028
     - not run
     - 5057
     - 2.5%
     - scan_en at 10% of the period at the top, tile views of P9
   * - C1
     - kf_tile
     - clock tree
     - -40.6
     - -9507
     - +1.4
     - 0.098
     - not run
     - 5570
     - 7.4%
     - first tree, 2,465 hold buffers on scan_en (record: Tile clock tree and global route)
   * - C2
     - kf_tile
     - clock tree
     - +3.8
     - 0
     - +13.1
     - 0.098
     - not run
     - 5579
     - 7.1%
     - scan_en held at the mean clock arrival at the earliest, budget 550 ps
   * - G2
     - kf_tile
     - global route
     - +0.1
     - 0
     - +0.5
     - 0.098, routes 0
     - not run
     - 5579
     - 7.1%
     - global route of C2
   * - P11
     - kf_top
     - detailed placement
     - -149.5
     - -207.4
     - -572.2
     - 0.029
     - not run
     - 5078
     - 4.1%
     - tile budget of 550 ps, newer RTL: the top's scan_en tree took 690 ps to tile 5
   * - P12
     - kf_tile
     - detailed placement
     - +31.6
     - 0
     - -93.0
     - 0.099
     - not run
     - 5327
     - 9.4%
     - scan_en budget 600 ps at the tile, held at the mean clock arrival (also P13)
   * - C3
     - kf_tile
     - clock tree
     - +4.0
     - 0
     - +9.8
     - 0.099
     - not run
     - 5608
     - 7.9%
     - tree of 231 to 252 ps, 21 ps skew at SS (also P13)
   * - G3
     - kf_tile
     - global route
     - +4.8
     - 0
     - +4.7
     - 0.099, routes 0
     - not run
     - 5608
     - 7.9%
     - no overflow, 34% of M4 used (also P13)
   * - P12
     - kf_top
     - detailed placement
     - +73.9
     - 0
     - -572.1
     - 0.031
     - not run
     - 5053
     - 3.9%
     - scan_en at 5% of the period at the top, tile views of P12
   * - P13
     - kf_top
     - detailed placement
     - -540.5
     - -7819
     - -559.5
     - 0.026
     - not run
     - 4706
     - 6.9%
     - new top RTL (ring bridge of 113 ring_clk flops): merge logic landed on tile 7
   * - P14
     - kf_top
     - detailed placement
     - +79.4
     - 0
     - -547.6
     - not read
     - not run
     - 4692
     - 2.4%
     - no merge region
   * - P15
     - kf_top
     - detailed placement
     - +134.6
     - 0
     - -542.5
     - 0.028
     - not run
     - 4661
     - 2.6%
     - final, with the tile of P12, C3 and G3; largest legalization move 42 um
   * - G4
     - kf_tile
     - global route
     - +1.4
     - 0
     - +2.7
     - 0.099, routes 0
     - not run
     - 5873
     - 7.4%
     - hold repaired at FF too, where G3 read -64.8 ps (record: Tile routing and sign-off)
   * - R1
     - kf_tile
     - detailed route
     - +25.1
     - 0
     - -4.1
     - routes 0
     - 0
     - 5873
     - 7.4%
     - M2 to M5, no antenna violation
   * - S1
     - kf_tile
     - sign-off of R1
     - +29.9
     - not read
     - -2.3
     - routes 0
     - 0, 0
     - 5827
     - 7.4%
     - hold at FF failed on two rst_n paths
   * - E1
     - kf_tile
     - ECO and fill
     - +25.1
     - 0
     - +9.8
     - routes 0
     - 0
     - 5924
     - 7.3%
     - 686 hold buffers, 1,425 nets routed again
   * - S2
     - kf_tile
     - sign-off of E1
     - +30.3
     - not read
     - +9.6
     - routes 0
     - 0, 0
     - 5878
     - 7.3%
     - every layout, timing and deck check passes; the bench case tile_reciprocal fails on the RTL

   * - TC1
     - kf_top
     - clock tree
     - not read
     - not read
     - not read
     - not kept
     - not run
     - not read
     - not read
     - first top tree with the tree builder's own cells: block latency 624 ps (record: Top clock tree and the ring domain's hold)
   * - TC2
     - kf_top
     - clock tree
     - -14.4
     - -75.1
     - -438.1
     - not kept
     - not run
     - 5416
     - 3.0%
     - BUFx12f tree, SRAM leaf buffers, trunk balanced (502 ps, 70 ps skew); ring hold repair stuck at 6,429 buffers
   * - TC3
     - kf_top
     - clock tree
     - +23.2
     - 0
     - +10.0
     - not kept
     - not run
     - 5243
     - 3.1%
     - delay cells for hold, queue words bounded to half a ring_clk period
   * - TR1
     - kf_top
     - detailed route
     - +30.4
     - 0
     - -13.3
     - not kept, routes 0
     - 1,847
     - 5243
     - 3.1%
     - first route: seed queue pins off the M4 grid (record: Top routing)
   * - TR2
     - kf_top
     - detailed route
     - +11.6
     - 0
     - -4.9
     - not kept, routes 7
     - 514
     - 5219
     - 4.3%
     - seed queues on the 2.16 um grid, routed tile views; the 514 are ports against the notch
   * - TR3
     - kf_top
     - final, GDS
     - +12.0
     - 0
     - -1.8
     - not kept, routes 7
     - 514
     - 5399
     - 4.0%
     - hold repair on global routes; sign-off timing -2.5 ps setup, -1.2 ps hold (record: Top timing at sign-off)
   * - TR4
     - kf_top
     - final, GDS
     - +11.9
     - 0
     - +0.6
     - not kept, routes 2
     - 514
     - 5482
     - 3.1%
     - margins 15 and 20 ps, M5 straps every 5.4 um; sign-off timing -25.9 ps with the trunk's wires dropped
   * - TR5
     - kf_top
     - final, GDS
     - +33.9
     - 0
     - +10.1
     - 0.027, routes 0
     - 514
     - 5821
     - 2.4%
     - nets named apart from their buffers, hold margin 30 ps, M8 and M9 straps of 2 and 4 um, bump row at 225 um; whole sign-off: ir 3.40%, levels and record fail (record: Top timing at sign-off)

   * - TR6
     - kf_top
     - final, GDS
     - +12.4
     - 0
     - +5.8
     - 0.027, routes 1
     - 514
     - 5851
     - 3.4%
     - M9 straps of 10 um and a grid of its own over each seed queue; sign-off timing passes, ir VDD 2.45%, VSS 4.31% (record: Top IR drop)
   * - TR7
     - kf_top
     - final, GDS
     - +25.4
     - 0
     - +17.1
     - 0.025, routes 0
     - 514
     - 5843
     - 3.2%
     - bump columns 3.5 um west, M8 straps across the seed queues, a bump row under the notch, M7 every 10.8 um, M5 offset; top synthesized again on the tile's newer slow view (20,795 cells); whole sign-off: ir VDD 1.86%, VSS 1.64%, drc fails on the 10 um M9 straps (M9.W.5), levels on the tile's GDS (record: Top IR drop)

   * - T1
     - kf_tile
     - final
     - +20.2
     - 0
     - +12.0
     - not read
     - 0
     - 5619
     - 9.0%
     - chain input hold margin 60 ps from the routed block, delay cells in hold repair; 2,688 hold buffers (record: Hold padding)
   * - T2
     - kf_tile
     - final, views
     - +11.5
     - 0
     - +11.0
     - not read
     - 0
     - 5598
     - 8.9%
     - func and shift modes in one session, shift mode with scan_en free, views in func; sign-off +29.7 / +9.4 ps, whole run S3 passes (record: Timing modes)
   * - T3
     - kf_tile
     - final, views
     - +22.9
     - 0
     - +9.7
     - not read
     - 0
     - 5562
     - 8.1%
     - router's joint-input delay off, views from OpenROAD's extraction (record: Timing modes)
   * - TR8
     - kf_top
     - final
     - +7.5
     - 0
     - +2.0
     - 0.025, routes 0
     - 0
     - not read
     - not read
     - hit and seed pins set back 72 nm from the notch; sign-off +19.7 / +7.0 ps (record: Routing at the notch)
   * - TR9
     - kf_top
     - final
     - +64.5
     - 0
     - +12.6
     - not read
     - 0
     - 5411
     - 2.6%
     - T2's views, modes, global-route hold margin 10 ps with delay cells, ECO stage; sign-off +70.5 / +7.9 ps, two slew misses (record: Hold padding)
   * - TR10
     - kf_top
     - final
     - +42.5
     - 0
     - +15.8
     - not read
     - 0
     - 5212
     - 2.9%
     - ring bridge on the falling edge, slew repair after the ECO's hold repair; sign-off +48.4 / +13.4 ps (record: Hold padding)
   * - TR11
     - kf_top
     - final, GDS
     - +25.4
     - 0
     - +17.1
     - not read
     - 514
     - 5843
     - 3.2%
     - TR7 with each M9 strap split into five 2 um straps; sign-off drc passes, ir VDD 1.77%, VSS 1.58% (record: Top IR drop)
   * - TR12
     - kf_top
     - final, GDS
     - +34.7
     - 0
     - +13.3
     - not read
     - 0
     - 5366
     - 2.8%
     - TR10 with T3's views and the split straps (record: Closure run)
   * - T4
     - kf_tile
     - final, views
     - +23.8
     - 0
     - +11.9
     - not read
     - 0
     - 5543
     - 6.7%
     - 2306 hold buffers; scan chains reordered leaf by leaf inside each chain after the tree (record: Hold padding by cause)
   * - T5
     - kf_tile
     - final, views
     - +24.4
     - 0
     - +12.8
     - not read
     - 0
     - 5534
     - 7.6%
     - 2114 hold buffers; T4 with the inter-tile hold margin shared, -10 ps on the chain outputs and -50 ps on the inputs
   * - T6
     - kf_tile
     - final, views
     - +12.6
     - 0
     - +11.7
     - not read
     - 0
     - 5511
     - 7.4%
     - 1843 hold buffers; chains cut again by clock leaf after the tree
   * - T7
     - kf_tile
     - final, views
     - +10.5
     - 0
     - +12.8
     - not read
     - 0
     - 5512
     - 7.3%
     - 1854 hold buffers; T6 with each segment's nearest flops to its ports at its ends
   * - T8
     - kf_tile
     - final, views
     - +26.2
     - 0
     - +12.3
     - not read
     - 0
     - 5512
     - 6.6%
     - 1877 hold buffers; T7 with the end flops reserved for the ports before the leaves are dealt
   * - T9
     - kf_tile
     - final, views
     - +23.9
     - 0
     - +12.3
     - not read
     - 0
     - 5501
     - 6.7%
     - 1682 hold buffers; T8 with the ECO stage's hold recovery at a 6 ps guard
   * - TR13
     - kf_top
     - final
     - +34.2
     - 0
     - +12.2
     - not read
     - 0
     - 5301
     - 2.8%
     - 5391 hold buffers; TR12 without hold repair at the global-route stage
   * - TR14
     - kf_top
     - final
     - +61.3
     - 0
     - +11.9
     - not read
     - 0
     - 5208
     - 3.1%
     - 4443 hold buffers; TR13 with the ring chain's SI hold timed in the shift mode only
   * - TR15
     - kf_top
     - final
     - +56.2
     - 0
     - +15.4
     - not read
     - 0
     - 5238
     - 2.6%
     - 5613 hold buffers; TR12 with T4's views and the scan order inside each chain
   * - TR16
     - kf_top
     - final
     - +55.5
     - 0
     - +15.8
     - not read
     - 0
     - 5217
     - 3.0%
     - 5557 hold buffers; TR15 with T5's views
   * - TR17
     - kf_top
     - final
     - -71.8
     - -692
     - +15.8
     - not read
     - 0
     - 5125
     - 6.1%
     - 3503 hold buffers; T6's views, chains cut by leaf, TR14's changes; scan_out ports far from the segment ends
   * - TR18
     - kf_top
     - final
     - -51.6
     - -439
     - +13.6
     - not read
     - 0
     - 5109
     - 5.7%
     - 3333 hold buffers; T7's views and nearest end flops, still far from some ports
   * - TR19
     - kf_top
     - final
     - +95.9
     - 0
     - +14.5
     - not read
     - 0
     - 5148
     - 4.6%
     - 3908 hold buffers; T8's views, end flops reserved for the ports
   * - TR20
     - kf_top
     - ECO
     - +95.9
     - 0
     - +13.5
     - not read
     - 0
     - 5127
     - 4.6%
     - 3569 hold buffers; TR19 with a 4 ps ECO hold margin
   * - TR21
     - kf_top
     - ECO
     - +95.9
     - 0
     - +14.5
     - not read
     - 0
     - 5134
     - 4.6%
     - 3591 hold buffers; TR19 with the router's repair on extracted routes in the ECO stage
   * - TR22
     - kf_top
     - ECO
     - +95.9
     - 0
     - +12.6
     - not read
     - 0
     - 5123
     - 4.6%
     - 3507 hold buffers; TR21 with a 4 ps ECO hold margin
   * - TR23
     - kf_top
     - ECO
     - +96.2
     - 0
     - +6.7
     - not read
     - 0
     - 5062
     - 4.8%
     - 2500 hold buffers; TR19 with the ECO stage's hold recovery at a 3 ps guard
   * - TR24
     - kf_top
     - final, GDS
     - +35.2
     - 0
     - +12.8
     - not read
     - 0
     - 5033
     - 4.2%
     - 2577 hold buffers; T9's views and the hold recovery at a 6 ps guard
   * - T10
     - kf_tile
     - final, views
     - +21.9
     - 0
     - +12.8
     - not read
     - 0
     - 5498
     - 8.1%
     - 1699 hold buffers; T9 with the scan tail fault mended, proved equal to the RTL
   * - TR25
     - kf_top
     - final, GDS
     - +112.2
     - 0
     - +5.4
     - not read
     - 0
     - 5075
     - 4.7%
     - 2555 hold buffers; T10's views, proved equal to the RTL
   * - T11
     - kf_tile
     - final
     - +11.5
     - 0
     - +11.1
     - not read
     - 0
     - 5497
     - 7.7%
     - 1724 hold buffers; T10 with each segment's tail flop kept, scan shift check passed on the flow netlist; sign-off in a working folder PASS, +23.1 / +8.9 ps; S8 of the clean run of 2bf1bcb, SIGNOFF PASS with the same figures
   * - TR26
     - kf_top
     - final, GDS
     - +115.1
     - 0
     - +12.8
     - not read
     - 0
     - 5063
     - 5.6%
     - 2592 hold buffers; T11's views; TS5 of the clean run of 2bf1bcb, SIGNOFF PASS, +120.5 / +10.1 ps, proved equal to the RTL
   * - TE1
     - kf_top ECO
     - final
     - -310.7
     - -4012
     - +13.6
     - not read
     - 0
     - not read
     - 4.2%
     - first ECO of TR26: cells placed at the mean of all their nets; the counter's carry chain and the die crossings miss (record: Minimum track quality ECO)
   * - TE2
     - kf_top ECO
     - final
     - +8.9
     - 0
     - +13.3
     - not read
     - 0
     - not read
     - 4.2%
     - byte-lane counter, each module placed by its own nets; 23 released nets moved by the router
   * - TE3
     - kf_top ECO
     - final
     - +35.7
     - 0
     - +13.0
     - not read
     - 0
     - not read
     - 4.2%
     - other nets dont_touch (32 moved), or routed first (24 moved)
   * - TE4
     - kf_top ECO
     - stopped in routing
     - not read
     - not read
     - not read
     - not read
     - 25 to 33
     - not read
     - not read
     - other wires copied, restored and held; node 0's area too dense to route around them
   * - TE5
     - kf_top ECO
     - final
     - -340.5
     - -2236
     - +12.9
     - not read
     - 0
     - not read
     - 4.2%
     - modules moved to free ground, patch routed with every other wire held; small-buffer chains on the crossings
   * - TE6
     - kf_top ECO
     - final
     - +37.0
     - 0
     - +12.9
     - not read
     - 0
     - not read
     - 4.2%
     - BUFx12f repeaters every 120 um on the crossings; 16 released cells resized, one moved
   * - TE7
     - kf_top ECO
     - final
     - +30.4
     - 0
     - +12.9
     - not read
     - 0
     - 5119
     - 4.2%
     - released cells dont_touch in the repair; 291 patch cells, 54 repeaters, 37 repair buffers, 519 nets routed again, no released cell moved or resized; release 1.2's block; TES1 of the clean run of 1e83d81, SIGNOFF PASS, +44.6 / +10.6 ps, proved equal to the patched RTL
   * - TR10b
     - kf_top
     - final
     - +39.5
     - 0
     - +12.4
     - not read
     - 0
     - 5321
     - 3.4%
     - 6047 hold buffers; commit 93433a7, the flow of TR10, built again (TR10 had 5,573)
   * - T12
     - kf_tile
     - final
     - +11.4
     - 0
     - +12.5
     - not read
     - 0
     - 5607
     - 7.1%
     - RTL with the minimum track quality; 50 spare islands with LVT gates, 1535 hold buffers; sign-off in a working folder: all checks but record (wire length +3.0%), +12.2 / +12.9 ps (record: Spare cells and the 1.3 base)
   * - TR27
     - kf_top
     - final, GDS
     - +109.3
     - 0
     - +13.2
     - not read
     - 0
     - 5227
     - 5.6%
     - RTL with the minimum track quality; 60 spare islands; T12's views; sign-off in a working folder: timing, DRC, LVS and IR pass, +115.3 / +7.3 ps; failed port_buffers (scan_en left bare by the repair stage) and record
   * - T13
     - kf_tile
     - final
     - +11.4
     - 0
     - +12.5
     - not read
     - 0
     - 5607
     - 7.1%
     - T12 at 8 threads, the same layout; 1535 hold buffers; the release 1.3 tile; S10 of the clean run of a90d0c4 and S11 of the clean run of 340abe2, SIGNOFF PASS, +12.2 / +12.9 ps, proved equal to the RTL
   * - TR28
     - kf_top
     - final, GDS
     - +109.8
     - 0
     - +12.6
     - not read
     - 0
     - 5225
     - 5.1%
     - TR27 with the bare ports buffered again after each repair (scan_en at the repair stage); 2539 hold buffers; T13's views; TS7 of the clean run of a90d0c4, SIGNOFF PASS, +115.1 / +8.8 ps, proved equal to the RTL; flat timing misses hold by 2.5 ps at FF
   * - TR29
     - kf_top
     - final
     - +85.5
     - 0
     - +9.4
     - not read
     - 0
     - 5198
     - 4.5%
     - TR28 from its clock tree, with the compute ports repaired against the flat block's mean arrival as well (shift -12.9 ps at FF at the repair stage, -10.6 ps at the ECO); flat hold at FF +1.6 ps, on the ring input's delay-cell chain, which the router's timer read at +11.0 ps (record: Flat timing reference)
   * - TR30
     - kf_top
     - final, GDS
     - +110.0
     - 0
     - +11.3
     - not read
     - 0
     - 5224
     - 4.7%
     - TR29 with the ring clock's hold uncertainty taken 2% larger by the repairs; 2681 hold buffers; flat hold at FF +10.0 ps, model view +13.4 ps, timed in OpenSTA on the router's extraction (record: Flat timing reference); the release 1.3 block, whose DEF the clean run of 340abe2 built again byte for byte: TS8, SIGNOFF PASS, +115.0 / +13.4 ps, flat timing +23.8 / +10.0 ps, proved equal to the RTL; with the delivered tile views and the ring clock's duty-cycle bound, TS10 of the clean run of 72931fa, SIGNOFF PASS, +104.5 / +13.4 ps
   * - TQ1
     - kf_top
     - metal-only fix, routed
     - -8.5
     - not read
     - +13.8
     - not read
     - 0
     - 5224
     - 4.7%
     - TR30 with the hit quality check's first change list of 49 spares; 111 nets routed again in 80 s, no other wire or cell changed; the enable register's output also drove the answer's gate 44 um away, and the enable reached stream 5's request word late (record: Hit quality check)
   * - TQ2
     - kf_top
     - metal-only fix, GDS
     - +60.3
     - 0
     - +13.8
     - not read
     - 0
     - 5224
     - 4.7%
     - TQ1 with the enable register's output kept in its island (50 spares, 154 connections); 112 nets routed again in 46 s, no other wire or cell changed; the release 1.4 fixed top: TSQ1 +71.0 / +13.4 ps, 29 of 30 checks (levels failed, no tile run on its build), frozen and goals passed; with the delivered tile views and the duty-cycle bound, TSQ3 of the clean run of 72931fa, SIGNOFF PASS, +71.0 / +13.4 ps
   * - TQ3
     - kf_top
     - metal-only fix, stopped
     - not read
     - not read
     - not read
     - not read
     - 30,753
     - 5224
     - 4.7%
     - TQ2 with the fix's nets held to M2 to M5: the router took the released M6 and M7 wires as violations and began to route the whole top again; stopped in its second pass

Layouts T4 to T11, TR13 to TR26 and TR10b are sorted by cause in the record
Hold padding by cause. The netlists of T6 to T9 and TR17 to TR24 were not
equal to the RTL, because the chain cut moved a shared scan tail. T10 failed
the scan shift check, since the leaf cut had moved 16 of its scan outputs
past a shared inverter, and the check did not reach TR25; T11 and TR26 are
the layouts of release 1.1.

The ECO layouts TE1 to TE7 start from the rebuilt TR26 and are timed by the
ECO stage on the router's extraction at SS and FF. Their SLVT share counts
the fill cells too, so it reads lower than the other rows. TE7's area is
TR26's with the 56.4 um2 of its new cells.

T12, TR27, T13 and TR28 to TR30 carry the spare cells of release 1.3,
which the area counts. Their hold buffers are counted on the final layouts.

The fix layouts TQ1 to TQ3 start from TR30 as make rebuilds it and are
timed by the metal-only stage on its own extraction at SS and FF; their
cells are TR30's, spares included.

The flow checks were seen to fail once on each kind of bad input
(record: Flow checks on bad inputs).
