Hold padding by cause
=====================

Release 1.0 carried 2,661 hold buffers in each tile (layout T3) and 6,394 in
the top (TR12), about 27,700 of the block's 319,089 placed cells. We sorted
every one of them by cause before changing the flow, and sorted each later
layout the same way.

Sorting
-------

``scripts/hold_sort.tcl`` loads a routed level with its extracted parasitics
and both modes at SS and FF, and reports the worst hold path of each mode
through every buffer that hold repair inserted (cells named ``hold*``).
``scripts/hold_sort.py`` reads those reports and sorts each buffer by the pin
that its worst path ends on (data pin, scan link, SRAM pin, output port), by
where that path starts (a register, a tile, a named input port), by clock and
by the modes and corner that bind it. For each class it gives the pins
padded, the clock uncertainty, the stage that inserted the buffers, and the
derate share: how much later the capture clock arrives than the launch clock
under the 5% derates, less the pessimism removal, beyond their nominal
difference. Every buffer of every layout below found a path and every report
was read; a buffer without a path or an unread report would stop the script.

Both levels are repaired at the fast corner. Nearly every class is bound in
both modes at once, because the modes share the clock tree and, in the tile,
the clock uncertainty. The classes of the two release layouts were:

.. code-block:: text

   T3    pins padded                  clock     mode        buffers  pins  derate ps  unc ps
         scan link from register      clk       func+shift      984   962        6.0       8
         data from hin_data           clk       func+shift      563   192       12.4       8
         data from tin_data           clk       func+shift      324   107       12.5       8
         scan link from scan_in       clk       func+shift      275    96       12.4       8
         data from ring_in_data       clk       func+shift      167    48       12.4       8
         data from register           clk       func+shift      145   145        6.4       8
         other inputs, rst_n, scan_en clk       func+shift      203    79       12.4       8

   TR12  scan link from register      ring_clk  func           2134   114       -1.8     600
         scan link from register      clk       func+shift      977   756        3.1       8
         output port ring_out_data    ring_clk  func            821    48        0.5     600
         data from tile               clk       func+shift      676   108       18.7       8
         scan link from tile          clk       func+shift      549    96       18.8       8
         SRAM inputs (wd, addr, ce, we) clk     func+shift      421   260          -       8
         hit and seed inputs          clk       func+shift      573   198       25.0       8
         ring_clk register paths      ring_clk  func            176    12          -     600
         ring_out_valid, scan_out[96] ring_clk  func             35     2        0.7     600
         data from register, scan_en  clk       func+shift       32    26          -       8

The derate share is small against the requirements except at the ports,
where the reference register stands for the mean arrival without any common
clock path to credit: 12 ps at the tile's inputs and 25 ps at the top's hit
and seed inputs.

Causes and fixes
----------------

