Hand-off abstract and constraints
=================================

Two hand-off views of the release layouts T3 and TR12 were corrected: the
tile's LEF abstract and the hand-off SDC of both levels. The layouts, the
Liberty views and both GDS files are unchanged byte for byte.

Abstract
--------

The abstract writer blocks each layer that holds shapes over the whole
outline, and it counts the cells' threshold-voltage implants among them. The
tile's LEF therefore obstructed LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP beside
M1 to M5, and no cut layer. The views now write the obstructions anew: M1 to M5
over the whole outline as before, and the cut layers between them over the box
that the tile's own vias fill. The boxes are in um, lower left and upper
right:

========  =============================  =================================
layer     before                         after
========  =============================  =================================
M1..M5    0 0 71.28 142.56               0 0 71.28 142.56
V1        none                           1.089 1.071 70.191 141.489
V2        none                           0.036 1.071 71.226 141.489
V3        none                           0.036 1.068 71.226 142.488
V4        none                           0.048 1.068 71.208 142.488
implants  0 0 71.28 142.56, six layers   none
========  =============================  =================================

We first obstructed the cut layers over the whole outline too. The sign-off
routing check of TR12 then failed on one item:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1175 s
         fail rules/Lef58CutSpacingTable/V3: 1 in .../violations.txt: _11949_ and inst:u_tile0 at 27.207 132.492 um

The net is ``ring_in_data[45]`` of tile 0, whose top-level V3 cut sits beside
the M4 pin, 18 nm from the tile's edge, under the 34 nm cut spacing. The
tile's own cut on that pin lies 54 nm from it, so the real layout is clean and
only the obstruction reached too far. Bounding each cut obstruction by the
tile's cuts keeps every one of them covered and clears the item. V5 stays
open, since the top's power grid reaches the tile's M5 straps through it, and
TR12 has no V1 to V4 cut over a tile.

With the new abstract the top's sign-off routing check passes (6 of 6 items),
its macros check passes (15 of 15, ``lef/kf_tile`` without differences), the
floorplan checks of both levels pass, the router reads the LEF and the top's
DEF with a clean placement check, and the top's GDS streamed with it has the
sum of the release GDS.

Hand-off SDC
------------

The project's constraints refer the port budgets to the register clock pin
nearest the mean clock arrival (``at_mean_arrival``), and the hand-off SDC
writes that pin out. The writer read the constraints in a slow-corner session
before the parasitics, where the mean arrival of the tile's registers is
163.0 ps against 222.1 ps once the extraction is read. It named
``u_core.station[1].u_lane.u_own.su_2[10]``, which is 5.8 ps ahead of the
extracted mean at SS and 1.7 ps at FF. The tile's setup at SS in the shift
mode, and at FF in both modes, is set by an output port's budget, so the views
read those figures tight.

Sign-off times one corner in each session and picks the register nearest the
mean at that corner: ``u_core.station[1].covariance_update.updated_qq[4]`` at
SS (4.5 ps early at FF) and ``track_in_data[71]`` at FF (4.5 ps early at SS).
A plain SDC names one register for every corner, so the writer now loads the
three corners of the views and the parasitics before the constraints, and the
helper takes the register nearest the mean at all of them at once. For the
tile that is ``u_tables.gen_noise[38].u_noise.value[17]``, 0.13, 0.09 and
0.09 ps from the mean at SS, TT and FF. The driving cells are written without
the slow library's name and each macro derate once, so apart from the
reference pins the file is line for line what a single-corner session wrote.

``make handoff-readback`` now sets every slack beside the one of the level's
sign-off report, from a run on the same routed DEF, and fails at a difference
over 1 ps. The sign-off figures below are those of ``signoff run --only
slack`` on T3 and TR12, which equal the release runs S6 and TS3.

=================  =========================  =========================  =========================
level, mode        SS setup / hold, before    SS setup / hold, after     sign-off
=================  =========================  =========================  =========================
kf_tile, func      +29.3 / +24.4              +29.3 / +24.4              +29.3 / +24.4
kf_tile, shift     +123.3 / +24.4             +128.4 / +24.4             +128.3 / +24.4
kf_top, func       +42.0 / +38.5              +42.0 / +38.5              +42.0 / +38.5
kf_top, shift      +608.4 / +38.5             +608.5 / +38.5             +608.4 / +38.5
=================  =========================  =========================  =========================

=================  =========================  =========================  =========================
level, mode        FF setup / hold, before    FF setup / hold, after     sign-off
=================  =========================  =========================  =========================
kf_tile, func      +225.5 / +8.5              +226.7 / +9.7              +226.8 / +9.8
kf_tile, shift     +225.5 / +8.5              +226.7 / +9.7              +226.8 / +9.8
kf_top, func       +302.4 / +13.3             +303.5 / +13.3             +303.7 / +13.3
kf_top, shift      +651.9 / +13.3             +652.0 / +13.3             +651.9 / +13.3
=================  =========================  =========================  =========================

