Kalman track finder: interface
==============================

This note gives what is seen at the ports and registers of the block
(``kf_top``) and of the fitter tile (``kf_tile``), fully enough to verify from.
The function and the arithmetic are in the specification (Kalman track finder:
specification).

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 1.002 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - compute reset, active low, at least 80 ns
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, at least 80 ns
   * - ``bx_start``
     - in
     - 1
     - clk
     - cycle 0 of a crossing
   * - ``hit_own1_valid`` .. ``hit_own3_valid``, ``hit_nbr1_valid`` .. ``hit_nbr3_valid``
     - in
     - 1 each
     - clk
     - one hit on the stream this cycle
   * - ``hit_own1_data`` .. ``hit_nbr3_data``
     - in
     - 32 each
     - clk
     - hit word
   * - ``seed0_valid``, ``seed1_valid``
     - in
     - 1 each
     - clk
     - one seed on the lane this cycle
   * - ``seed0_data``, ``seed1_data``
     - in
     - 28 each
     - clk
     - seed word
   * - ``trk_valid``
     - out
     - 1
     - clk
     - one track this cycle
   * - ``trk_data``
     - out
     - 107
     - clk
     - track word
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring_clk
     - ring request, at most one per ``ring_clk`` cycle
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring_clk
     - ring response
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable (0 in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 97 each
     - clk / ring_clk
     - chains 0 to 95 on ``clk``, chain 96 on ``ring_clk``

All outputs are driven from registers. Input budgets are 350 ps (maximum) after
the mean clock arrival for hits, seeds and ``bx_start``, and the track port
must be stable 540 ps before the next mean arrival. Ring ports have 8 ns each way
on ``ring_clk``.

Word formats
------------

.. list-table:: Seed (28 bits)
   :header-rows: 1

   * - bits
     - field
   * - 27:15
     - position, signed
   * - 14:4
     - bend, signed
   * - 3:0
     - quality (not used by the fit)

.. list-table:: Hit (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - 31:19
     - position, signed
   * - 18:10
     - bend, signed (not used by the fit)
   * - 9:4
     - time, signed
   * - 3:0
     - quality (not used by the fit)

.. list-table:: Track (107 bits)
   :header-rows: 1

   * - bits
     - field
   * - 106:99
     - quality = {number of stations with a hit (2 bits), 63 - min(63, chi2 >> 4)}
   * - 98:81
     - curvature q
   * - 80:63
     - position p
   * - 62:45
     - bend b
   * - 44:27
     - slowness v (4096 = 1)
   * - 26:15
     - chi-square, unsigned, two fraction bits
   * - 14:10
     - station 3 hit reference {found, side (0 own, 1 neighbour), index (3 bits)}, all 0 when the station has no hit
   * - 9:5
     - station 2 hit reference {found, side, index}, all 0 when the station has no hit
   * - 4:0
     - station 1 hit reference {found, side, index}, all 0 when the station has no hit

.. list-table:: Ring word (48 bits)
   :header-rows: 1

   * - bits
     - field
   * - 47
     - operation: 0 write, 1 read
   * - 46
     - done
   * - 45
     - status: 1 error
   * - 44:41
     - node: 0 the top, k + 1 tile k
   * - 40:32
     - address
   * - 31:0
     - data

Streams
-------

Frames
~~~~~~

Frame cycle 0 is the cycle in which ``bx_start`` is at the port. The first
``bx_start`` after reset starts the crossing counter. After it, every 25th cycle
is a cycle 0. A ``bx_start`` in another cycle, and a cycle 0 without
``bx_start``, each add one to the mismatch counter and change nothing else.
Before the first ``bx_start`` all hits and seeds are ignored. Such hits count as
received and dropped, and such seeds as ignored, so every valid word at the ports
is counted exactly once.

Hits
~~~~

A valid hit in a cycle of frame n belongs to crossing n. The k-th valid hit of a
stream in a crossing (k from 0) gets index k. Hits with k of 8 or more are
dropped and counted in that stream's dropped counter. Every hit with k below 8
is kept, whatever the cycles in which the hits of the six streams arrive, because
each stream's holding FIFO of eight words covers its buffer's read window. The
order of the hits within a stream is the order of arrival. Hits of different
streams never compete for a resource.

Seeds
~~~~~

A valid seed on lane L in frame cycle k (k = 0 to 3) of frame f is the seed of
tile 4L + k for crossing f - A, with A the value of the register in cycle 0 of
frame f. A is sampled once per seed frame, so a change of A takes effect from the
next seed frame on.
A valid seed in frame cycles 4 to 24 is ignored and counted. The seed of
tile j uses the hits of crossing f - A at all three stations.

Tracks
~~~~~~

The surviving tracks of one seed frame leave on ``trk_valid`` and ``trk_data`` in
consecutive cycles, best first, at most four. The first leaves 93 cycles after
the seed frame's cycle 0, the same for every crossing and every tile slot. A crossing with no surviving track sends nothing.

Ranking and duplicates
~~~~~~~~~~~~~~~~~~~~~~

Track A ranks above track B when its quality is higher, or the qualities are
equal and the magnitude of its curvature (18-bit) is smaller, or both are equal
and its tile number is lower. Two tracks share a hit when for some station both
found a hit with the same side and index. A track is removed when it shares a hit
with any track that ranks above it, whether that track is itself removed or
not. Two identical seeds in one crossing therefore give one track, from the lower
tile.

Ring
----

Requests enter at ``ring_in`` and responses leave at ``ring_out``, in request
order. Each node applies this rule to every word:

* node field 0 and done 0: the node answers, sets done to 1 and status to 0, or
  to 1 for an error, and for a read puts the value in the data field
* node field above 0 and done 0: the node field is decremented
* done 1: the word passes unchanged

A word whose node field is above 8 comes back with done 0. A write is applied in
the cycle after the node answers it. A write to a read-only or unmapped address,
or a read of an unmapped address, completes with status 1 and changes nothing,
and its answer carries the data field as the request sent it.

The bridge takes a request at every rising edge of ``ring_clk`` with
``ring_in_valid`` high. The answer is in the ``ring_out`` register four
``ring_clk`` cycles after that edge, or sooner when the bridge answers for the
compute domain during its reset (see Resets), and always in request order.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset
   * - 0x000
     - A, seeding latency in crossings, 1 to 28 (a write outside the range has status 1 and leaves A unchanged)
     - read, write
     - 2
   * - 0x001
     - minimum track quality, 0 to 255 (a write outside the range has status 1 and leaves it unchanged)
     - read, write
     - 0
   * - 0x002
     - hit quality check enable in bit 0 (release 1.4)
     - read, write
     - 0
   * - 0x010 .. 0x015
     - hits received, streams own1, own2, own3, nbr1, nbr2, nbr3
     - read
     - 0
   * - 0x018 .. 0x01D
     - hits dropped, same order
     - read
     - 0
   * - 0x020
     - seeds received
     - read
     - 0
   * - 0x021
     - seeds ignored (outside the slots)
     - read
     - 0
   * - 0x022
     - ``bx_start`` mismatches
     - read
     - 0
   * - 0x023
     - duplicate tracks removed
     - read
     - 0
   * - 0x024
     - tracks sent
     - read
     - 0
   * - 0x025
     - tracks below the minimum quality
     - read
     - 0

Counters are 32 bits and wrap.

A counter read during traffic meets the events that it counts. Let m be the
cycle in which node 0 answers a read or passes it on to a tile, and c cycle 0
of a seed frame. Measured at the pins with ideal clocks, a read answered or
passed on in cycle m counts:

.. list-table::
   :header-rows: 1

   * - counters
     - events counted
   * - hits, seeds and ``bx_start`` mismatches (0x010 to 0x022)
     - those at the ports up to cycle m - 4
   * - tracks sent (0x024)
     - tracks on ``trk`` up to cycle m - 2
   * - duplicates (0x023)
     - a seed frame's duplicates from m = c + 94
   * - tile k, seeds (0x080)
     - its seed of the frame from m = c + 18 - k
   * - tile k, in-window hits (0x081)
     - the frame's hits from m = c + 25 - k, all of them by m = c + 66 - k
   * - tile k, tracks (0x082)
     - its track of the frame from m = c + 73 - k

Minimum track quality
~~~~~~~~~~~~~~~~~~~~~

The top drops every track whose quality field (bits 106:99) is below the
minimum at 0x001, before duplicate removal. A dropped track removes no other
track, is not sent and is counted once at 0x025, never at 0x023. An empty tile
slot carries no track and is never counted. Because tracks rank by quality
first, every track that ranks below a dropped one is dropped too, so the
minimum cuts the ranked list of a seed frame. The duplicate count (0x023) and
the sent count (0x024) count over the tracks that pass. A minimum of 0 drops
nothing. Both registers belong to node 0 alone: a word for a tile (node field
above 0) at address 0x001 or 0x025 reaches that tile's tables.

All tracks of one seed frame are judged against one value of the minimum, the
value that the register holds in cycle 81 of that seed frame, counted from its
frame cycle 0 at the ports. Node 0 applies a write in the cycle after it answers
it, so a write that node 0 answers in cycle 80 of a seed frame or earlier is used
by that seed frame and every later one, and a write that it answers in cycle 81
or later is first used by the next seed frame. A read of 0x001 returns the last
value written, also while the seed frames in flight are still judged against the
old one. A seed frame's dropped tracks are all counted by its cycle 93, the cycle
in which its first track leaves.

Counted at the ring pins, node 0 answers a write taken at a ``ring_clk`` edge in
the fifth or sixth ``clk`` cycle that begins after that edge, since the
request's toggle passes a two-stage synchronizer. Let c be the seed frame's
cycle 0, and t(n) the time of the ``clk`` edge at the port that begins cycle n.
With ideal clocks, a write taken at a ``ring_clk`` edge at or before t(c + 75)
is used by that seed frame, one taken after t(c + 76) is first used by the next
seed frame, and one taken in between can land either way. In the layout the
toggle's path (at most 1 ns) and the two clock trees move the synchronizer's
sampling edge by up to one ``clk`` cycle either way, so the window of either
landing widens to the edges after t(c + 74) and at or before t(c + 77).

A write to 0x025 and a write above 255 to 0x001 complete with status 1 and
change nothing, and address 0x100 is unmapped. The latency of 93 cycles, the
throughput of eight seeds a crossing and the spread of zero over tile slots
hold at every minimum.

Release 1.2 added both registers. With the minimum at 0 every port behaves
cycle for cycle as in release 1.1, except that reads of 0x001 and 0x025 and
writes of 0 to 255 to 0x001 complete with status 0, where release 1.1 gave
them status 1.

Hit quality check
~~~~~~~~~~~~~~~~~

The station link receivers mark a hit whose link word failed its check with a
quality field (bits 3:0) of 0. With the check enabled (bit 0 of 0x002 at 1),
a valid hit with quality 0 is handled as a ninth hit of its crossing: it is
counted at 0x010 to 0x015 as received and at 0x018 to 0x01D as dropped, gets
no index, is not kept and reaches no tile. The k-th valid hit of a stream in
a crossing that passes the check gets index k, so a stream can deliver eight
good hits among more than eight valid words. A hit with quality 1 to 15, and
every hit while the check is disabled, is handled as in release 1.3. Before
the first ``bx_start`` every hit is ignored, whatever its quality.

A write to 0x002 takes bit 0 of the data field and ignores the others, and
completes with status 0. A read completes with status 0 and carries the
enable in bit 0, and returns bits 31:1 of the data field as the request sent
them. Software should send those bits at 0. The register belongs to node 0
alone: a word for a tile at 0x002 reaches that tile, and 0x003 stays
unmapped.

Each hit is judged against the enable in the cycle in which its stream takes
it, the cycle after the hit is at the ports. Node 0 applies a write in the
cycle after it answers it, so a write that node 0 answers in cycle m judges
every hit at the ports in cycle m or later, and the hits up to cycle m - 1
are judged with the old value.

Counted at the ring pins, node 0 answers a write taken at a ``ring_clk`` edge
in the fifth or sixth ``clk`` cycle that begins after that edge, as for the
minimum track quality. Let t(n) be the time of the ``clk`` edge at the port
that begins cycle n, in which a hit is at the ports. With ideal clocks, a
write taken at a ``ring_clk`` edge at or before t(n - 5) judges that hit, one
taken after t(n - 4) does not, and one taken in between can land either way.
In the layout the window of either landing widens to the edges after
t(n - 6) and at or before t(n - 3).

``rst_n`` clears the enable, and during the reset the bridge answers a read
or write of 0x002 itself, as for every address, so the write is not applied.
``ring_rst_n`` alone leaves the enable as it is: a write of 0x002 that is
already inside the compute-domain ring when the ring reset begins is applied,
and its answer is dropped.

With the enable at 0 every port behaves cycle for cycle as in release 1.3,
except that reads and writes of 0x002 that node 0 answers complete with
status 0 where release 1.3 gave status 1, and a read of 0x002 carries the
enable in bit 0. The latency of 93 cycles, the throughput of eight seeds a
crossing and the spread of zero over tile slots hold with the check on and
off.

Tile registers (node k + 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Station s runs from 0 to 2 for stations 1 to 3, and bin from 0 to 3.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset
   * - 0x000 + 8s + 2 bin
     - position window win_p
     - 12, unsigned
     - 1024
   * - 0x001 + 8s + 2 bin
     - time window win_t
     - 12, unsigned
     - 64
   * - 0x020 + 16s + 4 bin
     - process noise qq
     - 18, signed
     - 16
   * - 0x021 + 16s + 4 bin
     - process noise pp
     - 18, signed
     - 64
   * - 0x022 + 16s + 4 bin
     - process noise bb
     - 18, signed
     - 32
   * - 0x023 + 16s + 4 bin
     - process noise vv
     - 18, signed
     - 16
   * - 0x060 + 2s
     - position measurement variance Vp
     - 18, signed
     - 256
   * - 0x061 + 2s
     - time measurement variance Vt
     - 18, signed
     - 64
   * - 0x080
     - valid seeds taken
     - 32, read only
     - 0
   * - 0x081
     - hits inside their station's window, every one, at all three stations of each valid seed
     - 32, read only
     - 0
   * - 0x082
     - tracks sent
     - 32, read only
     - 0

A write takes the low bits of the data field. A read returns the value now
applied, 12-bit tables zero-extended and 18-bit tables sign-extended to 32 bits.

Table writes against seeds in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile applies a table write in the cycle after its ring node answers it. At
every frame marker the tile takes a snapshot of the tables for the new seed slot,
valid or not, and that seed uses the snapshot at all three stations. Counted at
the tile's pins, a write whose word is on ``ring_in`` in cycle M - 2 or earlier is
used by the slot of marker M and every later one, and a write on ``ring_in`` in
cycle M - 1 or later is not used by that slot. Writes are never queued, so none
is lost, before the first marker or later.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - what it clears
     - during the reset
   * - ``rst_n``
     - 80 ns
     - crossing counter (the next ``bx_start`` restarts it), hit counts, seed valid bits, every pipeline, merge, tables (reset values), A, the minimum track quality, the hit quality check enable, counters
     - hits, seeds and ``bx_start`` are ignored; ``trk_valid`` is 0 from the fourth ``clk`` cycle that begins after ``rst_n`` falls, and until then a burst already leaving goes on (one cycle either way in the layout); the bridge answers every ring request itself, as below
   * - ``ring_rst_n``
     - 80 ns
     - the bridge: its requests in flight, its response queue and the ring output register
     - ``ring_in`` is ignored, and ``ring_out_valid`` is 0 from the third ``ring_clk`` edge after ``ring_rst_n`` falls (an answer can still be loaded at the first two); requests already inside the compute-domain ring complete, and their responses are dropped

The compute side of the bridge keeps running through ``rst_n`` and answers for
the compute domain, in request order:

* a request sampled during the reset comes back as its own word with done 1 and
  status 1
* a request that was inside the compute-domain ring when the reset began is lost
  there, and is answered by a word whose done and status bits are 1 and whose
  other fields are 0 (``0x6000_0000_0000``)
* an answer that had already left the compute-domain ring is sent unchanged

An answer is never later than in normal operation, so every request made before
``rst_n`` falls is answered before the reset ends, and none is run twice. A
request sampled after ``rst_n`` rises goes to the compute domain.

Counted at the ring pins with ideal clocks, in ``clk`` periods between the
``ring_clk`` edge that takes a request and the ``rst_n`` edge:

* a request taken two periods or more before ``rst_n`` falls enters the compute
  domain. It is lost there when ``rst_n`` falls 24 periods or less after that
  edge, and answered normally when it falls 25 periods or more after it
* a request taken from one period before the fall until two periods before the
  rise comes back as its own word with done and status 1
* a request taken one period or less before the rise, or later, goes to the
  compute domain
* between these bounds either outcome can occur

In the layout the reset pin's path (at most one ``clk`` period) and the clock
trees move each bound by up to one ``clk`` period either way.

The bridge judges ``ring_rst_n`` on the compute side, from its own synchronizer.
A word on ``ring_in`` is taken when ``ring_rst_n`` is high from 5 ns before to
2 ns after the ``ring_clk`` edge that samples it, and a word sampled while
``ring_rst_n`` is low is ignored. The first ring request in the first
``ring_clk`` cycle after ``ring_rst_n`` rises is therefore accepted. No response
to a request made before a ring reset appears after it. After ``rst_n`` rises,
the first ``bx_start`` is accepted in the first cycle after the compute reset has
passed its synchronizer. Counted at the pins with ideal clocks, hits, seeds and
``bx_start`` in the first ``clk`` cycle that begins after ``rst_n`` rises are
ignored, and from the second cycle on they are taken. In the layout this moves
by up to one cycle either way.

Fitter tile pins
----------------

Inputs are on the west edge and outputs on the east edge at the same offsets.
``clk``, ``rst_n`` (synchronous, active low, from the top's synchronizer) and
``scan_en`` are on the north edge.

.. list-table::
   :header-rows: 1

   * - west (in)
     - east (out)
     - width
     - registers in the tile
   * - ``hin_frame``
     - ``hout_frame``
     - 1
     - 1
   * - ``hin_valid``
     - ``hout_valid``
     - 6
     - 1
   * - ``hin_index``
     - ``hout_index``
     - 18
     - 1
   * - ``hin_data``
     - ``hout_data``
     - 192
     - 1
   * - ``sin_valid``, ``sin_data``
     - ``sout_valid``, ``sout_data``
     - 1, 28
     - 2
   * - ``tin_valid``, ``tin_data``
     - ``tout_valid``, ``tout_data``
     - 1, 107
     - 2
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_out_valid``, ``ring_out_data``
     - 1, 48
     - 2
   * - ``scan_in``
     - ``scan_out``
     - 96
     -

Hit slot j = 2s + side (s = 0 to 2 for stations 1 to 3, side 0 own and 1
neighbour) uses ``hin_valid[j]``, ``hin_index[3j+2:3j]`` and
``hin_data[32j+31:32j]``.

Tile timing
~~~~~~~~~~~

Let M be the cycle in which the tile's hit register holds the frame marker
(``hout_frame`` is 1). Then:

* the seed taken is the one in the seed input register in cycle M - 1 (on the
  ``sin`` pins in cycle M - 2)
* pair k (k = 0 to 7) of station s is in the hit register in cycle M + H_s + k
* the track is in the track-chain output register (``tout``) in cycle M + R

The offsets are the same in every tile and come from the generated schedule
(``HIT_OFFSET_1`` to ``HIT_OFFSET_3`` and ``TRACK_OFFSET`` in the schedule header):

.. list-table::
   :header-rows: 1

   * - offset
     - cycles
   * - H_1
     - 6
   * - H_2
     - 23
   * - H_3
     - 40
   * - R
     - 57

The tile latency, from the seed on the west pins to its track on the east pins, is
R + 2 cycles. Tile j's track enters the chain in cycle M_j + R and tile i's
track (i < j) passes tile j's output register in cycle M_i + R + 2 (j - i), so the
two never meet.