Each fix was judged on a whole layout of both levels (the flow reaches the
ECO stage's extracted routes in a few minutes) and sorted again.

- **Tile chain inputs.** The whole 60 ps inter-tile margin sat on the
  capturing tile's inputs. The outputs now hold their data 10 ps past the
  mean arrival, which every registered output meets unpadded (specification,
  Clocking), and the inputs take 50 ps. T4 to T5: 2,306 to 2,114 buffers.
- **Scan links across clock leaves.** Chains were stitched by location
  before the tree, so neighbours hung on different leaves, or on gated and
  free branches, 3,472 times in a tile. Reordering inside each chain (T4,
  TR15) only brought that to 2,442. Once the tree stands, each chain segment
  is now dealt its flops anew by leaf, with the same lengths, the flops
  nearest the scan ports at the ends and no synchronizer first stage there
  (T6 to T8). The first try left the segment ends far from the ports, whose
  functional budget then failed setup by 72 ps at the top (TR17, TR18); the
  ends are now taken first. Leaf changes fell to 449 in the tile and 493 in
  the top, and the tile's scan-link buffers from 984 to 58. The cut also
  moved the repeater in front of each scan_out port onto the new last flop,
  where that repeater still fed the old last flop's functional loads, so the
  netlists of T6 to T9 and TR17 to TR24 were not equal to the RTL. Sign-off's
  equivalence check and gate simulation failed on the tile's final netlist of
  the first release run. The cut now moves only a repeater that feeds
  nothing but the chain, and T10 and TR25 are proved equal to the RTL with
  scan_en at 0 at both levels. The hold figures of the faulty layouts are
  within 2% of the mended ones. The own scan shift check of the clean run
  then failed on 16 of T10's chains, whose scan output buffer the cut had
  moved past an inverter shared with a functional output, so they inverted
  once more than their flops. Each segment now keeps the flop that drives
  its tail (T11: 1,724 hold buffers, setup +11.5 ps and hold +11.1 ps in the
  flow, scan shift check passed on its flow netlist, and a whole sign-off in
  a working folder passed with setup +23.1 ps and hold +8.9 ps). The clean
  run of commit 2bf1bcb signed off T11 and the top TR26 on its views, and
  the scan shift check passed at both levels (record: Release runs).
- **Ring chain scan links.** With scan_en held at 0 the ring chain's SI pins
  select nothing, so their functional hold check with ring_clk's 600 ps is
  taken out and they are timed in the shift mode at 300 ps, with the top's
  equivalence proof as the reason. TR13 to TR14: 5,391 to 4,443 buffers. A
  lockup latch in each link was not tried: with one uncertainty on every
  edge of ring_clk, the latch's own capture on its closing edge carries the
  same 600 ps, so it moves the padding rather than removing it.
- **Global-route hold repair.** Its estimates put the top's registers up to
  100 ps later against the tile pins than extraction does; one scan link
  from ``u_tile7`` that needed 3 ps got seven buffers there and ended with
  110 ps of slack. The stage now repairs setup only. TR12 to TR13: 6,394 to
  5,391.
- **ECO overshoot.** The ECO's hold repair times the nets that it changes
  without their wires. On TR19 it found 88 pins under the 10 ps margin, with
  the worst at +1.2 ps, and inserted 1,559 buffers; paths from the tiles
  ended with up to 65 ps of slack. Neither a 4 ps margin (TR20: 3,569) nor
  the router's own repair on extracted routes (TR21: 3,591, and 3,507 at
  4 ps in TR22) cured it. The ECO stage now extracts its routes again and
  takes out each hold buffer whose path keeps the margin plus a 6 ps guard
  without it, then routes those nets again. With a 3 ps guard (TR23) hold
  fell to +6.7 ps. With 6 ps the tile keeps +12.8 ps (T10), and the top
  +5.4 ps (TR25), so the recovery's estimate can err by up to 11 ps. That is
  below the flow's 10 ps margin, and we left it, since sign-off and the flow
  read the top's hold alike. On T11's views the same stage left the top
  +12.8 ps (TR26), and sign-off read +10.1 ps.

TR10 to TR12
------------

A rebuild of commit 93433a7, the flow of TR10, gives 6,047 top buffers
today, not TR10's 5,573, so TR10 itself cannot be reproduced and 474 of the
821 stay unexplained. Against that rebuild, TR12's flow added 347: 256 on
paths from the tiles' outputs into the top's registers and scan links,
whose clock-to-output arcs in T3's views are about 15 ps faster, and 107 on
the top's own scan links. Nearly all of them came from the global-route
repair, which no longer pads hold.

Results
-------

The flow's figures, after its last stage:

==============================  =============  =============  =============  =============  =============  =============
layout                          T3             T10            T11            TR12           TR25           TR26
==============================  =============  =============  =============  =============  =============  =============
hold buffers                    2,661          1,699          1,724          6,394          2,555          2,592
placed cells (taps left out)    35,966         35,118         35,084         31,361         27,805         27,710
cell area                       5,562.2 um2    5,498.3 um2    5,496.6 um2    5,366.2 um2    5,074.7 um2    5,063.2 um2
setup (SS) / hold (FF), flow    +22.9 / +9.7   +21.9 / +12.8  +11.5 / +11.1  +34.7 / +13.3  +112.2 / +5.4  +115.1 / +12.8
==============================  =============  =============  =============  =============  =============  =============

The block of eight tiles and the top goes from 27,682 hold buffers to
8 x 1,724 + 2,592 = 16,384 in the layouts of release 1.1 (T11 and TR26;
16,147 with T10 and TR25), and from 319,089 placed cells to
8 x 35,084 + 27,710 = 308,382. Sign-off's figures, at TT on the sign-off
workloads for power, come from the release runs S6 and TS3 (T3, TR12), from
a whole run of the tile and a run of the top's figure checks (``--only``) on
T10 and TR25, and from the clean run of 2bf1bcb, S8 and TS5 (T11, TR26):

