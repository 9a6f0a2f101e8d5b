Integration notes
=================

These notes are for the chip team that places the Kalman track finder block
(``kf_top``) in the sector chip. The ports, word formats and registers are in
the interface document, and the function in the specification.

Start-up
--------

We expect the following order after power-up:

1. Hold ``rst_n`` and ``ring_rst_n`` low for at least 80 ns with both clocks
   running.
2. Release both resets. The ring accepts a request in the first ``ring_clk``
   cycle after ``ring_rst_n`` rises. Requests made while the compute side is
   still in reset are answered with status 1 and must be repeated.
3. Load the tile tables over the ring (windows, process noise and measurement
   variances, node k + 1 for tile k) and set A in the top's register 0x000.
   Table writes take effect at once before the first ``bx_start``.
4. Start ``bx_start``. The first pulse starts the crossing counter, and the
   block takes hits and seeds from that crossing on.

Every track leaves 93 clock cycles after cycle 0 of the frame in which its seed
arrived, so the global trigger can align the four track slots of a crossing by a
fixed delay.

Changing tables in operation
----------------------------

A table write reaches every seed slot from the next frame marker on, at all
three stations, and never a seed already in flight. Because the ring crosses
into the compute clock through synchronizers, the marker at which a write takes
effect is known only to within one crossing. When every track must be
reproducible offline, leave the seed slots empty for the crossings around the
write, or read the write's response and count from there. A change of A takes
effect from the next seed frame on.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - notes
   * - compute
     - ``clk``
     - 0.998 ns
     - enters at the south edge between tiles 3 and 4
   * - ring
     - ``ring_clk``
     - 20 ns
     - asynchronous to ``clk``, west edge

The port budgets count from the mean clock arrival at the block's registers:
hits, seeds and ``bx_start`` arrive at most 350 ps after it, the track port
must be captured with 540 ps of output delay, and the ring ports have 8 ns each
way. Scan shift runs both clocks at 100 MHz with ``scan_en`` high, and the
transitions of ``scan_en`` are timed at that clock.

Physical
--------

* The block is an L-shaped outline, 699.84 um by 233.28 um in its bounding box
  (layout TR12), with the northeast notch, 244.94 um by 69.93 um (35% by 30%),
  left free for the link receiver. Hit
  pins face the notch's west side and seed pins its south side, each set back
  72 nm from the notch edge (the M4 and M5 spacing to wide metal), so the
  receiver's wires must reach that far inside the notch.
* ``trk_*`` leaves on the south edge under the merge unit at the east end.
  ``ring_*``, ``ring_clk``, ``ring_rst_n`` and ``scan_*`` are on the west edge.
* Signals use M1 to M7. The chip's power mesh must reach the block's M8 and M9
  straps, and the static drop budget inside the block is 2.5% of the top level
  plus 0.5% inside each tile.
* Hand-off views are built by ``make`` (GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF and SDC of both levels). The SRAM views are typical only, so
  figures that rest on them are estimates.

Scan
----

There are 96 scan chains on ``clk`` and one on ``ring_clk``, each entering at
``scan_in[c]`` and leaving at ``scan_out[c]`` on the west edge. Every ASAP7 scan
flop has an inverting output, so a chain inverts at every flop: a pattern
shifted through a chain of n flops comes out inverted when n is odd.

The ring chain starts with the ring bridge's falling-edge registers, so
``scan_in[96]`` is taken on the falling edge of ``ring_clk`` and the chain
still moves by one flop a cycle.
