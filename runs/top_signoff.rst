Top timing at sign-off: ambiguous net names and margins
=======================================================

Sign-off extracts the routed top afresh and times it in each mode at the
slow, typical and fast corners. Between layouts we ran its timing checks
alone (slack, electrical, clocks, sdc, constrained and exceptions).

First routed top (TR3)
---------------------

Clocks, electrical, sdc, constrained and exceptions passed. Slack missed by
a few picoseconds in two places:

.. code-block:: text

   fail setup/func/SS: -0.002455 ns (at least 0), scan_in[54] to u_tile0/scan_in[54]; 4 of 18994 endpoints miss
   fail hold/func/FF: -0.001184 ns (at least 0), hit_own3_data[26] to u_feeder.hit_data_in[90]$_DFF_P_/D; 2 of 18982 endpoints miss

The hold misses are hit input registers clocked 24 to 38 ps after the mean
clock arrival, which the input budget counts from. The router's own
extraction had read +12 ps of setup and -2 ps of hold on the same layout.

Margins (TR4) and the trunk's parasitics
---------------------------------------

With a setup repair at 15 ps and a hold repair at 20 ps on the global
routes, the flow read +12 ps and +0.6 ps, but sign-off read worse than
before:

.. code-block:: text

   fail setup/func/SS: -0.025855 ns (at least 0), scan_in[15] to u_tile0/scan_in[15]; 42 of 18994 endpoints miss
   [WARNING STA-1652] .../SS.spef line 1494054, pin clock_trunk_L0_0:22 not found.

In sign-off's path the tile clock pins were reached 91 ps after the port,
against about 190 ps in the flow, and each trunk buffer drove 3.5 fF. The
trunk buffers and the SRAMs' leaf buffers had nets of their own names, so
each SPEF node such as clock_trunk_L0_0:22 read as a pin of the instance,
and the timer dropped the wires of those 15 nets. The tiles were then timed
100 ps early, which took the setup of every path into a tile pin.

Fix
---

- The clock structure's nets are named apart from their buffers
  (clock_trunk_L0_0_net and the like). No net of the final DEF shares a name
  with an instance.
- Setup is repaired on the global routes with a 15 ps margin and hold with
  30 ps, since extraction took up to 25 ps of hold from the routed
  estimates.

=========================================  ============  ============  ============
kf_top, sign-off timing checks             TR3           TR4           TR5
=========================================  ============  ============  ============
worst setup, func SS                       -2.5 ps       -25.9 ps      +34.5 ps
worst hold, func FF                        -1.2 ps       -5.2 ps       +9.8 ps
flow's setup / hold after routing          +12 / -2 ps   +12 / +1 ps   +34 / +10 ps
clock latency (own registers, SS)          389 ps        not read      399 ps
clock skew (own registers)                 34 ps         not read      44 ps
port skew, at most 50 ps                   24 ps         not read      30 ps
clock slew at typical, at most 60 ps       41 ps         not read      40 ps
=========================================  ============  ============  ============

Whole sign-off of TR5
---------------------

The whole run took 65 minutes and passed 27 checks, among them slack in
both modes at all three corners, routing (no marker, no open or short), drc
(no marker beyond the stock classes on 336 of 1,680 windows) and lvs, with
the fakeram macros as black boxes. Three failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1243 s
           fail drop/VDD: 3.4031 % (at most 2.5), 23.8 mV at u_feeder.u_queue0.u_ram.u_ram (474.307, 152.16)
   FAIL  levels       0 of 1 items passed, 0 s
           fail kf_tile: build/signoff/kf_tile/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kf_top: run once with --record, and commit it

The IR drop is taken up in the record Top IR drop. The tile's report was
that of a run whose bench failed. The tile's later whole run passes on the
same tile GDS, so levels waits for the next whole run of the top, which
must also be made with --record. Power was 172 mW, of which the tiles take
121 mW.

The timing checks of TR6, the layout with the stronger supply grid, passed
all six: setup +29.1 ps, hold +4.6 ps, a clock latency of 402 ps at the top's
own registers, 36 ps of skew, 23 ps of port skew and 42 ps of clock slew at
typical.
