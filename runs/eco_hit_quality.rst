Hit quality check
=================

Release 1.4 adds the hit quality check (interface, Hit quality check) to
the released top TR30 with metal changes alone. The change is written twice:
as a patch on the RTL (eco/rtl.patch), which the patched copy synthesizes
and simulates, and as a change list on the released netlist
(eco/changes.txt, written by scripts/eco_changes.py), which the metal-only
stage applies to TR30's routed database. The list rewires 50 spare cells of
14 islands with 154 connections (specification, Hit quality check). Before
any layout, the released netlist with the list applied by
scripts/eco_netlist.py was proved equal to the patched RTL by the
equivalence tool.

Trials
------

Each trial ran the stage on TR30 as make rebuilds it (DEF 55d2b36c...) at
8 threads. Slack is the stage's own timing on its extraction, in ps.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - TQ1
     - first change list (49 cells); the enable register's QN drove its
       inverter, its hold gate and the answer's OAI21 at island 0, 44 um away
     - routed clean in 80 s, 111 nets; setup -8.5 ps at SS from the enable
       register to stream 5's request word, hold unchanged
   * - TQ2
     - the answer takes the enable from island 1's second inverter, so the
       register drives two gates beside it and its scan successor (50 cells)
     - routed clean in 46 s, 112 nets, 0 other nets displaced; setup
       +60.3 ps at SS, hold +13.8 ps at FF (the released worst); adopted
   * - TQ3
     - TQ2 with the fix's nets held to M2 to M5, to keep the masks of M6, M7,
       V5 and V6
     - stopped: the router took the released wires on M6 and M7 as
       violations and began to route the whole top again (30,753
       violations in its first pass, 65,949 in its second)

TQ1's worst path, at SS: the register's clock arrives 60 ps after the
feeder's, and its SDFHx1 drove 10.4 fF (153.8 ps to QN, 170 ps of slew),
so the enable passed stream 5's take term at 809.2 ps, 395 ps after the register's clock.

.. code-block:: text

   413.86  ^ spare_1_sdfhx1_r_0/CLK
   567.63  ^ spare_1_sdfhx1_r_0/QN   (4 loads, 10.41 fF, slew 170.23)
   632.64  v spare_1_invx1_r_0/Y
   679.88  v spare_1_bufx12f_r_0/Y
   736.84  v spare_21_bufx12f_r_0/Y  (6 loads, 35.48 fF)
   809.15  ^ spare_34_aoi21x1_r_0/Y
   858.95  v spare_34_invx1_r_0/Y
   978.18  v _32857_/Y               (stream 5's take gate, OR3x4)
  1329.18  v u_feeder.gen_stream[5].u_buffer.request_word[19]$_DFFE_PP_/D
             -8.48 slack (VIOLATED)

The enable's long net
---------------------

The enable runs from the register at island 1 (109.9, 146.9 um), beside
node 0, to the take terms at the notch's inner edge, 357 um of wire through
two of the islands' strong buffers:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - length
     - layers
   * - ``eco_check_enable``
     - ``spare_1_invx1_r_0``
     - 2.0 um
     - M2 to M4
   * - ``eco_check_enable_east``
     - ``spare_1_bufx12f_r_0``
     - 123.6 um
     - M6 82.7, M7 40.2 um
   * - ``eco_check_enable_notch``
     - ``spare_21_bufx12f_r_0`` (193.5, 187.9 um)
     - 231.7 um, to six AOI21
     - M7 140.2, M6 67.6, M4 21.8 um

Its worst slack, from the register through the take terms to the request
registers and the request words' load enables, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - func
     - +60.3
     - +340.3
     - +487.9
     - +173.6
   * - shift
     - +9,062.3
     - +340.3
     - +9,489.9
     - +173.6

These are the stage's figures on its own extraction of TQ2. Sign-off read
the same path as the design's worst setup path in the functional mode at
SS, at +71.0 ps (TSQ2, clean run of 29d3563), from the register's clock at 416.3 ps
through both buffers (667.4 ps) and stream 5's take term (790.5 ps) to
``request_word[11]`` of stream 5 at 1,251.1 ps. Shift-mode setup is timed
against the shift clock's period.

Streams
-------

Each stream's zero-quality decode stands beside its quality registers and
its take term beside its take gate. The distances are from the registers'
centre to the island's centre, and the slack is the worst through the take
term (stage timing, TQ2), in ps.

.. list-table::
   :header-rows: 1

   * - stream
     - decode island (from quality registers)
     - term island (from valid register, from take gate)
     - setup at SS from the valid register
     - setup at SS from the quality registers
     - hold at FF through the term
   * - 0
     - 33 (11 um)
     - 33 (21 um, 23 um)
     - +344.9
     - +291.7
     - +114.1
   * - 1
     - 22 (29 um)
     - 22 (16 um, 5 um)
     - +371.9
     - +309.9
     - +90.2
   * - 2
     - 34 (10 um)
     - 23 (30 um, 26 um)
     - +250.3
     - +200.9
     - +104.1
   * - 3
     - 24 (21 um)
     - 5 (30 um, 31 um)
     - +350.5
     - +268.3
     - +131.2
   * - 4
     - 25 (9 um)
     - 4 (33 um, 33 um)
     - +283.6
     - +192.1
     - +155.4
   * - 5
     - 37 (16 um)
     - 34 (24 um, 31 um)
     - +216.7
     - +126.1
     - +165.7

The decodes of streams 3 to 5 stand 87 to 175 um from their take terms,
which their islands' strong buffers drive (``eco_quality_3_zero_far`` 86.6
um, ``_4_`` 175.3 um, ``_5_`` 133.5 um, mostly on M6 and M7). The setup
from a valid register counts every path through that register's output,
so it includes the released received and dropped paths.

