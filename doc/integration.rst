Integration notes
=================

These notes are for the chip team that places the Kalman track finder block
(``kf_top``) in the sector chip and connects it. The ports, word formats and
registers are in the interface document (Kalman track finder: interface), and
the function in the specification.

Figures name the run that made them. The hand-off views of release 1.5
come from the layouts T13 (the tile) and TR30 (the block) of release 1.3,
described in the run table, and from TQ2, release 1.4's block with the hit
quality check. Release 1.5 keeps those layouts, delivers the tile's views
with the checks on ``scan_en`` and bounds the duty cycle of ``ring_clk``
(Clocks); its clean run of commit 72931fa signed them off again (S13, TS10
and TSQ3, record: Release runs). They hold the minimum track quality and the
spare cells (Spare cells, below), and keep release 1.2's outlines and pins. The
figures below that name T11 and TR26 come from release 1.1's layouts and
the runs S8 and TS5 of its clean run; the 1.3 figures that changed are in
the README and the record Spare cells and the 1.3 base.

Hand-off views
--------------

``make handoff`` builds the views from the routed levels into
``build/handoff/``, and writes ``build/handoff/manifest.txt`` last, with the
commit and each file's size and SHA-256 sum. Nothing built is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
     - run
   * - tile GDS
     - ``kf_tile/kf_tile.gds``
     - the routed tile's DEF streamed by KLayout with the kit's cell layouts
       (``flow/common/gds.py``)
     - T11
   * - tile LEF abstract
     - ``kf_tile/kf_tile.lef``
     - the router's abstract of the routed tile: pins on M4 (west and east
       edges) and M5 (``clk``, and the supply straps), one obstruction over
       the whole outline on each of M1 to M5, and one on each of the cut
       layers V1 to V4 over the box that the tile's cuts fill (V3 from 0.036
       um inside the west and east edges), so the top crosses a tile on M6 and
       M7 only and reaches the supply straps through V5
     - T11
   * - tile Liberty, SS, TT and FF
     - ``kf_tile/kf_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the router's timing model of the routed tile with OpenROAD's
       extraction, one session a corner, from the functional constraints
       without input drivers and with ``scan_en`` free, so that the views
       carry its setup and hold checks and serve the shift mode too; the
       clock pin's insertion delay is
       inside every arc (clock to output 421 ps at SS for ``hout_frame`` at
       the smallest load and slew)
     - T11
   * - tile netlist
     - ``kf_tile/kf_tile.v``, also ``kf_top/kf_tile.v``
     - the final netlist of the tile, without the fill and tap cells
     - T11
   * - tile SPEF
     - ``kf_tile/kf_tile.spef``
     - OpenROAD's extraction of the routed tile with the platform's rules
       (``flow/common/extract.tcl``); the same file serves every corner
     - T11
   * - tile SDC, func and shift, SS, TT and FF
     - ``kf_tile/kf_tile_func_slow.sdc``, ``_func_typical.sdc``,
       ``_func_fast.sdc``, and the same three for ``shift``
     - the mode's constraints read by OpenROAD on the routed, extracted tile
       at one corner and written out as plain SDC
       (``flow/handoff/constraints.tcl``), with the port budgets referred to
       the register clock pin nearest the mean clock arrival at that corner
     - T11
   * - block GDS
     - ``kf_top/kf_top.gds``
     - the top's DEF streamed by KLayout with the kit's cell layouts and the
       tile GDS merged in (``flow/top/stream.py``); the SRAM cells are empty,
       since the kit gives the fakeram macros a LEF only
     - TR26
   * - block netlist
     - ``kf_top/kf_top.v`` with ``kf_top/kf_tile.v``
     - the top's final netlist, with ``kf_tile`` as a macro, and the tile's
     - TR26, T11
   * - block SPEF
     - ``kf_top/kf_top.spef``
     - OpenROAD's extraction of the routed top, with the tiles as abstracts
     - TR26
   * - block SDC, func and shift, SS, TT and FF
     - ``kf_top/kf_top_func_slow.sdc`` and the five others, named as for
       the tile
     - as for the tile, on the routed, extracted top
     - TR26

At commit 1e83d81, ``make handoff`` also wrote release 1.2's block TE7 into
``kf_top-eco1/`` (``kf_top-eco1.gds``, ``kf_top-eco1.v`` with ``kf_tile.v``,
``kf_top-eco1.spef`` and the six SDC files), made as for the block, with
the tile's views unchanged. Later commits build the block with the minimum
track quality from its RTL, and no longer write that folder.

