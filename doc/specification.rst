Kalman track finder: specification
==================================

The Kalman track finder builds muon tracks for one 30-degree sector of the
Level-1 muon trigger. Eight identical fitter tiles (``kf_tile``) each take one
seed per bunch crossing and run a Kalman predict-update recursion over the three
outer stations. The top (``kf_top``) buffers the hits and seeds, feeds the tiles
over chains that pass from tile to tile, removes duplicate tracks, ranks the rest
and sends the best four tracks of every crossing. The design is hardened on ASAP7
at 1.002 GHz (SS, 0.63 V, 100 C), and twelve chips make the full trigger, one per
sector.

A bunch crossing lasts 25 cycles of the 1.002 GHz compute clock (40.08 MHz times
25). Every stream is valid-only: nothing is ever stalled, and the latency from a
seed to its track is fixed. Ports, registers and the exact cycle rules are in the
interface document (Kalman track finder: interface).

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - size estimate
     - clocks
   * - ``kf_tile``
     - 8, ``u_tile0`` (west) to ``u_tile7`` (east)
     - 27,000 cells
     - ``clk``
   * - ``kf_top``
     - 1
     - 15,000 cells of its own, 8 SRAMs
     - ``clk``, ``ring_clk``

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - uncertainty (setup / hold)
   * - ``clk``
     - 0.998 ns (1.002 GHz)
     - 10 ns
     - 30 ps / 8 ps
   * - ``ring_clk``
     - 20 ns, asynchronous to ``clk``
     - 10 ns
     - 3% of the period, both

The size estimates were made before synthesis. The laid-out design is larger,
mostly because of hold and timing buffers, and we plan with the figures of the
layouts T11 and TR26 of release 1.1 (logic cells, with taps and fill left
out, each counted by the name that its step gives it):

.. list-table::
   :header-rows: 1

   * - part
     - ``kf_tile``
     - ``kf_top`` own
   * - cells from synthesis
     - 30,773
     - 20,407 (and 16 macros)
   * - synthesis cells in the layout
     - 30,543
     - 20,358
   * - hold buffers
     - 1,724
     - 2,592
   * - setup, slew and wire-length buffers
     - 1,514
     - 3,761
   * - port buffers
     - 1,000
     - 522
   * - clock tree
     - 303
     - 370
   * - tie cells at tile pins
     - 0
     - 107
   * - placed in all
     - 35,084
     - 27,710

The block therefore holds 8 x 35,084 + 27,710 = 308,382 placed logic cells,
against the estimate of about 231,000. Hold padding is 16,384 of them, down
from 27,682 in release 1.0: the tile's chain inputs, and in the top the ring
domain's 300 ps and 600 ps hold uncertainty on its scan links and ports
(record: Hold padding by cause).

The ring passes through the tiles on ``clk``, so a tile has one clock and no
crossing. The only clock-domain crossing is the ring bridge in the top. Timing is
signed off with 5% on-chip variation, setup at SS and hold at SS and FF. The SRAM
views are typical only and carry a 10% derate, so SRAM figures are estimates.

Data flow
---------

Crossing frames
~~~~~~~~~~~~~~~

``bx_start`` marks cycle 0 of every crossing. The top runs its own crossing
counter, started by the first ``bx_start`` after reset. Before that pulse it takes
no seed, ignores every hit and sends no frame marker. A later ``bx_start`` off
cycle 0, or a cycle 0 without ``bx_start``, is counted and otherwise ignored, so
the tiles always see frame markers exactly 25 cycles apart.

The hits of crossing n arrive during frame n, in any cycles, up to eight on each
of the six streams (own and neighbour sector for stations 1 to 3). The seeds of
crossing n arrive in frame n + A, where A (1 to 28 crossings, a ring register) is
the latency of the seeding block. Seeds use fixed slots: lanes 0 and 1 each carry
up to four seeds in frame cycles 0 to 3. Lane 0 slot k goes to tile k and lane 1
slot k to tile 4 + k.

A is latched once for every seed frame, in its cycle 0, and the crossing
number f - A is used for all three stations of that seed group. A change of A
therefore never mixes two crossings in one track.

The upper bound of A keeps the last hit read of a crossing ahead of the overwrite
of its buffer words. The buffers hold 32 crossings, so the hits of crossing n + 32
start to overwrite those of crossing n in seed frame cycle (32 - A) x 25. The last
station 3 read of the seed group ends before seed frame cycle 96 (the tile
latency table below), so A may be at most 28 (100 > 96), while A = 29 would give
75.

Hit buffers and the hit bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each hit is registered at the port and written to its stream's buffer, a
``fakeram7_256x32`` addressed by crossing modulo 32 and hit index. The k-th valid
hit of a stream in a crossing gets index k. A ninth hit is dropped and counted. A
valid count per stream and crossing is kept in registers and cleared when the
crossing starts.

The own and neighbour buffers of a station are read together in one eight-cycle
window per crossing, index k in window cycle k, so each buffer port is busy eight
cycles in 25. A hit that arrives while its buffer is being read waits in a
holding FIFO of eight words. At most eight hits of one stream can arrive during a
window, so none is lost, even for a burst across ``bx_start``.

