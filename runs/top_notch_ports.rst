Routing at the notch
====================

Every routed top up to TR7 left 514 router violations, one short and one
end-of-line fault at each of the 257 hit and seed ports on the notch's inner
edges. Sign-off's routing check of the same layouts reported none of them.

.. code-block:: text

   [WARNING DRT-9950] 514 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: bx_start). No wire mends them.
   Short net:bx_start obstruction: (454.8950,169.7760)-(454.8970,169.8000) on M4

Cause
-----

The router takes the notch for an obstruction as wide as the notch, and every
hit and seed pin ended exactly on its edge. In TR7 the die's inner corner is
at (454.896, 163.350) um; ``bx_start`` is an M4 pin from x = 454.812 to
454.896 um, and ``seed0_data[0]`` an M5 pin whose top edge is at y = 163.350
um. We tried the router's check alone on the routed database:

==========================================  ==========================
variant                                     router violations
==========================================  ==========================
pins on the notch edge (TR7)                514
edge spacing rule turned off                514
pins PLACED or COVER instead of FIXED       514
pins reaching half past the edge            257 shorts
die drawn as a rectangle                    0
pins set back 24 nm, whole flow             257 metal spacing
pins set back 72 nm, whole flow             0
==========================================  ==========================

A 24 nm setback is not enough, because the notch counts as wide metal and the
M4 and M5 spacing tables ask 72 nm from it.

Fix
---

The floorplan sets the hit and seed pins back from the notch by their layer's
spacing to metal as wide as the notch, read from the technology (72 nm on M4
and M5). The edges and the order of the pins are unchanged, and the link
receiver's wires must reach 72 nm inside the notch edge (integration notes).
The floorplan check accepts a pin that stands back from its edge by at most
that spacing; it was seen to fail when ``bx_start`` was moved 0.1 um inward.

=====================================  ==============  ==============
kf_top                                 TR7             TR8
=====================================  ==============  ==============
router violations after routing        514             0
router's check of the final layout     514             0
wiring faults                          0               0
sign-off routing                       pass            pass (6 of 6)
sign-off setup (SS) / hold (FF)        +33.7 / +8.6    +19.7 / +7.0
=====================================  ==============  ==============

The timing moved because the placer saw the new pin positions and the whole
layout changed; the worst paths of TR8 are in the ring bridge and at the hit
inputs, away from the notch. Every later layout (TR9 on) routes with no router
violation.

Open
----

- Fixed metal that touches the notch, such as a supply strap, would meet the
  same fault. The present grid keeps clear of it.
