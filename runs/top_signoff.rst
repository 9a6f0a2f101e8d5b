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
worst setup, func SS                       -2.5 ps       -25.9 ps      see below
worst hold, func FF                        -1.2 ps       -5.2 ps       see below
flow's setup / hold after routing          +12 / -2 ps   +12 / +1 ps   +34 / +10 ps
clock latency (own registers, SS)          389 ps        not read      see below
clock skew (own registers)                 34 ps         not read      see below
port skew, at most 50 ps                   24 ps         not read      see below
clock slew at typical, at most 60 ps       41 ps         not read      see below
=========================================  ============  ============  ============