The hit bus carries three station lanes, each two hits wide (own and neighbour
side by side), each hit with a valid bit and its index, plus the frame marker.
It has one register per tile. For station s the top streams the eight pairs of
the seed group's crossing so that pair k reaches each tile H_s + k cycles after
that tile's frame marker, where H_s is the cycle in which the tile's prediction
for station s is ready.

Seed queues and the reverse launch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each seed lane is written to a ``fakeram7_64x28`` queue addressed by crossing
modulo 16 and slot. The SRAM word has no room for a valid bit, so each slot's
valid bit is a register beside its queue, cleared by reset. An empty slot
launches as an invalid seed.

The seed chain and the track chain have two registers per tile (an input register
at the west edge and an output register at the east edge), the hit bus one. The
top launches a crossing's seeds in reverse tile order, tile 7's first, so that the
seed for tile k reaches it k cycles after tile 0's reaches tile 0, exactly as the
frame marker does on the hit bus. Each tile therefore takes the seed that is in
its seed input register one cycle before the marker is in its hit register, and
needs no tile number. Every marker takes a seed slot, valid or not.

Tile recursion
~~~~~~~~~~~~~~

The state has four terms: curvature q, position p, bend angle b and slowness v
(1/beta), with a symmetric 4x4 covariance P (ten entries). Station by station the
tile predicts, scores every hit of the station against the prediction, picks the
hit with the lowest chi-square inside the window, and applies the position and
time measurements as two sequential scalar updates. A station with no hit in its
window is skipped. The arithmetic is given exactly in the section Arithmetic.

The chi-square of a hit follows the sequential update. After the position update
the time residual left is u = r_t - c r_p, with c = L K_p,v, so the score is
r_p^2 + rho u^2 with rho = w_t / w_p. Scoring with r_t^2 alone would rank hits
wrongly whenever position and slowness are correlated (c not zero).

The window check needs neither rho nor c, so "hit found" is known from the window
flags as soon as the last pair has been checked, several cycles before the
chosen hit. The covariance path does not depend on any hit value, so it runs
ahead and computes both the updated and the predicted covariance. The state path
then needs one round of bank products per station once the hit is chosen.

Shared multiplier bank and schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile has one bank of ``NUM_MULT`` 18x18 signed multipliers (7 to 9, planned
8), each with a registered operand selection and two pipeline stages. The bank
carries every product of two variables. Products by the fixed constants of the
propagation and of the time measurement are shifts and adds outside it.

.. list-table:: Bank products
   :header-rows: 1

   * - group
     - per station
   * - position gain K_p
     - 4
   * - covariance after the position update
     - 10
   * - time gain K_t
     - 4
   * - covariance after the time update
     - 10
   * - weight ratio rho
     - 1
   * - folded gain G = K_p - c K_t
     - 4
   * - state update (G r_p, K_t r_t)
     - 8
   * - chosen chi-square
     - 1
   * - per station / per seed
     - 42 / 126

The covariance stays block-diagonal at every station, in the blocks (q, p, b)
and (v): P0 is diagonal, the propagation couples only q, p and b, and the time
measurement reads only v. So K_p,v, c and the first three terms of K_t are zero
at every station, G equals K_p, and the score's u equals r_t. The covariance
update at station 3 feeds nothing. Of the 126 products, 44 a seed are neither
structurally zero nor unused, and only those are issued:

