Ring clock phases and scan_en views
===================================

Two parts of the released block were timed more kindly than the interface
asks. Both change what the layout is timed against, so we took them
together, on the layouts of release 1.4 (T13, TR30 and TQ2).

Ring clock duty cycle
---------------------

The ring bridge loads its request word and chooses its output register's
read address on the falling edge of ``ring_clk``, and the ring chain starts
with those registers. The top's SDC created ``ring_clk`` with the default
waveform, so every path between the two edges was timed against a phase of
exactly 10 ns (5 ns in shift). With the link using its 8 ns budget, a high
phase under about 8.1 ns would let the request word take the word of the
cycle before, and nothing in the constraints or documents bounded the phase.

We now require each phase to last at least 45% of the period (9 ns, 4.5 ns in
shift) and time every transfer between the two edges with the lost 5% as
extra setup uncertainty (``constraints/kf_top_ring_duty.sdc``). Timed in
OpenSTA with the tile views on the layout's extraction of TR30, the tightest
such paths at SS are:

.. code-block:: text

   shift SS, 45%: u_ring_bridge.input_word[0]$_DFF_N_/SI  4230.9 4125.6   105.2 (MET)
   shift SS, 40%: u_ring_bridge.input_word[0]$_DFF_N_/SI  ...            -394.8 (VIOLATED)
   func SS, 45%:  u_ring_bridge.input_word[12]$_DFF_N_/D  8430.5 8107.4   323.0 (MET)
   func SS, 40%:  u_ring_bridge.input_word[12]$_DFF_N_/D  7430.5 8107.4  -677.0 (VIOLATED)

The first starts at ``scan_in[96]``, the third at ``ring_in_data[12]``. The
paths from the falling edge to the rising edge (the output address into the
queue's read multiplexer) keep more than 3.6 ns. A 40% bound would need the
input buffers and the chain's first register moved, so 45% is the bound that
the released layout meets with about 100 ps to spare. The bound is checked at
setup only: a hold check between the edges keeps almost half a period.

scan_en in the tile views
-------------------------

The tile's views were written after reading the functional constraints
alone, which hold ``scan_en`` at 0, and the timing model then gave
``scan_en`` no check. The top's shift mode ended the ``scan_en`` tree at
eight pins that checked nothing, in sign-off and in the hand-off readback.

``flow/tile/views.tcl`` now leaves ``scan_en`` free for the delivered
views. Compared arc by arc with views written as before, each corner gains
setup and hold on ``scan_en`` and no other table moves:

.. code-block:: text

   arcs 4004 4008
   only in new: scan_en clk hold_rising (rise, fall), scan_en clk setup_rising (rise, fall)
   largest difference in any other table: 0.0

The tile pins' shift-mode slacks on TR30 are far from the limits (setup
+4,148.6 to +5,086.2 ps, hold +341.9 to +751.6 ps over SS and FF), so no
layout change is needed for them. ``make handoff`` (940 s on 4 threads) and
``make handoff-readback`` on the working build, against TSD1, TSD2 and the
tile's timing run, passed with the delivered views in the block's runs:

.. code-block:: text

   kf_top      shift  SS        +104.5   +104.5     +38.1    +38.1
   kf_top      shift  FF        +151.1   +151.1     +13.4    +13.4
   HANDOFF_READBACK PASS: 18 runs, worst difference 0.5 ps against 1.0 ps allowed

Model against flat
------------------

The own check cut every port path before it compared the tile pins, so it
could not see the missing check: ``scan_en`` was untimed in both views. It
now sets each port delay again from its clock's edge at the source in both
views, and compares the pins reached from ports too. On sign-off's
extraction of TR30 (TSD1):

.. code-block:: text

   views with scan_en held:
   MISS model_flat   1.9 ps at SS shift, 0 of 15278 slacks over 10 ps, 16 timed in one view only
   MISS model_flat   1.1 ps at FF shift, 0 of 15278 slacks over 10 ps, 16 timed in one view only
   delivered views:
   MODEL_FLAT PASS   (15,278 slacks in func, 15,294 in shift; the scan_en pins within 0.3 ps)

Layout
------

We first ran the whole flow with the bound in the top's main SDC and the new
views in the layout. Synthesis of the top changed with the bound (its worst
slack -96.8 ps against -106.9 ps, and another netlist), so the bound stands in
a file of its own, which synthesis and the layout stages do not read. With
the synthesized netlist unchanged, either change alone still moved the
top's timing-driven global placement (4_global_place: 32,353 cells with the
new views, 32,349 with the bound, 32,360 in TR30), and on the layout that
followed the hit quality change list failed at its line 90, a pin on a net
that the new repairs had renamed.

The released layouts meet both changes as they are, so we kept them: the
top's layout stages and the metal-only fix read views written with
``scan_en`` held, and make rebuilds T13, TR30 and TQ2 byte for byte (DEF MD5
d95afc33, 55d2b36c and 694ca874). Sign-off, the hand-off and the own checks
read the delivered views and the bound.

============================================  =================  =================
figure                                        release 1.4        after
============================================  =================  =================
top setup at SS, sign-off                     +115.0 ps (func)   +104.5 ps (shift, TSD1)
fixed top setup at SS, sign-off               +71.0 ps           +71.0 ps (TSD2)
hold at FF, top and fixed top                 +13.4 ps           +13.4 ps
timed endpoints, top / fixed top              46,351 / 46,353    46,359 / 46,361
ring_in_data to the request word, func SS     +1,323.0 ps (50%)  +323.0 ps (45%)
scan_in[96] to the ring chain, shift SS       +605.2 ps (50%)    +105.2 ps (45%)
checks on the tiles' scan_en pins             none               setup and hold
model against flat, slacks compared           15,086             15,278 / 15,294
model against flat, worst difference          1.9 ps             1.9 ps
============================================  =================  =================

The rows between the ring clock's edges are OpenSTA's on the layout's
extraction; sign-off read the shift path 0.7 ps tighter.

Open
----

- A new layout of the top would take the delivered views and the bound only
  once its flow reads them, and its spare change list would have to be
  written again for the new netlist. Until then the top's layout stages time
  the tile with ``scan_en`` held and ``ring_clk`` at its ideal waveform; only
  sign-off and the own checks time the layout at the bound.
- The bound stands in the constraints and the documents alone. No bench runs
  the ring clock with an uneven duty cycle.
- The ring bridge's comments still give the request word half a period on
  either side of its load. The RTL is frozen, so they were left as they are;
  the specification gives the bound.
