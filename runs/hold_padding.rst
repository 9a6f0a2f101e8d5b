Hold padding
============

After the first sign-off of both levels the tile held about 5,500 hold
buffers and the top about 11,600, a fifth and a third of their placed cells.
We sorted them by cause before changing anything.

Tile
----

Almost all of the tile's padding sat on the chain inputs, in chains of up to
eight BUFx4 cells each:

.. code-block:: text

   track_in_data[16]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  170.36  105.59  -64.77 (VIOLATED)
   u_ring_node.word[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  164.19   99.70  -64.49 (VIOLATED)

Two causes stood behind them. The chain inputs carried a fixed 100 ps hold
offset, taken from the block's whole skew budget, and the flow's dont-use
pattern (``*xp*``) also barred the kit's delay cells, so each picosecond of
hold cost a buffer's area.

We measured what the offset must cover on the routed block of layout TR7,
with sign-off's extraction: the top's tree reaches neighbouring tile clock
pins within 6.7 ps (SS) and 6.5 ps (FF) of each other, and with the 5% derates
on the whole path the early arrival at one pin and the late arrival at the
next differ by up to 29.2 ps (SS) and 22.9 ps (FF). Inside a tile the
registers spread by 26.7 ps (SS) and 15.0 ps (FF). The specification now
derives 60 ps from these figures (Clocking), and flat timing of the block
judges the real paths. The tile's hold repair, in the tree and the ECO
stages, may use HB1xp67 to HB4xp67 in RVT, as the top's already did.

Top
---

The top's padding had three causes.

- The ring bridge's 48-bit request word was loaded on the rising edge of
  ``ring_clk``, where the ring port's zero minimum delay meets the clock's
  600 ps hold uncertainty, and both wide ring registers held their value
  through an enable loop that needed the same padding. On the layout to the
  timing repair, 3,927 of 4,468 hold buffers served ring endpoints: 1,727 on
  the ring chain's scan links, 809 on the input word, 725 on the output
  register and its shared nets, 420 on the output ports. The word is now
  loaded on every falling edge, half a period from the edge that launches it
  at the port, and the output register's read address is chosen on the
  falling edge, so neither register has an enable loop. The 600 ps
  uncertainty stays.
- The global-route stage repaired hold with a 30 ps margin against the
  estimate's error, with the delay cells barred, and padded some 6,000 short
  scan links (7,054 buffers in TR7). The margin is now 10 ps with the delay
  cells allowed, and a new ECO stage on the extracted routes, shared with the
  tile, mends what extraction takes.
- The flow repaired a merged mode; it now repairs the sign-off modes (record:
  Timing modes).

The ring chain's scan links still carry the functional 600 ps, because the
scan flop's SI pin has a hold check whatever scan_en holds; in the shift mode
they need only 300 ps. We left that padding in place, since removing it needs
a timing exception on the SI pins in the functional mode.

Results
-------

Figures are the flow's own after its last stage, and sign-off's slack for
the same layout (``--only`` runs). Hold buffers are the cells that hold
repair named ``hold*``.

=====================================  ============  ============  ============  ============
kf_tile                                S2            T1            T2            T3
=====================================  ============  ============  ============  ============
chain input hold offset                100 ps        60 ps         60 ps         60 ps
delay cells in hold repair             no            yes           yes           yes
flow modes                             merged        merged        func, shift   func, shift
hold buffers                           5,514         2,688         2,715         2,661
placed cells (taps left out)           39,032        36,563        36,220        35,966
cell area                              5,923.7 um2   5,618.5 um2   5,597.9 um2   5,562.2 um2
sign-off setup (SS) / hold (FF)        +30.3 / +9.6  +28.6 / +12.2 +29.7 / +9.4  +29.3 / +9.8
=====================================  ============  ============  ============  ============

=====================================  ============  ============  ============  ============
kf_top                                 TR7           TR9           TR10          TR12
=====================================  ============  ============  ============  ============
global-route hold margin, delay cells  30 ps, no     10 ps, yes    10 ps, yes    10 ps, yes
ECO on extracted routes                no            yes           yes           yes
ring bridge                            rising edge   rising edge   falling edge  falling edge
hold buffers                           11,619        6,777         5,573         6,394
placed cells (taps left out)           36,612        31,914        30,157        31,361
cell area                              5,843.0 um2   5,410.5 um2   5,211.7 um2   5,366.2 um2
sign-off setup (SS) / hold (FF)        +33.7 / +8.6  +70.5 / +7.9  +48.4 / +13.4 +42.0 / +13.3
=====================================  ============  ============  ============  ============

TR12 takes the views of T3, whose clock-to-output arcs come from OpenROAD's
extraction and are about 15 ps faster than those of T2 that TR10 read, and its
flow times without the router's joint-input delay (record: Timing modes).
Hold repair at the top put in 821 more buffers than on TR10, mostly in the
global-route and ECO stages; we did not sort them by cause.

TR9's sign-off run failed electrical on two pins whose slew a hold buffer of
the ECO had raised to 362 ps (limit 320 ps). The ECO stage now repairs slew
again after its hold repair, and TR10 passes.

The ring change was checked on the block testbench (12 runs pass unchanged),
by a trace comparison of six runs against the earlier RTL (identical
``ring_out_valid``, valid ``ring_out_data`` and track outputs on every cycle),
and by sign-off's bench, coverage, mutants, crossings, equivalence and gate
simulation checks. The one difference at the ports is ``ring_out_data`` while
``ring_out_valid`` is 0 after a ring reset, which the interface leaves open.

Open
----

- The ring chain's scan links (about 1,700 buffers) carry the functional
  600 ps hold uncertainty, as above.
- Nothing shifts a pattern through the ring chain with its mixed edges; its
  order (falling-edge flops first) holds by construction.
