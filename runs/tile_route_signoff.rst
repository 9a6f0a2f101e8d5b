Tile routing and sign-off
=========================

The tile is taken from its global route to a routed, filled database, a GDS
and its timing views, and then through the whole sign-off. The stages after
the global route are:

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - run time
   * - 9_detail_route
     - detailed routing on M2 to M5 (M1 inside the cells' pins only), antenna check
     - 8 s
   * - 10_eco
     - extraction, repair_design, setup and hold repair, incremental global
       route, the touched nets routed again in detail
     - 8 s
   * - 11_fill
     - fillers of all three Vt flavours in every gap, taps kept, antenna and
       rule checks, ``final.odb`` and ``final.def``
     - 3 s
   * - GDS
     - DEF streamed with KLayout and the platform's layer map, cells as
       instances of the kit's layouts
     - 6 s
   * - views
     - Liberty at SS, TT and FF and the LEF abstract, one session a corner,
       from the routed tile and its extraction
     - 11 s

The whole flow from the floorplan to the views takes about 70 s on 4
threads, and a whole sign-off run 15 minutes.

Hold at the fast corner (G3 to G4)
----------------------------------

Before routing in detail we timed the global route of G3 at both corners and
in both sign-off modes. Setup held at SS, but hold failed at FF on every
chain input:

.. code-block:: text

   JUDGE 8_global_route FF func setup 207.0 hold -64.8
   track_in_data[16]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  170.36  105.59  -64.77 (VIOLATED)
   u_ring_node.word[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  164.19   99.70  -64.49 (VIOLATED)

The flow read only the slow libraries, so hold was repaired at SS alone.
The chain inputs carry a fixed 100 ps hold offset for the skew between two
tiles, while the tile's own clock arrives about 100 ps sooner at FF than at
SS (125 against 222 ps at the registers), so their paths lacked 65 to 83 ps
there.

The stages from the clock tree on now time the slow and the fast corner in
one session, and the tree stage repairs hold at both. The tree itself did not
change (230.7 to 251.5 ps, 20.8 ps skew).

================================  ================  ================
kf_tile global route              G3                G4
================================  ================  ================
setup slack, SS                   +4.8 ps           +1.4 ps
hold slack, worst corner          -64.8 ps at FF    +2.7 ps
hold buffers                      2,568             4,826
cell area                         5,608 um2         5,873 um2
global route overflow             0                 0
================================  ================  ================

Detailed routing and the first sign-off (R1, S1)
------------------------------------------------

The route of G4 closed with no router violation and no antenna violation.
On the router's extraction setup was +25.1 ps and hold -4.1 ps at FF. The
first whole sign-off (S1) failed hold on two reset paths at FF:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 475 s
         fail hold/func/FF: -0.002305 ns (at least 0), rst_n to track_in_valid$_SDFF_PP0_/D; 2 of 13263 endpoints miss, by 0.00329 ns in all
         fail hold/shift/FF: -0.002305 ns (at least 0), rst_n to track_in_valid$_SDFF_PP0_/D; 2 of 13263 endpoints miss, by 0.00329 ns in all

The 10 ps hold margin of the tree stage was eaten by the routed wires on
these paths. Every other layout, timing and deck check passed.

ECO on the routed tile (E1, S2)
-------------------------------

The ECO stage reads the routed database, extracts it, and repairs limits,
setup (5 ps margin) and hold (10 ps margin at both corners) inside an
incremental global route. The wires of every net on a new, resized or moved
cell are removed and those nets are routed again in detail. Fill follows the
ECO. It added 686 hold buffers and routed 1,425 nets again, with no router
violation.

=====================================  ============  ============
sign-off of kf_tile                    S1            S2
=====================================  ============  ============
setup slack, func SS                   +29.9 ps      +30.3 ps
setup slack, shift SS                  +107.7 ps     +107.1 ps
hold slack, FF (both modes)            -2.3 ps       +9.6 ps
hold slack, SS                         +12.1 ps      +26.9 ps
cells placed (fill aside)              38,346        39,032
cell area (sign-off)                   5,827 um2     5,878 um2
router violations, opens, shorts       0             0
DRC beyond the stock classes           0             0
IR drop, VDD                           0.28%         0.28%
=====================================  ============  ============

The S2 report, for the layout and timing groups:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=5878.1 wire_length_um=2.1327e+05 power_mw=15.121 period_ns=0.998
            setup_slack_ns=0.030271 hold_slack_ns=0.009634
   SIGNOFF FAIL kf_tile (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim

The four failing checks all stop on the bench case ``tile_reciprocal``,
which fails on the RTL itself (a ring read answered ``c064ffff1356`` where
the case expects ``c06400031356``), so they do not depend on the layout.

Targets
-------

=====================================  ==============  ==========================
target                                 limit           S2
=====================================  ==============  ==========================
clock insertion from the clock pin     350 ps          mean 222 ps at SS, registers 231 to 258 ps with the late derate
clock skew                             80 ps           25 ps
clock slew at typical                  60 ps           31.5 ps
port registers from the mean arrival   49.9 ps         10 ps (SS)
setup and hold, SS and FF, both modes  0 ps            +30.3 ps, +9.6 ps
SLVT share                             25%             7.3%
DRC beyond a stock block's classes     0               0 (12,884 stock markers)
LVS                                    clean           clean
IR drop                                0.5%            0.28% (VDD), 0.24% (VSS)
=====================================  ==============  ==========================

Open
----

- The deck runs on 36 of the die's 120 windows of 10 um at a time. The
  default draw of S2 and the draws of seeds 2, 3 and 4 (``--only drc
  --seed N``) all passed, but no run covered the whole die.
- The registers' latest clock arrival at SS is 258 ps with the 5% late
  derate (246 ps without it), just over the aim of 250 ps.
- Hold at FF has 9.6 ps left on scan links inside the datapath. The top's
  flat timing read hold inside a block 4 to 6 ps worse than the block alone
  elsewhere, and that has not been checked here.
- About 5,500 hold buffers (BUFx4 chains of up to eight on a chain input) are
  in the tile, because the flow's bar on ``*xp*`` cells also bars the
  platform's delay cells.
- The router's timer reads setup in the func mode about 55 ps worse than in
  the flow's own mode on the same wires (-30.2 against +25.1 ps at SS), while
  sign-off reads +30.3 ps. The flow therefore judges setup in its own mode,
  where scan_en is free.
- Some FF Liberty arcs of XNOR2 and XOR2 in RVT are passed by with a warning
  (STA-1122) in the router's sessions.
- The views are written in the flow's mode (scan_en free) and have not yet
  been compared with flat timing at the top.
