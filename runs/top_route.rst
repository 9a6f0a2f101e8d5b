Top routing: seed queue pins, notch ports and the tile abstract
===============================================================

The top is routed on M2 to M7 after global routing with a repair of setup
and hold on the routed estimates. M8 and M9 carry the supply mesh only.

First detailed route (TR1)
-------------------------

The router stopped after four rounds with 1,847 violations, nearly all in
two 25 um squares around the seed queues under the notch:

.. code-block:: text

   Violations left: 556 Lef58EolKeepOut on M5, 206 Short on M5, 199 Lef58SpacingEndOfLine on M4,
   199 Short on M4, 143 Lef58SpacingEndOfLine on M5, 130 RightWayOnGridOnly on M4, 129 Cut Spacing on V5
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over u_feeder.u_queue0.u_ram.u_ram)

Diagnosis
---------

- A fakeram7_64x28 has a pin on every M4 track of its west edge, 0.048 um
  apart. The floorplan put the queues on the 0.27 um row grid, which is off
  the M4 track grid, so no pin could be reached by a straight M4 wire
  (RightWayOnGridOnly), and the router fell back to vias in the pins, which
  break the end-of-line rules against each other.
- 514 violations (199 + 199 on M4, 58 + 58 on M5) are the hit and seed ports
  on the notch's inner edges. The router takes the notch for an obstruction,
  and each port's end abuts it (DRT-9950: no wire mends them). Sign-off's
  check of the same layout reports none of them.
- The first layout's database was written after extraction, which drops the
  router's patches.

Fix
---

- The seed queues stand on a 2.16 um grid in y, which is both the row and
  the M4 track grid, with a 12 um strip west of each that the global placer
  leaves free.
- The detailed route's database is written before the extraction of its
  reports.

Result
------

=========================================  ============  ============
kf_top detailed route                      TR1           TR2
=========================================  ============  ============
violations left by the router              1,847         514
of them, ports against the notch           514           514
check_wiring faults                        1             0
setup / hold, extracted (flow)             +30 / -13 ps  +12 / -5 ps
=========================================  ============  ============

Tile abstract in sign-off's routing check
-----------------------------------------

Sign-off's routing check of TR1 failed with some 23,000 shorts between top
wires and the tile instances, up to 7 um beyond the tile outline. That run
read the placed tile's LEF (74.52 x 149.04 um) while the layout had been
made with another tile abstract (71.28 x 142.56 um), so it does not count.
The routed tile's abstract still has one M1 to M5 obstruction over its
whole outline, pins included. The router reaches the pins through it, but a
rule checker that reads the abstract as drawn can count each wire end on a
tile pin as a short.

Open
----

- Global routing of TR2 ends with 2 to 7 overflowing gcell edges over the
  middle hit buffer (343, 173 um); detailed routing clears them.