.. code-block:: text

   HANDOFF_READBACK PASS: 8 runs, worst difference 0.2 ps against 1.0 ps allowed

The readback of the views written before the change fails the same
comparison, as it should:

.. code-block:: text

   HANDOFF_READBACK FAIL: 6 slacks differ from sign-off, 8 runs, worst difference 5.0 ps against 1.0 ps allowed

Read-back of T10 and TR25
-------------------------

On the release layouts T10 and TR25 the read-back failed for the top at SS,
by 1.8 ps of setup in the functional mode and 1.6 ps of hold in both modes.
Both worst paths start at a port whose budget counts from the reference
register:

- setup, ``scan_in[6]`` to ``u_tile0/scan_in[6]``, 399.2 ps of input budget on
  the late clock latency of the reference
- hold, ``hit_nbr2_data[27]`` to ``u_feeder.hit_data_in[155]``, no budget on
  its early latency

The views named ``u_ring_node.counter[6][15]``, which is nearest the mean at
SS, TT and FF together, and sign-off at SS named
``u_feeder.u_count_table.gen_entry[10].counts[0]``. Midway between early and
late the two stand 0.1 ps apart, but their latencies spread differently:

==============================================  ============  ============
reference clock pin at SS                       early (ps)    late (ps)
==============================================  ============  ============
``u_ring_node.counter[6][15]``, views           371.5         429.4
``gen_entry[10].counts[0]``, sign-off           369.9         431.2
==============================================  ============  ============

No single register can then match sign-off at every corner, so the hand-off
now holds one SDC for each mode and corner (``kf_top_func_slow.sdc`` and so
on), and the read-back times each corner with its own file, TT included. A
single-corner session of the router still named another register at SS
(``u_feeder.u_count_table.gen_entry[1].counts[2]``), because its timer finds
the register by another search than OpenSTA's. The files are therefore written
in OpenROAD from the routed DEF, as sign-off times the level, and all twelve
name exactly the registers of sign-off's effective constraints for both
clocks of both levels.

=================  ========================  ========================  ========================
level, mode        SS setup / hold, before   SS setup / hold, after    sign-off
=================  ========================  ========================  ========================
kf_tile, func      +30.7 / +35.8             +30.6 / +35.8             +30.6 / +35.8
kf_tile, shift     +111.5 / +35.8            +111.7 / +35.8            +111.7 / +35.8
kf_top, func       +132.8 / +36.0            +131.0 / +34.4            +131.0 / +34.4
kf_top, shift      +602.5 / +36.0            +602.2 / +34.4            +602.2 / +34.4
=================  ========================  ========================  ========================

=================  ========================  ========================  ========================
level, mode        FF setup / hold, before   FF setup / hold, after    sign-off
=================  ========================  ========================  ========================
kf_tile, func      +240.8 / +12.8            +240.2 / +12.8            +240.2 / +12.8
kf_tile, shift     +240.8 / +12.8            +240.2 / +12.8            +240.2 / +12.8
kf_top, func       +306.0 / +6.1             +306.0 / +5.9             +306.0 / +5.9
kf_top, shift      +650.0 / +6.1             +649.7 / +5.9             +649.7 / +5.9
=================  ========================  ========================  ========================

At TT the views now read +196.7 / +22.7 ps for the tile and +258.8 / +17.8
ps (func) and +633.3 / +17.8 ps (shift) for the top, as sign-off does.

.. code-block:: text

   before  HANDOFF_READBACK FAIL: 3 slacks differ from sign-off, 8 runs, worst difference 1.8 ps against 1.0 ps allowed
   after   HANDOFF_READBACK PASS: 12 runs, worst difference 0.0 ps against 1.0 ps allowed

A read-back whose hand-off folder lacks a corner's SDC stops with an error
from OpenSTA.

The sign-off figures are those of the release run on T10 and TR25, and
``make handoff`` and ``make handoff-readback`` ran on a copy of that build.
The layouts, the constraints, the Liberty views and the sign-off set-up are
unchanged. The views of T3 and TR12 were not written again, and the read-back
table of the integration notes (Hand-off views) still gives their SS and FF
figures.

Unchecked
---------

- No whole sign-off run was made with the new views, so ``make
  handoff-readback`` was run against the reports of the ``--only slack`` runs
  (``HANDOFF_SIGNOFF``). Without ``build/signoff/LEVEL/report.json`` it stops
  with a missing report.
- The top was not laid out again with the new abstract. TR12 was routed
  against the old one and meets the new one as it stands.
- The sign-off DRC and LVS of the top did not run on the new abstract. They
  read the merged GDS, which is unchanged.
