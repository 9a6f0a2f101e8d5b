Feeder hold in flat timing
==========================

Flat timing at FF read -9.1 ps of hold on the feeder's hit input registers,
while the top's own sign-off of TR7 passed them with +8.6 ps:

.. code-block:: text

   FIGURE flat_hold_wns_ps_func_FF -9.1
   hit_own3_data[21] to u_feeder.hit_data_in[85]$_DFF_P_/D   +8.6 (top sign-off, func FF)

Cause
-----

Two effects stood behind the difference, and neither is a fault of the
layout.

- The own checks had run at 01:29 on the layout before TR7, whose sign-off run
  at 01:55 replaced the netlist and parasitics that they read. On TR7's own
  files both timers read +4.5 ps, and the endpoint of the -9.1 ps,
  ``hit_data_in[75]``, reads +17.2 ps.
- The remaining 4.1 ps comes from the reference of the port budget. The hit
  inputs count from the mean clock arrival at the registers
  (``at_mean_arrival``), and a flat session averages the tiles' registers too:
  it picks ``u_tile0`` ``new_b[0]`` at 235.4 ps, where the top's sign-off,
  which sees the tiles as views, picks ``u_ring_bridge`` ``memory[7][23]`` at
  239.5 ps. This is how the budget is defined, so the two readings differ by
  design.

=====================================  ============  ============  ============
hit_own3_data[21] to hit_data_in[85]   top sign-off  router, flat  OpenSTA, flat
=====================================  ============  ============  ============
reference pin, early arrival           239.5         235.4         235.4
data arrival                           284.7         280.6         280.6
capture clock                          267.1         267.1         267.1
uncertainty, CRPR, hold time           8.0, 0, 0.9   8.0, 0, 0.9   8.0, 0, 0.9
slack                                  +8.6          +4.5          +4.5
=====================================  ============  ============  ============

Fix
---

The own checks read the final netlists and parasitics of the whole sign-off
runs and are made again whenever those change, and ``make signoff`` runs them
after both levels. The layouts from TR9 on hold the hit inputs with more room
(the top's hold at FF is +13.4 ps on TR10); the flat figures of the final
layouts are in the record Closure run.
