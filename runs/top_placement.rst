Top placement: track outputs, cells over the tiles and scan_en
==============================================================

The first placed top missed setup by 245 ps on the track port. The worst
path ran from a merge output register through a single INVx1 to the pin:

.. code-block:: text

    cap    slew   delay    time
   24.97  392.87  232.11  232.11 ^ u_merge.track_data[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   31.93  419.24  349.92  582.03 v _27029_/Y (INVx1_ASAP7_75t_R)
          487.42   91.42  673.46 v trk_data[20] (out)
                           428.00   data required time
                          -245.46   slack (VIOLATED)

Legalization also moved cells by up to 148 um, from places over the tiles
to the nearest free rows.

Diagnosis
---------

- The placement stage ran repair_design alone. Nothing buffered the ports or
  repaired setup, so the register's QN drove 25 fF (the output inverter and
  its scan link) and the INVx1 drove 32 fF to the pin. The path is not deep,
  and the register stands a few tens of um from its pin, so no RTL change is
  needed.
- With the repairs added (P3) the top fell to -1,012 ps. Buffers from the
  repairs and cells that the global placer had left over the tiles were
  legalized up to 435 um away.
- Both placers keep every cell that is not a member of a region out of it,
  although the regions are declared inclusive. The feeder region filled the
  whole column west of tile 0 and the merge region the column east of tile 7.
  The ring bridge, the returns from tile 0 and tile 7, and the merge unit's
  own logic cells (which synthesis names apart from the unit, so they were no
  members) were pushed onto the tiles and then legalized up to 170 um away.
  In P13 such a cell drove a merge register's D pin across 31 fF and missed
  by 540 ps.
- Once the placement held, scan_en to the tiles' pins was worst (-326 ps,
  then -264 ps). Each tile model asked for scan_en 481 ps before the clock,
  since its own tree was never pressed, and the top's tree from the west pin
  to tile 7 took 430 ps after a 400 ps input delay.

Fix
---

- Placement stage at both levels: buffer_ports, repair_design, legalization,
  repair_timing -setup with a 5 ps margin, legalization and
  improve_placement. Cells that stand inside a region's box (or within 3 um
  of it at the top) join its group before each legalization.
- Top floorplan: a hard placement blockage over each tile and its halo. The
  feeder region spans only the height of tile 0's hit and seed pins, with
  10 um beyond them. The merge unit has no region: its pins hold it east of
  tile 7 (the floorplan check confirms the 108 track registers there).
- scan_en budgets: 600 ps at the tile pin, leaving 368 ps to the tile's tree,
  and 5% of the period from the tester at the top. With 550 ps at the tile
  and 10% at the top (P11) the top's tree took 690 ps to tile 5 and missed by
  150 ps.

Result
------

================================  ==========  ============
kf_top at detailed placement      P0          P15
================================  ==========  ============
worst setup slack                 -245.5 ps   +134.6 ps
TNS                               -2946 ps    0
worst trk_data path               -245.5 ps   +213.0 ps
largest legalization move         148 um      42 um
cells over macros, global place   about 250   55
cells moved over 20 um            not read    7
SLVT share                        1.8%        2.6%
================================  ==========  ============

The worst top path is scan_en to tile 1's pin. The tile meets setup by
31.6 ps after the same steps, with 9.4% SLVT.

Open
----

- Global placement still leaves about 55 cells over the macros (the hit
  buffers included) at an overflow of 0.03. Lower targets and higher densities
  left as many or more.
- The 7 cells moved over 20 um are feeder cells beside its region, which is
  still exclusive to them.
- The top's scan_en tree is built by repair alone and varied from 430 to
  690 ps between runs. A planned trunk along the tile row would make the
  budget safe.