The used spare flop
-------------------

The enable register is ``spare_1_sdfhx1_r_0`` on clock leaf 66, with its
scan enable and chain place kept. Its data input is the NOR2 of the next
state and node 0's registered reset (``net2028``, the buffered inverse of
``node_rst_n``). Hold into it at FF, fed from node 0's word register and its
own output: +61.5 ps in the stage's timing, the worst of its fan-in. Its scan link to the next flop kept
+31.8 ps of hold at FF.

Masks and spares
----------------

The stage routed 112 nets again: 49 new, 14 island tie nets that lost
pins, and 49 released nets that gained or lost a pin. No other wire and no
cell changed (stage check, and sign-off's frozen table). The masks of M1
(via landing pads), V1, M2 to M7 and V2 to V6 changed; V7, M8, V8 and M9
did not.

The wire of the 112 nets before and after the fix (stage report, TQ2):

.. list-table::
   :header-rows: 1

   * - layer
     - length before (um)
     - length after (um)
     - vias before
     - vias after
     - mask
   * - M1
     - 0
     - 0
     - 
     - 
     - changed (landing pads of V1)
   * - V1
     - 
     - 
     - 482
     - 531
     - changed
   * - M2
     - 170.8
     - 221.6
     - 
     - 
     - changed
   * - V2
     - 
     - 
     - 291
     - 438
     - changed
   * - M3
     - 175.9
     - 401.6
     - 
     - 
     - changed
   * - V3
     - 
     - 
     - 80
     - 248
     - changed
   * - M4
     - 199.9
     - 771.7
     - 
     - 
     - changed
   * - V4
     - 
     - 
     - 10
     - 157
     - changed
   * - M5
     - 34.3
     - 353.6
     - 
     - 
     - changed
   * - V5
     - 
     - 
     - 6
     - 79
     - changed
   * - M6
     - 60.0
     - 896.6
     - 
     - 
     - changed
   * - V6
     - 
     - 
     - 4
     - 73
     - changed
   * - M7
     - 10.9
     - 392.8
     - 
     - 
     - changed
   * - V7, M8, V8, M9
     - 0
     - 0
     - 0
     - 0
     - unchanged, frozen

Each signal layer that the fix uses was needed:

* M1 and V1: every cell pin is on M1, so each pin that a net reached or
  left changed its V1 cut and landing pad; M1 carries no routed wire.
* M2 and M3: the pins are reached from M2 and M3, and at every island the
  tie's wires there were cut.
* M4 and M5: the stacks up to the long nets, and the short nets between
  node 0's islands (``eco_check_hit``, 42 um on M4).
* M6 and M7: the long nets of the enable and of three decodes, 87 to 232
  um each. Held to M2 to M5 (TQ3), the router took the released wires on M6
  and M7 as violations and began to route the whole top again, so the fix
  keeps the top's own layers M2 to M7.

.. list-table:: Spares of the top
   :header-rows: 1

   * - master
     - islands
     - used
     - left
   * - NAND2x1
     - 120
     - 19
     - 101
   * - NOR2x1
     - 120
     - 12
     - 108
   * - INVx1
     - 120
     - 5
     - 115
   * - AOI21x1
     - 60
     - 6
     - 54
   * - OAI21x1
     - 60
     - 2
     - 58
   * - XOR2x2
     - 60
     - 0
     - 60
   * - BUFx12f
     - 60
     - 5
     - 55
   * - HB4xp67, HB1xp67
     - 120, 60
     - 0
     - 180
   * - SDFHx1
     - 60
     - 1
     - 59
   * - all
     - 840 (and 60 ties)
     - 50
     - 790

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (TS8, clean run of 340abe2)
     - fixed top (TSQ2, clean run of 29d3563)
   * - setup, func SS / FF (ps)
     - +115.0 / +309.2
     - +71.0 / +309.1
   * - setup, shift SS / FF (ps)
     - +604.6 / +651.1
     - +604.5 / +651.1
   * - hold, func SS / FF (ps)
     - +38.1 / +13.4
     - +38.1 / +13.4
   * - hold, shift SS / FF (ps)
     - +38.1 / +13.4
     - +38.1 / +13.4
   * - flat timing, func SS setup / FF hold (ps)
     - +23.8 / +10.0
     - +23.8 / +10.2
   * - power at the sign-off workload (mW)
     - 159.65
     - 159.66
   * - static IR drop, worst rail
     - 1.76% (12.4 mV)
     - 1.76% (12.4 mV)
   * - clock insertion at SS / skew (ps)
     - 387.2 / 42.2
     - 387.2 / 42.2
   * - block clock insertion / skew at SS, own check (ps)
     - 444.4 / 43.9
     - 444.4 / 43.9
   * - placed cells / registers timed
     - 29,639 / 7,427
     - 29,639 / 7,428
   * - cell area (um2)
     - 4996.23
     - 4996.23
   * - cells added / removed / moved / resized
     - none
     - 0 / 0 / 0 / 0
   * - nets rerouted
     - none
     - 112 (limit 112)
   * - wire length (um) / vias
     - 435,801 / 292,264
     - 438,185 / 292,917
   * - masks changed
     - none
     - M1 to M7, V1 to V6
   * - spares used / left at the top
     - 0 / 840
     - 50 / 790

Not checked or open
-------------------

* Nothing is repaired in a metal-only fix, so the enable's path is now the
  top's worst setup path at SS (+71.0 ps, against +115.0 ps before). A
  later fix on the same nets has that margin and no more.
* The fix changes the masks of M6 and M7 and of the cuts V5 and V6. Held
  to M2 to M5 (TQ3), the router began to route the whole top again, so the
  metal-only stage routes the fix's nets on the top's own layers; only V7,
  M8, V8 and M9 are frozen.
* Sign-off's mutants are drawn over all modules; the draw of the fixed
  top's run caught 96.7% and left survivor 8 (``return_rst_n`` stuck at 1),
  as on release 1.3, and did not say which mutants fell in the new logic.
  The bench's own faults on the patched RTL caught 12 of 15: a check that
  applies the enable one cycle late lands inside the window of either
  landing and is not caught; two cycles late is caught only with the window
  of ideal clocks, which the check_window run uses.
* The layout's window of either landing at the ring pins (ring_clk edges
  after t(n - 6) and at or before t(n - 3)) is derived from the
  synchronizer and the clock trees; the simulations use ideal clocks.
* The change list is written from TR30's netlist. Another base needs it
  written again: scripts/eco_changes.py stops on any net or pin that the
  netlist does not hold as expected.
* The equivalence proof of the fixed top runs without synthesis stages as
  hints, since with either synthesis's hints it gave no answer.
* CI does not run the fixed top's bench (``make bench-eco``: 521 s at
  CI_JOBS=4); ``make signoff`` runs it with coverage and mutants.
* The working sign-off run TSQ1 had no tile run of its own on its build,
  so it failed its levels check and its power left out the tiles; its
  record row adds the eight tiles at the tile run's 13.534 mW.
* The patched model answers a read of an unmapped address with data 0,
  where the RTL, as in release 1.3, returns the request's data (the
  interface now says so). The cases send data 0 on such reads, so the
  model was not corrected before the release run.
* Around a reset the bench accepts more than the interface states: either
  answer for a request sampled within 2 ns before ``rst_n`` rises (the RTL
  answered one sampled 0.16 to 0.24 ns before the rise), and any of the
  three outcomes when ``rst_n`` falls within 7 ns after the edge that
  sampled the request.
