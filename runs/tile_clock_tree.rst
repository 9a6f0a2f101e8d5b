Tile clock tree and global route
================================

The tile's tree is built from the placed tile with the clock wires estimated
on M5 (set_wire_rc -clock -layer M5), a skew limit of 50 ps and a slew aim of
45 ps at the slow corner. After the tree the SDC is read again with
clock_tree_built set, so that port delays count from the mean clock arrival,
and setup and then hold are repaired (5 ps and 10 ps margins). Global routing
follows on M2 to M5 without detailed routing.

First tree (C1)
---------------

The tree itself met its targets (latency 224 to 254 ps, 30 ps skew, 47 ps of
slew at the registers), but hold repair found 4,847 failing ends and put in
2,465 buffers. Setup then fell to -40.6 ps with a TNS of -9,507 ps, nearly all
of it on scan_en:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_core.u_gate_snapshot.u_icg
                                   -40.56   slack (VIOLATED)

scan_en had the chain inputs' hold offset of -100 ps, so after the tree
thousands of SE pins missed hold against the propagated clock, and the hold
buffers landed on the enable tree's leaves. The clock gates are also clocked about 140 ps
before the registers, which takes that much from scan_en's setup at their SE
pins.

Fix
---

scan_en's earliest arrival at the tile is the mean clock arrival (input delay
-min 0), because it comes through the top's tree with no register of its own.
The setup budget stays at 600 ps.

Result
------

=========================================  ============  ============
kf_tile, slow corner                       C1            C3 / G3
=========================================  ============  ============
setup slack after the tree                 -40.6 ps      +4.0 ps
TNS                                        -9,507 ps     0
hold slack                                 +1.4 ps       +9.8 ps
hold buffers                               2,465         2,568
setup and hold slack at global route       not run       +4.8, +4.7 ps
latency at the registers (tree builder)    224-254 ps    231-252 ps
skew between registers (tree builder)      30 ps         21 ps
global route overflow                      not run       0
=========================================  ============  ============

The limits are 350 ps of insertion delay from the clock pin, 80 ps of skew and
60 ps of clock slew at typical. Read on the global route:

=========================================  ============  ============
                                           typical       slow
=========================================  ============  ============
register clock latency, derated            150-199 ps    231-252 ps (tree builder, not derated)
largest slew at a register clock pin       35.9 ps       45.8 ps (tree builder)
largest slew at a clock-gate CLK pin       38.7 ps       52.5 ps
=========================================  ============  ============

Open
----

- report_clock_skew reads 161 ps at the slow corner, between a register and
  the clock pin of u_core.u_gate_snapshot, because the tree builder clocks
  the gates about 140 ps ahead of the registers that they feed. Whether
  sign-off counts a gate as a register for skew is not checked yet.
- Slews are read at the clock pins of registers and gates only, not at the
  tree's own buffers. The typical figure is from a session of its own at TT.
- The 2,568 hold buffers are mostly on scan links and the chain inputs'
  100 ps hold offset (5% of the cell area). They were not sorted by cause.
- Setup slack at the slow corner is only 4 ps after the tree, and the timing
  rests on placement and global-route estimates, not on extraction.