The block's timing with the tile's Liberty views agrees with flat timing
(below). For flat timing of the whole block, read both netlists with each
tile's SPEF under its instance (``read_spef -path u_tileN``).

``make handoff-readback`` times each level in OpenSTA from its hand-off views
alone, at SS, TT and FF in both modes with the corner's SDC, and sets every
slack beside the one in the report of the level's sign-off run
(``build/signoff/LEVEL/report.json``, or the folder that
``HANDOFF_SIGNOFF`` names), which must have judged the same routed DEF. It
fails where a slack is more than 1 ps away from sign-off's. The block's runs
read the delivered tile views, so in shift they time the tiles' ``scan_en``
pins, and the block's SDC files carry the ring clock's duty-cycle bound.
Against sign-off's
slacks in the release 1.5 runs S13 and TS10, on the clean run's own build
(``HANDOFF_READBACK PASS: 18 runs, worst difference 0.5 ps``, the fixed
top's six runs among them):

.. list-table:: Worst setup / hold slack in ps, hand-off views against sign-off (T13 and TR30)
   :header-rows: 1

   * - level
     - mode
     - corner
     - hand-off views
     - sign-off
   * - ``kf_tile``
     - func
     - SS
     - +12.2 / +36.1
     - +12.2 / +36.1
   * - ``kf_tile``
     - func
     - TT
     - +192.9 / +23.1
     - +192.9 / +23.1
   * - ``kf_tile``
     - func
     - FF
     - +239.0 / +12.9
     - +239.0 / +12.9
   * - ``kf_tile``
     - shift
     - SS
     - +113.3 / +36.1
     - +113.3 / +36.1
   * - ``kf_tile``
     - shift
     - TT
     - +192.9 / +23.1
     - +192.9 / +23.1
   * - ``kf_tile``
     - shift
     - FF
     - +239.0 / +12.9
     - +239.0 / +12.9
   * - ``kf_top``
     - func
     - SS
     - +115.0 / +38.1
     - +115.0 / +38.1
   * - ``kf_top``
     - func
     - TT
     - +263.0 / +21.3
     - +263.4 / +21.3
   * - ``kf_top``
     - func
     - FF
     - +309.1 / +13.4
     - +309.2 / +13.4
   * - ``kf_top``
     - shift
     - SS
     - +104.5 / +38.1
     - +104.5 / +38.1
   * - ``kf_top``
     - shift
     - TT
     - +135.0 / +21.3
     - +135.0 / +21.3
   * - ``kf_top``
     - shift
     - FF
     - +151.1 / +13.4
     - +151.1 / +13.4

The views use OpenROAD's extraction, as sign-off does. Sign-off refers the
port budgets to the register nearest the mean clock arrival at the one corner
that each of its sessions times, and that register differs from corner to
corner. A register that is nearest the mean at every corner together can
still stand about 2 ps off sign-off's in its early or late latency, which a
port path carries in full. The hand-off therefore holds one SDC for each mode
and corner, written in OpenROAD by the same search as sign-off's, and each
names exactly sign-off's register at its corner. The router's timer finds the
register by another search, so it does not write them. An integrator who
times a corner must read that corner's SDC.

Spare cells
-----------

Both levels carry spare cells for fixes with metal masks alone
(specification, Spare cells). They stand in islands of one row, named
``spare_<island>_<master>_<flavour>_<copy>`` with the island's tie
``spare_<island>_tie``, and are fixed in place.

.. list-table::
   :header-rows: 1

   * - master
     - in each tile island
     - in each top island
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``, ``INVx1_ASAP7_75t_R``
     - 2 each
     - 2 each
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``, ``XOR2x2_ASAP7_75t_R``, ``BUFx12f_ASAP7_75t_R``
     - 1 each
     - 1 each
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AOI21x1`` in LVT (``_L``)
     - 1 each
     - none
   * - ``HB4xp67_ASAP7_75t_R``
     - 2
     - 2
   * - ``HB1xp67_ASAP7_75t_R``, ``SDFHx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - 1 each
   * - islands
     - 50 in each tile (400 in the block)
     - 60
   * - cells, ties and flops included
     - 950 in each tile
     - 900

The spares are in each level's hand-off netlist and GDS (950 in the
tile's netlist, 900 in the top's) and in the final DEF of the build, which
the hand-off does not copy. The tile's LEF abstract and Liberty models hold
none of them: the abstract
obstructs the tile's whole area, and no spare reaches a pin or a timing arc.
The tile's LEF keeps release 1.2's pins and size exactly, which the final
floorplan check compares.

