Synthesis size against the bank width
=====================================

The tile was synthesized at ``NUM_MULT`` 7, 8 and 9, each with the header that
the schedule generator writes for that width (``make synth-tile``, ASAP7 SS in
LVT, RVT and SLVT, clock 998 ps, commit 6aa5bee).

.. list-table::
   :header-rows: 1

   * - ``NUM_MULT``
     - cells
     - registers
     - area (um2)
     - estimated slack
   * - 7
     - 30,773
     - 6,597
     - 4,604.5
     - +3 ps
   * - 8
     - 30,773
     - 6,597
     - 4,604.5
     - +3 ps
   * - 9
     - 30,773
     - 6,597
     - 4,604.5
     - +3 ps

The three netlists are identical (the same checksum of the cell list). The
recursion issues 44 bank products a seed, because the covariance stays
block-diagonal (see the specification, Shared multiplier bank and schedule),
and the schedule places them on six multipliers at most. The generator places
products identically at every width from 7 up, and synthesis removes the idle
multipliers. So the bank width does not move the size of this design, and we
keep the planned 8.

The tile comes out at 30,773 cells against the estimate of 27,000 (14% over).
Of these the datapath core is about 24,800 cells, and the rest is the ring
node with its 78 clock-gated table entries (about 1,300 table flops), the
chains and the counters. Nothing was padded or cut to reach the estimate.

The top's own logic is 20,491 cells against its estimate of 15,000 (37% over).
The feeder alone is about 13,000 cells, mostly the six holding FIFOs of eight
hits (1,920 flops) and the valid counts of 32 crossings for six streams (768
flops). The ring bridge shrank from 607 to 113 ring-clock flops between the
first and the final top.