==============================  =============  =============  =============  =============  =============  =============
layout                          T3             T10            T11            TR12           TR25           TR26
==============================  =============  =============  =============  =============  =============  =============
cell area                       5,516.6 um2    5,452.8 um2    5,451.1 um2    5,138.1 um2    4,846.6 um2    4,835.1 um2
power, own cells and SRAMs      13.48 mW       13.35 mW       13.35 mW       50.94 mW       51.05 mW       50.92 mW
leakage                         0.040 mW       0.040 mW       0.038 mW       1.060 mW       1.071 mW       1.083 mW
setup (SS) / hold (FF)          +29.3 / +9.8   +30.6 / +12.8  +23.1 / +8.9   +42.0 / +13.3  +131.0 / +5.9  +120.5 / +10.1
==============================  =============  =============  =============  =============  =============  =============

The block's cell area falls from 49,271 to 48,444 um2 (48,469 with T10 and
TR25), and its power from 158.8 to 157.7 mW (157.8). Leakage barely moves
(1.376 to 1.389 mW, 1.391 with T10 and TR25, most of it the SRAMs' at the
top), because the layouts also use more SLVT cells (T10 8.1%, T11 7.7%,
TR25 4.7%, TR26 5.6%) and most hold buffers are RVT delay cells. The top's own power rose
by 0.1 mW: its hold buffers sat mostly on ring_clk and scan paths, which the
workload hardly toggles. TR12's power without the tiles comes from a run of the
power check alone, since the release run counted the tiles into it.

The classes of T10 and TR25, and of T11 and TR26:

.. code-block:: text

   T10   data from hin_data           clk       func+shift      484   192
         data from tin_data           clk       func+shift      321   107
         scan link from scan_in       clk       func+shift      296    96
         data from register           clk       func+shift      233   233
         data from ring_in_data       clk       func+shift      142    48
         other inputs, rst_n, scan_en clk       func+shift      164    70
         scan link from register      clk       func+shift       58    56
         output port scan_out         clk       func+shift        1     1

   TR25  scan link from register      ring_clk  shift           958   114
         output port ring_out_data    ring_clk  func            691    48
         ring_clk register paths      ring_clk  func            182    12
         output port ring_out_valid   ring_clk  func             14     1
         hit and seed inputs          clk       func+shift      251   156
         SRAM inputs (wd, addr, ce, we) clk     func+shift      264   247
         data and scan from tile      clk       func+shift      165   165
         scan link from register      clk       func+shift       29    29
         scan_en                      clk       shift             1     1

   T11   data from hin_data           clk       func+shift      499   192
         data from tin_data           clk       func+shift      321   107
         scan link from scan_in       clk       func+shift      295    96
         data from register           clk       func+shift      231   231
         data from ring_in_data       clk       func+shift      138    48
         other inputs, rst_n, scan_en clk       func+shift      182    80
         scan link from register      clk       func+shift       58    57

   TR26  scan link from register      ring_clk  shift           948   114
         output port ring_out_data    ring_clk  func            693    48
         ring_clk register paths      ring_clk  func            179    12
         output port ring_out_valid   ring_clk  func             15     1
         output port scan_out[96]     ring_clk  func             16     1
         hit and seed inputs          clk       func+shift      299   183
         SRAM inputs (wd, addr, ce, we) clk     func+shift      256   228
         data and scan from tile      clk       func+shift      156   156
         scan link from register      clk       func+shift       20    20
         data from register           clk       func+shift        7     7
         scan_en                      clk       shift             3     2

TR26's ``scan_out[96]`` takes 16 buffers for ring_clk's 600 ps in the
functional mode, a class that TR12 had (35 buffers with ``ring_out_valid``)
and TR25 did not. The chain cut that keeps each segment's tail flop runs at
both levels, so it may have changed the flop that drives the port; which
flop drove it in TR25 was not looked at. The other classes move by a few
buffers to some tens each. T11 and TR26 were sorted on the clean run's own
build.

Open
----

- The tile stays above the aim of 1,200 buffers after three changes (the
  shared margin, the chains cut by leaf and the ECO's recovery). About 1,410
  of T11's 1,724 buffers (1,390 of T10's 1,699) pad the chain inputs, which carry the 50 ps input
  share of the inter-tile margin, the capture registers' lateness against
  the mean arrival and 12 ps of derate on a clock path without a common part
  to credit.
- The top's ring chain (948 in TR26) and ring ports (693 on
  ``ring_out_data``, 15 on ``ring_out_valid``, 16 on ``scan_out[96]``) pad ring_clk's 300 ps and 600 ps
  hold uncertainty, which stay. Launching the ring outputs on the falling
  edge would remove the port padding, but it changes the RTL and was not
  done.
- The derate share at the ports has no common clock path to credit. We did
  not change how the port delays are anchored.
- TR10 cannot be rebuilt exactly (above).