.. list-table:: Issued bank products
   :header-rows: 1

   * - group
     - stations 1 and 2
     - station 3
   * - position gain K_p,q, K_p,p, K_p,b
     - 3
     - 3
   * - covariance after the position update, (q, p, b) block
     - 6
     - 0
   * - time gain K_t,v and covariance P'''_vv
     - 2
     - 1
   * - weight ratio rho
     - 1
     - 1
   * - state update (K_p r_p for q, p, b and K_t,v r_t)
     - 4
     - 4
   * - chosen chi-square
     - 1
     - 1
   * - total
     - 17
     - 10

A static modulo schedule with a period of 25 cycles, one seed per crossing,
issues the products of up to three seeds in flight. It is generated by the
schedule generator in the model folder, which derives the structural zeros from
the dataflow of the recursion, and is committed with it. State-path products get
first choice of the slots. The 44 products use six multipliers at most in any
cycle of the frame, so ``NUM_MULT`` of 7, 8 and 9 give the same schedule and the
same netlist, and synthesis removes the idle multipliers. The bank is built for
``NUM_MULT`` = 8, as planned.

.. list-table:: Tile schedule (cycles after the tile's frame marker)
   :header-rows: 1

   * - item
     - cycle
   * - station 1 hit pairs (H_1)
     - 6 to 13
   * - station 2 hit pairs (H_2)
     - 23 to 30
   * - station 3 hit pairs (H_3)
     - 40 to 47
   * - track in the track-chain output register (R)
     - 57

Both critical loops take 17 cycles a station. On the state path the last pair
is checked at H + 7, the chosen hit is known at H + 12, and the state products
give the next prediction at H + 17. On the covariance path "hit found" comes
from the window flags at H + 9, the covariance is selected and predicted by
H + 11, and rho is written at H + 18, in time for the next station's first
score.

Table snapshot
~~~~~~~~~~~~~~

The window, process-noise and measurement-variance tables are written over the
ring and applied at once. At every frame marker the tile takes a snapshot of the
values of the new seed's curvature bin for all three stations, and the seed uses
only that snapshot. A write therefore reaches the seed slot of the next marker
and every later one, at every station, and never a seed already in flight. No
write waits in a queue, so the initial table load before the first marker and
writes to a tile without seeds are never lost.

Track chain and merge
~~~~~~~~~~~~~~~~~~~~~

Each tile puts its track on the track chain at a fixed offset R from its frame
marker. The track chain is twice as slow per hop as the hit bus, so no two tracks
meet in one chain word, and the eight tracks of a crossing leave tile 7 in eight
consecutive cycles, tile 7's first and tile 0's last. A tile sends a track when
its seed was valid and at least two stations found a hit.

Tracks are ranked by quality (higher first), then by curvature magnitude (smaller
first, higher transverse momentum), then by tile number (lower first), which is a
total order. The merge unit removes every track that shares a hit (same station,
same side and index) with any better track, removed or not, deciding all 28 pairs
after the eighth track arrives, and sends the best four of the rest in four
consecutive cycles. The reference model uses the same rule, so the result never
depends on the arrival order.

Minimum track quality
~~~~~~~~~~~~~~~~~~~~~

Before duplicate removal the merge unit drops every track whose quality is
below the minimum track quality, a register of node 0 (interface, Minimum
track quality). The logic stands in two modules of its own, which synthesis
keeps as modules.

.. list-table::
   :header-rows: 1

   * - module
     - place
     - registers
     - inputs
     - outputs
   * - ``kf_quality_filter``
     - merge unit, east end of the tile row
     - frame minimum (8), arrival below (1), below count (1)
     - frame phase, arrival window, the arrival valid register's input (tile 7's track valid, with the reset), tile 7's track quality, the minimum from node 0
     - the arrival valid register's input, one below count a cycle to node 0
   * - ``kf_quality_register``
     - node 0, west edge beside the ring bridge
     - minimum (8), below increment (1), below counter (32)
     - node 0's word register, the below count, the answer at the ring output register's input
     - the answer with the new addresses, the minimum to the merge unit

The merge unit compares each track on tile 7's output with the frame minimum
before the arrival register. A track below it enters the store as not valid,
so it removes no track, is not sent and is not counted as a duplicate, and
its arrival is counted instead. The frame minimum is loaded from node 0's
register once per frame, in the cycle before tile 7's first track of the
seed frame arrives (cycle 81 of the seed frame), and holds for all eight
tracks. The minimum and the count cross the die from node 0 at the west
edge to the merge unit at the east end and back, register to register at
the compute clock, as the merge's duplicate count does. Node 0 decodes
0x001 and 0x025 from its word register and replaces the answer's status
and data at its output register's input only for its own words (node field
0) at those addresses.

Release 1.2 added this logic as an ECO on the routed top of release 1.1.
That is why it stands in modules of its own, takes the rest of the top's
signals at register outputs and inputs, and takes a register's inverted
output where the netlist of release 1.1 held that register by its inverted
output alone.

Hit quality check
~~~~~~~~~~~~~~~~~

Each stream's take condition has one more term in release 1.4. With the
check enabled, a hit whose quality field (bits 3:0) is 0 is not taken: it
gets no index, the stream's count of the crossing does not advance, and the
dropped flag that a hit beyond the eighth raises is raised for it. The
enable is a register of node 0 (interface, Hit quality check), reset by the
node's registered reset and loaded from node 0's word register in the cycle
in which node 0 answers the write. Node 0 clears the status and puts the
enable into data bit 0 at its output register's input, only for its own
words at 0x002.

Release 1.4 adds the check to the released top with metal changes alone
(section Metal-only fix). The patched RTL gives the function, and the change
list gives the gates, 50 spare cells from 14 islands:

.. list-table::
   :header-rows: 1

   * - part
     - islands
     - cells
   * - decode of 0x002 from node 0's word register
     - 14, 17, 0
     - 3 NAND2, 4 NOR2
   * - status and data bit 0 of the answer
     - 0
     - 2 NAND2, 1 NOR2, 1 OAI21
   * - enable register, its next state and reset
     - 1
     - SDFH, 2 NAND2, 1 OAI21, 1 NOR2, 2 INV
   * - enable to the take gates
     - 1, 21
     - 2 BUFx12f
   * - zero quality, per stream
     - 33, 22, 34, 24, 25, 37
     - 2 NAND2 and 1 NOR2 each, 3 BUFx12f
   * - take term, per stream
     - 33, 22, 23, 5, 4, 34
     - 1 AOI21 each, 3 INV

The netlist of release 1.3 keeps most of the word register's address bits
in both polarities, and the decode takes them from there. Every take gate
stands at the notch's inner edge (x 242 to 265 um), while the quality
registers of streams 3 to 5 stand up to 170 um further east, so their
zero-quality decodes stand beside the registers and drive the distance
through their island's strong buffer. Where the released take gate reads
the valid bit inverted (streams 0, 2 and 5, an OR3), the term is followed by
its island's inverter.

The enable runs 357 um from island 1 beside node 0 to the six take terms,
through the strong buffers of islands 1 and 21. Its register drives only
two gates of its own island and its scan successor, because the SDFHx1's
output sets the start of that path (record: Hit quality check).

Ring
~~~~

A daisy-chained register ring loads the tables and A and reads back counters. It
starts and ends in the ``ring_clk`` domain at the top's west edge. The top's node
is 0 and tile k is node k + 1. A node answers a word whose node field is 0 and
whose done bit is clear, sets done and the status bit, and passes it on. It
decrements the node field of every other word that is not done. Identical tiles
therefore need no address strap, and a request stops at its node.

Arithmetic
----------

All values are integers, 18-bit signed unless stated. The following functions
define the arithmetic exactly, and the reference model and the RTL compute the
same bits.

.. list-table::
   :header-rows: 1

   * - function
     - definition
   * - S18(x)
     - x clamped to [-131072, 131071]
   * - asr(x, k)
     - floor(x / 2^k)
   * - mulr(a, b, k)
     - S18(floor((a b + 2^(k-1)) / 2^k)), a bank product rounded half up
   * - recip(x)
     - x' = max(x, 128); e = position of the leading one of x' (7 to 16);
       m = x' >> (e - 7); T(m) = floor((2^17 + m) / (2m));
       r = T(m) << (15 - e) for e up to 15, else T(m) >> 1; result min(r, 131071)

Every sum or difference is saturated with S18 once, after all its terms. Only the
bank products round. Shifts by constants truncate. recip(x) approximates 2^24 / x
with 8 bits of mantissa.

Seed and bin
~~~~~~~~~~~~

From the seed word: p = pos x 16, b = bend x 4, q = bend x 4, v = 4096 (v is in
units of 1/4096). The initial covariance is diagonal with qq = 4096, pp = 1024,
bb = 4096 and vv = 2048. The curvature bin is min(3, abs(q) >> 10), fixed for the
seed at all stations.

Prediction
~~~~~~~~~~

The same propagation F applies before every station:

* q' = q, v' = v
* p' = S18(p + b + asr(q, 1))
* b' = S18(b + asr(q, 2))

The covariance is propagated in two passes. First M = F P (all 16 entries, from
the symmetric P), column by column: M_qj = P_qj, M_pj = S18(P_pj + P_bj +
asr(P_qj, 1)), M_bj = S18(P_bj + asr(P_qj, 2)), M_vj = P_vj. Then each upper entry
(i before j in the order q, p, b, v) is taken from row i of M: P'_iq = M_iq,
P'_ip = S18(M_ip + M_ib + asr(M_iq, 1)), P'_ib = S18(M_ib + asr(M_iq, 2)),
P'_iv = M_iv. Finally the process noise of the station and bin is added to the
four diagonal entries (S18 each).

Update
~~~~~~

The position measurement reads p, and the time measurement reads the time of
flight (v - 1) L with the path length L = 1/16 in these units. With the
measurement variances Vp and Vt of the station:

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - position weight
     - Sp = S18(P'_pp + Vp), wp = recip(Sp)
   * - position gain
     - K_p,i = mulr(P'_ip, wp, 12) for i = q, p, b, v
   * - covariance after position
     - P''_ij = S18(P'_ij - mulr(K_p,i, P'_pj, 12))
   * - time weight
     - St = S18(asr(P''_vv, 8) + Vt), wt = recip(St), wtl = asr(wt, 4)
   * - time gain
     - K_t,i = mulr(P''_iv, wtl, 12)
   * - covariance after time
     - P'''_ij = S18(P''_ij - mulr(K_t,i, asr(P''_vj, 4), 12))
   * - correlation and weight ratio
     - c = asr(K_p,v, 4), rho = mulr(wt, Sp, 12)
   * - folded gain
     - G_i = S18(K_p,i - mulr(c, K_t,i, 12))
   * - predicted time
     - t = S18(asr(v' - 4096, 4))

Each valid hit of the station is scored:

* r_p = S18(16 pos - p') and r_t = S18(4 time - t)
* in the window when abs(r_p) <= win_p and abs(r_t) <= win_t (station and bin)
* u = S18(r_t - mulr(c, r_p, 12))
* s_p = min(65535, (r_p r_p) >> 6) and s_u = min(65535, (u u) >> 6)
* score = s_p + min(65535, max(0, (rho s_u + 2048) >> 12))

The chosen hit is the in-window hit with the lowest score, ties to the lower hit
reference (own hits 0 to 7 before neighbour hits 8 to 15). If a hit is chosen,
x_i = S18(x'_i + mulr(G_i, r_p, 12) + mulr(K_t,i, r_t, 12)), P = P''', and the
station's chi-square is min(4095, mulr(min(score, 131071), wp, 16)). Otherwise
x = x', P = P' and the chi-square is 0.

Track
~~~~~

After station 3 the track holds q, p, b and v, the sum of the station chi-squares
(at most 4095), the hit reference of each station and the quality
{n_hits, 63 - min(63, chi2 >> 4)}, where n_hits counts the stations with a hit.

Latency
-------

.. list-table:: Block latency, cycles from the seed frame's cycle 0
   :header-rows: 1

   * - step
     - cycle
   * - last seed slot at the port (lane 1, tile 7)
     - 3
   * - tile 7's seed on tile 0's west pins (reverse launch, tile 0's last at 16)
     - 9
   * - tile 0's frame marker in its hit register (M_0; tile k at 18 + k)
     - 18
   * - tile 0's track in its track-chain output register (M_0 + R)
     - 75
   * - tile 0's track, the last of the crossing, at tile 7's east pins (seven two-register hops)
     - 89
   * - first track at ``trk_data`` (merge of all 28 pairs, pick, output register)
     - 93

The block latency is 93 cycles against the limit of 114, and the tile latency
R + 2 = 59 cycles against 90, both the same for every tile and slot.

Resets
------

``rst_n`` (compute) and ``ring_rst_n`` (ring) are active low and asynchronous at
the block's pins. Each is synchronized in its own domain and distributed as a
synchronous reset through registered stages, because no ASAP7 scan flop has an
asynchronous reset. A tile's ``rst_n`` pin takes the synchronized compute reset.
The ring bridge keeps only its input register, the response FIFO's read side and
the output register on ``ring_clk`` (116 flops), because the 600 ps hold
uncertainty of that clock makes every ring-domain register costly. Its hold is
met with chains of up to 16 delay cells, whose delay the router's timer reads
about 1.5% longer than sign-off does (layout TR29: 9.1 ps on the chain from
``ring_in_valid``, which left 1.6 ps of the flow's 10 ps margin), so the top's
repairs take that uncertainty 2% larger. The request
word is loaded on every falling edge, one phase of ``ring_clk`` away from the
edge that launches it at the port, and the output register's read address is
chosen on the falling edge before each rising edge. Neither register therefore
has an enable loop or a full-cycle path that needs hold padding. While each
phase lasts at least 45% of the period (Clocking), the ports behave as with
rising-edge registers, except for ``ring_out_data`` while ``ring_out_valid`` is
0, which after a ring reset shows a stale queue entry. The bridge's compute side
is reset by the ring reset alone, synchronized into ``clk``, and keeps running
through ``rst_n``. So it still sees every request while the tiles are in reset:
it answers a new request with its own word, done and status set, and a request
lost in the compute-domain ring with done and status set and every other field
0, always in request order. A ring reset empties both sides of the bridge, and
the response FIFO's write pointer is cleared only after the ring side has seen
the reset, so no stale word leaves after it.

Both resets must last at least 80 ns: four ``ring_clk`` periods, so that the
compute side sees the ring reset through its synchronizer, and 80 ``clk``
cycles, longer than the compute-domain ring (about 30 cycles), so that every word
in flight has drained before the reset ends.

Floorplan
---------

Tile
~~~~

The tile is a 1:2 (width to height) rectangle at 58% utilization. Hit, seed,
track-chain, ring and scan pins are on M4 on the west (inputs) and east
(outputs) edges at identical offsets, so that each tile's east edge meets its
neighbour's west edge straight across the channel. Every output comes from a
register. The clock pin is at the middle of the north edge. Signals use M1 to M5,
and the power grid ends in M5 straps, which are the tile's supply pins.

Block
~~~~~

The block is an L with a 3:1 bounding box, notched at the northeast corner (35%
of the width by 30% of the height) for the link receiver.

* The tile row runs along the south edge, tile 0 at the west and tile 7 at the
  east, all R0, with channels of 8 um (limit 10 um). The row sets the width and
  the height is a third of it.
* Hit pins are on the notch's west inner edge and seed pins on its south inner
  edge. The seed queues stand next to the notch and the six hit buffers are
  spread along the band north of the tile row, one per bump pitch, pins toward
  the feeder. The feed runs west along the band to a column west of tile 0.
* The track chain leaves tile 7 into the merge unit east of the tile row, below
  the notch, and ``trk_*`` pins are on the south edge under it.
* ``ring_*``, ``ring_clk``, ``ring_rst_n`` and ``scan_*`` are on the west edge,
  next to the ring bridge. The ring return from tile 7 runs west along the band
  through four registers.
* Signals use M1 to M7, over the tiles on M6 and M7. M8 and M9 carry the power
  mesh, fed at bump positions on M9.

Clocking
--------

``clk`` enters at the south edge between tiles 3 and 4. The top's tree drives the
eight tile clock pins at equal delay from a trunk along the row's north side and
balances its own registers and the SRAMs to the arrival at the tile registers
(tile pin plus the tile's insertion delay, as its views give it).

.. list-table:: Clock budget
   :header-rows: 1

   * - item
     - limit
     - planned
   * - tile insertion delay from its clock pin
     - 350 ps
     - 250 ps
   * - skew inside a tile
     - 80 ps
     - 50 ps
   * - root to any flop of the block
     - 595 ps
     - 450 ps
   * - skew over the block
     - 100 ps
     - 80 ps

Port budgets count from the mean clock arrival at the registers, as the chip's
clock distribution delivers the clock to the block's registers. The 540 ps output
delay of the track port is therefore met by a registered output with about 400 ps
to spare, whatever the insertion delay, as long as the track registers stay near
the mean arrival.

The mean is over all the block's registers, nearly nine in ten of them in the
tiles. Sign-off and the top's layout time the top with the tile views, which
hide the tiles' registers, so their reference is the top's own register nearest
the mean of the top's registers alone. The two means part where the tiles' trees
and the top's scale differently between corners: the trunk is balanced at SS,
and on layout TR28 the flat block's reference came 8.4 ps earlier at FF, which
left a seed input's hold 2.5 ps short in flat timing. The top's layout flow
therefore repairs each compute port budget against both means. It estimates the
block's mean at each corner from the top's registers and, for each tile, its
clock pin's arrival plus the view's insertion delay midway between early and
late, weighted by the tile's flops; an input's minimum delay and an output's
maximum delay take the most negative shift from the reference over the corners,
an input's maximum and an output's minimum the most positive. Sign-off reads the
budgets as this section gives them, and flat timing judges them against the flat
block's own reference.

Each phase of ``ring_clk`` must last at least 45% of its period, 9 ns in the
functional mode and 4.5 ns in shift. The ring bridge loads its request word and
its output register's read address on the falling edge, and the ring chain
starts with those registers, so every path between the two edges gets half a
period less the lost 5%. The constraints take that 5% as extra setup
uncertainty on those paths (1 ns, 0.5 ns in shift). On the released layout
TR30 the tightest of them, from ``scan_in[96]`` to the chain's first register
in shift, keeps 104.5 ps at SS in sign-off (TS10), and the request word's
paths from ``ring_in_data`` keep 323.0 ps in the functional mode. With a 40%
bound they would miss by 394.8 and 677.0 ps (record: Ring clock phases and
scan_en views). ``clk`` has no path between its edges.

Tile boundary budgets: outputs reach the pin within 400 ps of the tile's mean
clock arrival, and inputs get the rest of the period less setup and uncertainty.
Hold across a channel must cover the difference in clock arrival between the
registers of two neighbouring tiles. On the routed block of layout TR7, timed
with sign-off's extraction, the top's tree reaches neighbouring tile clock pins
within 6.7 ps of each other at SS and 6.5 ps at FF. With the 5% derates on the
whole path from the clock port, the early arrival at one pin and the late
arrival at the next differ by up to 29.2 ps at SS and 22.9 ps at FF. Inside a
tile the registers spread by 26.7 ps at SS and 15.0 ps at FF. The hold margin
across a channel is therefore 60 ps at both corners (29.2 + 26.7 ps, rounded
up), and flat timing of the whole block judges the real paths.

The margin is shared between the two tiles. Every chain output comes from a
register through one output buffer, and on the routed tile of layout T3 the
earliest of them reaches its pin 28.1 ps after the late mean clock arrival at
FF and 51.4 ps after it at SS, against the 8 ps hold uncertainty. The outputs
therefore take 10 ps of the margin as a minimum output delay of -10 ps, which
leaves them 10 ps of slack at FF without padding. The inputs take the other
50 ps as a minimum input delay of -50 ps.

Scan and clock gating
---------------------

Scan is full. Chain c enters tile 0 at ``scan_in[c]``, leaves each tile at
``scan_out[c]`` into the next, then runs through the top's own segment back to
the west edge. The number of chains is set from the flop count so that eight
tile segments plus the top's part stay under 900 flops (10% under the 1,000
limit). The ring domain has a chain of its own, with its falling-edge registers
first so that no bit is lost where the edges meet. Once the clock tree
stands, every chain segment takes its flops again leaf by leaf, so that
neighbours share a leaf buffer, with its length unchanged and the flops
nearest its scan ports at its ends. In the functional mode the ring chain's
scan data pins have no hold check, because scan_en at 0 selects the data
input, as the top's equivalence proof with scan_en at 0 shows. They are
timed in the shift mode at that mode's 300 ps uncertainty. Clock gates are the kit's ICG
behind the project's wrapper, with the test enable tied to ``scan_en``. The tile's
per-station work registers, the table snapshots, the ring tables and the top's
hit counts are gated.

Spare cells
-----------

Both levels carry spare cells, so that a small fix after the base layers are
made costs metal masks only. The spares stand in islands on a grid over the
standard-cell rows, placed by the global placement stage before the cells are
spread, and stay there. Every instance of an island is named
``spare_<island>_...``, and every flow step that deletes, sizes or buffers
cells finds them by that prefix and leaves them alone.

Mix
~~~

Each island of a level holds the same cells. The masters are those that the
netlists already use, at the smallest drive that the flow allows (synthesis
bars the ``xp`` cells). Most are RVT, the flavour of most cells. A metal-only
fix cannot change a cell's threshold flavour, and a fix on the tile's critical
loops (the multiplier bank and the chi-square unit, where 42% of the cells on
near-critical paths are LVT) loses about 30 ps through two RVT gates, so the
tile's islands also hold LVT gates.

.. list-table:: Island
   :header-rows: 1

   * - master
     - tile
     - top
     - use in a fix
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 2
     - AND and OR terms, the reset of a spare flop
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 2
     - AND and OR terms
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 2
     - polarity, the reset of a spare flop
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 1
     - enables and two-input muxes
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 1
     - enables and two-input muxes
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AOI21x1`` in LVT (``_L``)
     - 1 each
     - none
     - gates on the tile's critical loops
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 1
     - compares and parity (smaller than ``XOR2x1`` in this library)
   * - ``BUFx12f_ASAP7_75t_R``
     - 1
     - 1
     - a long wire to the fix
   * - ``HB4xp67_ASAP7_75t_R``
     - 2
     - 2
     - hold delay for the island's flop
   * - ``HB1xp67_ASAP7_75t_R``
     - 1
     - 1
     - hold delay, fine step
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 1
     - a new register, the design's own scan flop
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 1
     - ties every spare input of the island

An island is one row of abutting cells: 144 sites (7.78 um, 2.10 um2) in the
tile and 121 sites (6.53 um, 1.76 um2) at the top. Its logic is 13 gates in
the tile and 9 at the top, with one strong buffer, three delay cells and one
flop.

Hold of a spare flop
~~~~~~~~~~~~~~~~~~~~

The delay cells of an island belong to its flop. The hold record of release
1.1 (layouts T11 and TR26) pads one pin with these numbers of delay cells on
average:

* a register on another clock leaf of the same level: 1.0 in the tile and in
  the top;
* a tile output into the top: 1.0;
* a tile's chain inputs (``hin``, ``tin``, ``ring_in`` data): 2.6 to 3.0;
* the top's hit and seed inputs: 1.6.

At FF an ``HB4xp67`` delays by 42 to 50 ps and an ``HB1xp67`` by about 19 ps.
Three delay cells (two ``HB4xp67`` and one ``HB1xp67``) therefore cover the
register and tile-output classes with margin. A flop that captures directly
from a tile's chain inputs takes a fourth delay cell from the next island,
which stands within one pitch.

``make spare-hold`` times a used spare flop on scratch copies of the final
layouts: the flop nearest the core's middle is fed from the worst of the
registers on other clock leaves within 20 um (tile) or 40 um (top), and the
flop nearest an input port or a tile output from that pin, through none to
all three of its island's delay cells. The new nets have no wires, so the
data arrives early and the slack errs low. On the release layouts T13 and
TR30 the worst hold slack over both modes at SS and FF was (ps):

.. list-table:: Hold of a used spare flop
   :header-rows: 1

   * - source
     - level
     - no cell
     - one HB4
     - two HB4
     - all three
   * - register on another leaf (worst of 1,090 within 20 um)
     - tile
     - +19.5
     - +68.7
     - +110.0
     - +120.0
   * - chain inputs ``hin_data``, ``tin_data``, ``ring_in_data``
     - tile
     - -101.0 to -90.7
     - -41.8 to -34.1
     - -3.7 to +3.7
     - +6.4 to +13.6
   * - register on another leaf (worst of 106 within 40 um)
     - top
     - +39.0
     - +90.9
     - +131.6
     - +141.9
   * - tile output ``u_tile7/tout_data``
     - top
     - +6.1
     - +49.3
     - +86.1
     - +95.2
   * - tile output ``u_tile0/hout_data``
     - top
     - +67.9
     - +127.0
     - +165.8
     - +175.2
   * - hit and seed inputs
     - top
     - -43.9 to -36.2
     - +12.0 to +16.2
     - +48.8 to +53.9
     - +58.4 to +63.6

A used spare flop fed from a register on another leaf therefore meets hold
at FF without a delay cell, and the flow's 10 ps hold margin is kept from one
``HB4xp67`` on. The tile's chain inputs need all three and, for the flow's
margin, a fourth from the next island. The hit and seed inputs are timed here
against the top's own mean clock arrival, as sign-off times them; against the
flat block's, which the top's repairs also meet (section Clocking), they have
about 11 ps less at FF, so a spare flop behind them takes two ``HB4xp67``.

Fixes on ``ring_clk`` paths are outside the spares' scope. The ring domain's
600 ps hold uncertainty needs about eight delay cells a pin (TR26: 948 on 114
scan links), and no island is clocked by ``ring_clk``. Spare gates may still
serve the compute-domain side of the ring bridge.

Count and spacing
~~~~~~~~~~~~~~~~~

The spares are sized for the usual late fix: a few tens of gates and a few
flops, anywhere in the core. The 1.2 change took 291 cells and 51 flops,
which is beyond any spare budget and stays a job for a new base. Spare area
is held to about 2% of each level's cell area, which sets the number of
islands, and the grid spreads them so that every point of the rows has a
spare of each master within the plan's distance.

.. list-table:: Spare plan
   :header-rows: 1

   * - figure
     - tile
     - top
   * - grid pitch (x by y)
     - 13.824 x 14.04 um
     - 44 x 28 um, 20 x 20 um beside the tile row
   * - islands
     - 50
     - 60
   * - largest distance from a point of the rows to a spare of each master
     - 18 um
     - 32 um
   * - spare area
     - 105 um2
     - 106 um2
   * - share of the level's cell area (release 1.2)
     - 1.9% of 5,451 um2
     - 2.2% of 4,835 um2

``make spare-reach`` measures the reach on the final layouts. On the
release layouts (T13, TR30; TR30's spares stand as on TR28) every point of
the tile's rows has four islands (36 RVT and 16 LVT gates, four flops)
within 31 um, and the nearest within 15 um. At the top, where the rows are long and thin, the second island is
within 48 um and the fourth within 79 um of every point. The densest areas
are better served: the merge unit has seven islands within 40 um of its
centre (the fourth at 23 um), the feeder three (the fourth at 41 um) and
ring node 0 three (the fourth at 48 um).

The tile's grid is five columns by ten rows of its core. At the top the grid
covers the core, and the columns beside the tile row, which hold the feeder's
output registers and the merge unit, get a finer grid of their
own. A grid point over a tile, an SRAM or a blockage takes the nearest free
place within half a pitch diagonal, unless an island already stands within
half a pitch. The distance is judged from the centre of each spare cell, over
the rows outside hard blockages and macro halos, on a 0.5 um grid. The tile's
worst points lie in its edge strips, which hold no island.

Islands keep off macro halos, the placement blockages (the channels, the
notch and the seed queues' pin strips) and tap cells, and in the tile off the
input and output register strips along the west and east edges, where the
chain pins are reached. The tile keeps its released outline (71.28 x
142.56 um) and every pin, and its spares come out of the rows that release
1.2 left below the 58% utilization: the tile went from 56.6% of its rows
(T11) to 57.8% (T13), of which the spares take 1.1 points.

What the first fix showed
~~~~~~~~~~~~~~~~~~~~~~~~~

The fix of release 1.4 (section Hit quality check; record: Hit quality
check) took 50 spare cells from 14 of the top's 60 islands:

* Reach. Six take terms at the notch's inner edge needed six islands,
  since an island holds one AOI21. They stand 5 to 33 um from their take
  gates (islands 4, 5, 22, 23, 33 and 34), and the zero-quality decodes 9 to
  29 um from their quality registers. Node 0's decode and answer took
  islands 14, 17, 0 and 1, within 45 um of its word register.
* Hold. No delay cell was needed. The used flop, fed from node 0's word
  register and its own output, kept +61.5 ps at FF, and every new path at
  least +31.8 ps (the flop's scan link).
* Repeaters. The islands' strong buffers carried the enable 124 um and
  232 um, and three decodes 87 to 175 um, on M6 and M7. The spare SDFHx1
  cannot drive a long net itself: with one gate 44 um away on its output,
  its clock-to-output took 154 ps and the first trial missed setup by
  8.5 ps (TQ1). The enable's path, across the die in one cycle, kept
  +71.0 ps at SS in sign-off.
* Masks. The routes took M1 to M7 and V1 to V6; only V7, M8, V8 and M9
  kept their masks (section Metal-only fix).

Connections
~~~~~~~~~~~

* A spare gate, buffer or delay cell has every input on its island's tie and
  its output open. A fix cuts the input from the tie and takes the pin with
  metal changes alone.
* A spare flop has its data input on the tie, its clock on an ungated leaf of
  ``clk``, its scan enable on ``scan_en`` and its scan input and output in a
  compute chain, never at a chain end. A fix that uses it changes no clock
  tree cell and no chain.
* The design's registers reset synchronously through their data input. A fix
  gives a spare flop its reset the same way, with the island's NAND2 and INV
  (D = data AND reset_n), from the reset that the registers of the unit it
  joins use: the tile's ``rst_n`` pin, and at the top the unit's own registered
  reset (``merge_rst_n`` in the merge unit, ``node_rst_n`` in ring node 0),
  which come a cycle after the synchronizer. Where the data is at hand
  inverted and an active-high copy of that reset is buffered nearby, one NOR2
  does the same. The fix of release 1.4 resets its enable so, from the
  buffered inverse of ``node_rst_n``.

The floorplan and scan check holds these connections, the count of each
master and the distance, on the placed layout in CI and on the final layout
in the sign-off run. A later fix lists the spares that it uses in its change
list (instance, pin, net), and the check holds those to their new
connections instead.

Metal-only fix
~~~~~~~~~~~~~~

A fix with the spares changes wires only. Its stage opens the routed
database, rewires the spares that it takes, routes the changed nets with
every other wire held (the common flow's held-wire routing) and writes the
database. It repairs, sizes, legalizes and fills nothing, and its timing is
checked, not repaired. Its sign-off configuration freezes the base layers
(the same cells in the same places, fill included), placement, clock tree,
pins and outline, with a goal of no added cell.

The fix of release 1.4 (layout TQ2) routed 112 nets again and changed the
masks of M1 to M7 and the cuts V1 to V6: M1 and V1 where a pin was reached
or left, M2 to M5 at the islands and the pins, and M6 and M7 on the long
nets. V7, M8, V8 and M9 keep their masks, and its sign-off configuration
freezes them. Held to M2 to M5 (TQ3), the router took the released wires on
M6 and M7 as violations and began to route the whole top again (30,753
violations in its first pass), so the fix's nets keep the top's M2 to M7.

Power
-----

The static IR drop limit of 3% per rail is shared as 0.5% inside a tile and 2.5%
in the top, because the drops of the two levels add. The SRAM power is taken as
2.0 mW per ``fakeram7_256x32`` and 0.8 mW per ``fakeram7_64x28``. Each bump feeds
the segments of the five 2 um M9 straps under its pad, since M9 allows no wider
wire. SLVT cells are at most 25% of the cells of
each tile and of the top.

RTL freeze
----------

The RTL is frozen at commit 05b65d1, after both levels were routed and signed
off once. The outline was then to be derived again from the routed cell areas
(tile 5,878 um2 of cells, 61.0% of its rows). Cutting the hold padding took the
routed tile to 58% of its rows in the present outline (record: Hold padding),
so the outline stays: a tile die of 71.28 x 142.56 um (10,162 um2, 1:2) with a
core of 69.12 x 140.40 um, and the block as the floorplan derives it from the
tile. A later RTL change needs a reason from a report, a review or a failing
test.

Since the freeze two RTL changes have been made. For a reason from a report,
the ring bridge loads its request word and chooses its output register's
read address on the falling edge of ``ring_clk``, which takes those
registers off the hold padding that the clock's 600 ps hold uncertainty
asked for (record: Hold padding). For the change request of release 1.2,
the minimum track quality (Data flow), which release 1.2 signed off as an
ECO at commit 1e83d81, is now part of the RTL (record: RTL fold of the
minimum track quality).
