Untimed endpoints at both levels
================================

The placed tile had 7,444 unconstrained endpoints and the top 8,016, which
the flow checks reported but which no stage repaired. With the new RTL the
tile's count was 6,721. Every one of them was the SE pin of a scan flop or a
clock gate:

.. code-block:: text

   Warning: There are 6721 unconstrained endpoints.
     hout_data[0]$_DFF_P_/SE
     hout_data[100]$_DFF_P_/SE

Cause
-----

In the flow's mode scan_en is left free, so that the layout times and repairs
the functional and the shift paths together, but the port had no input delay.
Its paths therefore had no start and every SE pin went untimed. At the top the
same held for the tiles' scan_en pins. rst_n and ring_rst_n had a
set_max_delay from their pins, but without an arrival at the pins the timer
does not start a path there, so the synchronizers' D pins were untimed too.

Fix
---

- Tile: scan_en takes an input delay on the tile's mean clock arrival, like the
  chain inputs. Its budget is 600 ps, because the top's tree from its west pin
  to tile 7 takes most of the rest (see the top placement record). Its
  earliest arrival is the mean clock arrival itself, since it comes through
  the top's tree with no register of its own.
- Top: scan_en takes 5% of the period from the tester, with no hold offset.
  Its paths to the ring chain's flops are crossings and take the crossing bound.
- Top: rst_n and ring_rst_n take a zero input delay on clk. The existing
  set_max_delay -ignore_clock_latency of one compute period and the
  set_false_path -hold from the pins then bound every path into both domains'
  synchronizers.

Result
------

======================================  ======  ======
check_setup on the placed design        before  after
======================================  ======  ======
kf_tile unconstrained endpoints         6,721   0
kf_top unconstrained endpoints          8,016   0
======================================  ======  ======

In the func and shift modes scan_en is held by case analysis, so these delays
change nothing that sign-off times.