Every spare flop is a link of a compute chain, so the chain lengths below
include them. With ``scan_en`` at 0 a spare flop's data input is a tie and
its output reaches only scan inputs, and a spare gate's output is open. The
equivalence proofs (``make equiv-tile-final``, ``make equiv-top-final``)
therefore find that no output depends on a spare: they take the spare flops
as registers without a counterpart in the RTL and the gates as logic that
reaches nothing. They do not judge the spares' connections, which the final
floorplan check holds by pin class.

Model against flat
------------------

The project's own check (``make model-flat``) times the block twice in
OpenSTA: flat, with both netlists and every tile's parasitics, and with the
tile's Liberty view. It compares the worst setup and hold slack through every
signal pin of every tile (1,000 a tile, 8,000 in all; an input judged on the
tile's side, an output on the loads outside it) at SS and FF in both modes.
Port budgets count from the mean clock arrival over the registers that each
view sees, so before the comparison every port delay is counted from its
clock's edge at the source instead, the same in both views. The pins reached
from ports are compared with the rest: ``scan_en`` in the shift mode, and the
chain inputs that the top's scan ports drive. The shared-path credit is off in
both views, since the open timer's early pin slacks leave it out. The slacks
not compared are untimed in both views, such as the chain inputs that tile 0
ties off and ``scan_en`` in the functional mode.

.. list-table:: Model against flat on the release 1.5 run TS10 (limit 10 ps)
   :header-rows: 1

   * - mode and corner
     - slacks compared
     - worst difference
     - worst setup pins
     - worst hold pins
   * - func SS
     - 15,278
     - 1.9 ps
     - ``u_tile1/hout_data[153]`` (model 386.7, flat 388.6 ps),
       ``u_tile2/hin_data[153]``, ``u_tile4/hout_data[153]``
     - ``u_tile6/hout_data[104]`` (model 311.3, flat 309.9 ps),
       ``u_tile7/hin_data[104]``, ``u_tile0/hout_data[104]``, 1.4 ps
   * - func FF
     - 15,278
     - 1.1 ps
     - ``u_tile7/ring_out_data[25]`` (model 671.8, flat 672.9 ps),
       ``u_tile0/hout_data[153]``, ``u_tile0/hout_data[104]``
     - ``u_tile4/hout_data[104]`` (model 147.3, flat 146.6 ps),
       ``u_tile5/hin_data[104]``, ``u_tile6/hout_data[104]``, 0.7 ps
   * - shift SS
     - 15,294
     - 1.9 ps
     - as func SS, 9,002 ps later at the 10 ns shift period
     - as func SS
   * - shift FF
     - 15,294
     - 1.1 ps
     - as func FF, at the shift period
     - as func FF

No slack is timed in one view only, and none differs by more than 10 ps. The
16 more slacks in shift are the eight ``scan_en`` pins, within 0.3 ps of flat
timing (hold 16.8 ps at ``u_tile1`` at FF, counted from the clock's edge at
the source). With tile views written with ``scan_en`` held at 0, as before
release 1.5, the check fails both shift runs with those 16 slacks timed in
the flat view only (record: Ring clock phases and scan_en views).
Flat timing of the whole block, paths inside the tiles included, gives setup
+23.8 ps at SS and hold +10.0 ps at FF in both modes on TS10.

Outline
-------

The block is an L-shaped outline (layout TR26), in um from its lower left
corner:

    (0, 0), (0, 233.28), (454.896, 233.28), (454.896, 163.35),
    (699.84, 163.35), (699.84, 0)

so its bounding box is 699.84 x 233.28 um (163,259 um2, 3:1) and the
northeast notch, 244.944 x 69.93 um (35% of the width by 30% of the height),
is left free for the link receiver. The core is inset by 2.16 um on every
side. The eight tiles stand in a row along the south edge, all R0, tile k at
(27.216 + 79.488 k, 2.16) um, each 71.28 x 142.56 um with 8.208 um channels
between them. The two seed queues stand just below the notch at (466.992,
149.04) and (493.776, 149.04) um, and the six hit buffers along the band at y =
170.64 um.

.. image:: images/kf_tile.png
   :width: 160

One routed tile (layout T11), with its west and east register strips.

Pins
----

Signal pins are 0.084 x 0.024 um rectangles on M4 (the west edge and the
notch's west side) or M5 (the south edge and the notch's south side), on the
routing tracks. The hit and seed pins on the notch's inner edges are set
back 72 nm from the edge (the M4 and M5 spacing to wide metal), so the
receiver's wires must reach that far inside the notch. The table is generated
from the routed DEF.

.. include:: pin_table.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, func
     - period, shift
     - uncertainty
     - notes
   * - compute
     - ``clk``
     - 0.998 ns
     - 10 ns
     - setup 30 ps, hold 8 ps
     - south edge at x = 341.052 um, between tiles 3 and 4
   * - ring
     - ``ring_clk``
     - 20 ns
     - 10 ns
     - 3% of the period both ways (600 ps in func)
     - west edge, asynchronous to ``clk``; each phase at least 45% of the
       period

Both modes derate every delay by 5% (early 0.95, late 1.05), and the SRAM
cells by 10%, since their views are typical only.

Each phase of ``ring_clk``, high and low, must last at least 45% of its
period: 9 ns in the functional mode and 4.5 ns in shift. The ring bridge loads
its request word and its output register's read address on the falling edge,
and the constraints time every path between the two edges at that bound, with
the lost 5% as extra setup uncertainty (``constraints/kf_top_ring_duty.sdc``,
read after each mode's file). ``clk`` has no path between its edges.

The clock trees are built inside the block. Their figures, from the own check
on the release runs S8 and TS5 (root at the port, all registers, the tiles'
included):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - ``clk`` port to any flop, latest
     - 468.2 ps
     - 300.7 ps
     - 595 ps
   * - ``clk`` skew over all flops
     - 63.7 ps
     - 40.8 ps
     - 100 ps
   * - tile insertion, pin to its flops (worst tile)
     - 259.2 ps
     - 147.0 ps
     - 350 ps
   * - skew inside a tile
     - 30.1 ps
     - 21.7 ps
     - 80 ps
   * - ``ring_clk`` port to any flop, latest
     - 72.7 ps
     - 46.5 ps
     -
   * - ``ring_clk`` skew
     - 3.0 ps
     - 2.1 ps
     -

The chip's clock must arrive at ``clk`` and ``ring_clk`` with its own skew
counted in its budgets; the block adds the figures above. ``ring_clk`` and
``clk`` have no phase relation: every path between them goes through the ring
bridge's synchronizers or its Gray-coded queue and is bounded by one compute
period of data delay, with no hold check, except the response queue's words,
which are read at least two ``ring_clk`` edges after they are written and are
bounded by half a ``ring_clk`` period (10 ns, 5 ns in shift).

Port timing budgets
-------------------

Port budgets count from the mean clock arrival at the block's registers
(``clk`` registers for the compute ports, ``ring_clk`` registers for the ring
ports). The chip's clock tree delivers the clock to those registers, so a
budget does not move with the block's insertion delay. In the hand-off SDC
each budget is referred to the register clock pin nearest the mean at every
corner (section Hand-off views).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``hit_*``, ``seed*``, ``bx_start`` (inputs)
     - ``clk``
     - arrive at most 350 ps after the mean arrival, hold 0
     - the same
   * - ``trk_*`` (outputs)
     - ``clk``
     - captured with 540 ps of output delay, hold 0
     - the same
   * - ``ring_in*`` and ``ring_out*``
     - ``ring_clk``
     - 40% of the period each way (8 ns), hold 0, with each phase of
       ``ring_clk`` at least 9 ns
     - 40% (4 ns), each phase at least 4.5 ns
   * - ``scan_in[95:0]``, ``scan_out[95:0]``
     - ``clk``
     - 40% of the period (399 ps), hold 0
     - 40% (4 ns)
   * - ``scan_in[96]``, ``scan_out[96]``
     - ``ring_clk``
     - 40% of the period (8 ns), with each phase at least 9 ns
     - 40% (4 ns), each phase at least 4.5 ns
   * - ``scan_en``
     - ``clk``
     - held at 0
     - 40% of the period (4 ns) from the tester; the tile pins get half the
       period
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - at most one compute period (998 ps) from the pin to the first
       synchronizer stage, without the clock trees; no hold check
     - 10 ns

All outputs leave from registers. The budgets above were met with a
``BUFx4_ASAP7_75t_L`` driving every input and 4 fF on every output.

The mean arrival is the whole block's, tile registers included. Sign-off times
the top with the tile views and so refers the compute ports to the mean of the
top's own registers; the layout meets each compute port budget against both
means (specification, section Clocking), and ``make flat-timing`` times them
against the flat block's.

Reset order
-----------

We expect the following order after power-up:

1. Hold ``rst_n`` and ``ring_rst_n`` low for at least 80 ns with both clocks
   running: four ``ring_clk`` periods, so that the compute side sees the ring
   reset through its synchronizer, and more than the compute-domain ring
   (about 30 cycles), so that every word in flight has drained.
2. Release both resets. The ring accepts a request in the first ``ring_clk``
   cycle after ``ring_rst_n`` rises. Requests made while the compute side is
   still in reset are answered with status 1 and must be repeated.
3. Load the tile tables over the ring (windows, process noise and measurement
   variances, node k + 1 for tile k) and set A in the top's register 0x000.
   Table writes take effect at once before the first ``bx_start``.
4. Start ``bx_start``. The first pulse starts the crossing counter, and the
   block takes hits and seeds from that crossing on.

Every track leaves 93 clock cycles after cycle 0 of the frame in which its
seed arrived, so the global trigger can align the four track slots of a
crossing by a fixed delay.

A table write reaches every seed slot from the next frame marker on, at all
three stations, and never a seed already in flight. Because the ring crosses
into the compute clock through synchronizers, the marker at which a write
takes effect is known only to within one crossing. When every track must be
reproducible offline, leave the seed slots empty for the crossings around the
write, or read the write's response and count from there. A change of A takes
effect from the next seed frame on.

Scan
----

There are 97 scan chains, each entering at ``scan_in[c]`` and leaving at
``scan_out[c]`` on the west edge, with ``scan_en`` high during shift. Chains 0
to 95 run on ``clk``, through tiles 0 to 7 (68 or 69 flops each) and the top's
own segment, 625 or 626 flops in all. Chain 96 runs on ``ring_clk`` through
the ring bridge, 116 flops, starting with its falling-edge registers, so
``scan_in[96]`` is taken on the falling edge of ``ring_clk`` and the chain
still moves by one flop a cycle. Shift runs both clocks at 100 MHz. Every
ASAP7 scan flop has an inverting output, so a chain inverts at every flop: a
pattern shifted through a chain of n flops comes out inverted when n is odd.
The own scan check shifted a pattern through all 97 chains of the final
netlists (runs S8 and TS5).

Clock gates are the kit's ICG with the test enable on ``scan_en``, so every
gated register shifts.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 0.7 V, whose pins are
the M9 straps. Each bump column stands over a group of five 2 um M9 straps at
3 um pitch (14 um across), since the deck allows no M9 wire over 2 um. The
columns are 25 um apart, VDD and VSS in turn:

* VDD columns at x = 21.5 + 50 i um (i = 0 to 13), VSS columns at x = 46.5 +
  50 i um (i = 0 to 12).
* West of the notch (x below 454.9 um) the bump rows are at y = 25, 75, 125,
  175 and 224 um; the columns under the notch have rows at y = 25, 75, 125
  and 150 um.
* Sign-off fed each bump at three points 8 um apart along each strap of its
  group (975 points on VDD, 915 on VSS), for a 16 um pad.

M8 carries 2 um straps, one VDD and one VSS every 10.8 um, and M5 to M7 take
the supply down to the rails, the tiles' M5 supply straps and the SRAMs.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - measured
     - run
   * - static IR drop inside a tile
     - 0.5%
     - VDD 0.21%, VSS 0.22%
     - S8
   * - static IR drop in the top, with each tile at its own power
     - 2.5%
     - VDD 1.77%, VSS 1.58%
     - TS5
   * - block power at TT, sign-off's workload
     -
     - 157.7 mW
     - TS5
   * - one tile, its own workload
     -
     - 13.35 mW
     - S8

The two levels' drops add, so the block's budget of 3% per rail is shared as
0.5% inside a tile and 2.5% in the top. The SRAM power is an estimate: 2.0 mW
per ``fakeram7_256x32`` (six hit buffers) and 0.8 mW per ``fakeram7_64x28``
(two seed queues), since the kit gives them no power view.

Layers
------

* The tiles use M1 to M5: signals on M2 to M5, supply rails on M1 and M2, and
  M5 supply straps, which are their pins.
* The top routes signals on M2 to M7, and over the tiles on M6 and M7 only.
* M5 to M8 carry the top's supply mesh, and M9 its straps under the bumps.
* No layer is left free over the block. Above it, the chip may use only the
  gaps between the M9 strap groups (11 um every 25 um) and between the M8
  strap pairs (4.8 um every 10.8 um), and nothing may land on the straps but
  the bumps' own vias.

What rests on estimates
-----------------------

* The SRAM views are typical only. Their timing takes a 10% derate in both
  directions, and their power is the estimate above, so the top's timing into
  and out of the SRAMs, its power and its IR drop are estimates.
* The kit's fakeram macros have no layout, so the SRAM cells in the block GDS
  are empty and LVS and DRC inside them are not checked.
* DRC runs on sampled windows at both levels (36 of 120 for the tile, 336 of
  1,680 for the top); the windows that were not run are not checked.
* The tile's views come from OpenROAD's extraction of the tile, and the flat
  timing from sign-off's; the two agree to the model-against-flat figures
  above.
