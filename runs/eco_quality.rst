Minimum track quality ECO
=========================

Release 1.2 adds the minimum track quality (register 0x001, counter 0x025)
to the released top as an ECO on the routed database of layout TR26. The
tiles, their views and the top's floorplan stay as released. Seven layouts
of the ECO stage (TE1 to TE7) were made on the rebuilt TR26, each from the
same patch, at eight threads.

Netlist change
--------------

The patched RTL, synthesized with the released script, keeps the new logic
in two modules of its own:

==========================================  =====  =====  ===========================================
module                                      cells  flops  borders
==========================================  =====  =====  ===========================================
``u_merge.u_quality_filter``                46     10     merge phase, arrival window, the arrival valid
                                                          register's input, tile 7's track quality
``u_ring_node.u_quality_register``          245    41     node 0's word register, the ring output
                                                          register's inputs (32 data bits and status)
==========================================  =====  =====  ===========================================

The rest of the patched netlist is not used. Each module port is joined to
the released net that carries its signal, found by the register's or the
tile pin's name. 34 register inputs move to a module output (the arrival
valid register and the ring output register's 33 bits). The modules take
the registers' inverted outputs, the only polarity that the released
netlist holds, so the patch needs no border inverters, and the reset of
each module is taken from a leaf of the released reset tree near it.

The first synthesis of the 0x025 counter gave a carry chain of 26 gates
(setup -310 ps at TE1); written as four byte lanes carried by the all-ones
flags of the lanes below, it has 16 levels.

Runs
----

=====  =========  ========  ======  =========================================================================
run    setup ps   hold ps   nets    what it decided
=====  =========  ========  ======  =========================================================================
TE1    -310.7     +13.6     663     cells placed at the mean of all their nets were pulled across the die by
                                    the nets between the modules; byte-lane counter, and only each module's
                                    own nets place its cells
TE2    +8.9       +13.3     541     23 released nets off the stage's list were routed again by the router
TE3    +35.7      +13.0     551     dont_touch on the other nets held nothing (32 off the list), nor did
                                    giving them to the router first (24)
TE4    stopped    stopped   --      copying the other nets' wires, putting back those that changed and holding
                                    them as special wires left 25 to 33 violations after six rounds in node
                                    0's dense area
TE5    -340.5     +12.9     608     each module moved to the freest 10 um square near its start, and the
                                    patch routed in four rounds with every other wire held; the repair's
                                    small buffers on the 760 um crossings missed setup
TE6    +37.0      +12.9     547     strong repeaters every 120 um on the crossings; the repair resized 16
                                    released cells and moved one by a row
TE7    +30.4      +12.9     519     released cells dont_touch during the repair: none moved or resized
=====  =========  ========  ======  =========================================================================

Setup and hold are the stage's own figures on the router's extraction at
SS and FF, and nets counts every net whose wires differ from TR26's in the
DEF. The released TR26 reads +115.1 and +12.8 ps there.

TE2 to TE3
~~~~~~~~~~

The router moves sound wires to make way for the nets that it routes. A
comparison of the DEF's nets with TR26's found released nets off the list
with new wires, such as the scan link from tile 7's ``scan_out[6]``, which
took a detour around a new wire:

.. code-block:: text

   - _07786_ ( u_tile7 scan_out[6] ) ( hold7935 A )
     TR26:  + ROUTED M4 ( 654885 41052 ) ( 656613 * ) NEW M3 ( 656613 41052 ) ( * 42201 ) ...
     TE3:   + ROUTED M4 ( 654885 41052 ) ( 656613 * ) NEW M3 ( 660933 42201 ) ( * 42435 ) ...

Neither dont_touch on those nets nor ``-first_nets`` kept them. The stage
therefore copies every other net's wire before it routes, and puts each one
back where it changed. In node 0's area (300 to 440 cells in each 10 um
square) the listed nets then could not route around the restored wires
(TE4). Moving each module to the freest square near its start (node 0's
module about 20 um north, to a square with 17 cells) let the patch route
with every other wire held in four rounds. Three released nets whose wire a
new cell or pin stood on are let go and listed as displaced.

TE5 to TE7
~~~~~~~~~~

The eight bits of the minimum cross from node 0 at the west edge to the
merge unit at the east end, and the count crosses back, about 760 um. The
repair buffered them with chains of BUFx2, 14 stages long:

.. code-block:: text

   u_ring_node.u_quality_register.minimum[0]$_SDFFE_PP0P_/QN   526.26
   load_slew10610/Y (BUFx2_ASAP7_75t_SL)  ...  load_slew10708/Y (BUFx3_ASAP7_75t_R)   1591.32
   u_merge.u_quality_filter.frame_minimum[0]$_SDFFE_PP0P_/D   1655.19   slack -340.53

The stage now puts a BUFx12f repeater every 120 um on the line between the
ends of each crossing, moved to the nearest square with room off the tiles
and memories (54 in all). With them the crossings met setup, but the repair
sized up released cells on the ring output's answer path, and one
(``_27393_``, AND4x1 to AND4x2) moved a row. In TE7 every released cell is
dont_touch during the repair, which then works on the patch's cells and its
own buffers alone and still met setup.

TE7
---

The stage's change list (``build/kf_top-eco1/eco_changes.txt``):

==================================  =====
item                                count
==================================  =====
patch cells                         291
of them flops (scan flops)          51
repeaters on the crossings          54
repair buffers                      37
patch cells resized by the repair   26
released cells moved or resized     0
nets routed again                   519
of them released, displaced         3
fill cells taken out and not back   2,132
new fill cells                      390
==================================  =====

The 51 new flops went into 14 of the 96 compute chains, on 14 clock tree
leaves, at most four on a leaf. The compute chains are now 625 to 630 flops
long (625 and 626 before), and the ring chain keeps its 116.

Sign-off of TE7
---------------

The whole sign-off of ``kf_top-eco1`` on the working build of commit e4968ad
(64 minutes on 8 threads, with ``--record``) gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 538 s
           note: clock_tree: frozen.except allows 51 changes
   PASS  mutants      2 of 2 items passed, 2571 s
           note: survivor 8 (all): .../rtl/kf_top.v:73: return_rst_n stuck at 1
   PASS  goals        11 of 11 items passed, 0 s
   ERROR power        0 of 1 items passed, 278 s
           error run: power.workload is plusargs, or one of the bench's runs: case=workload,cases=, ...
   SIGNOFF FAIL kf_top-eco1 (not signed off): 28 passed; failed: power, ir; not applicable: antenna, rebuilt, faults, record

The configuration had named the power workload as the released bench's
run (``case=workload``), which the patched bench calls with its case
folder. With the workload given as plusargs, power and IR passed in a run
of their own (``--only power,ir``), and figures were recorded. The mutant
draw took three mutants in the new modules (the 0x025 counter's adder, the
filter's below flag, the write enable of 0x001), and the bench caught all
three; the one survivor is release 1.1's.

===============================================  ============  ============
figure                                           TR26 (TS5)    TE7
===============================================  ============  ============
setup at SS, ps                                  +120.5        +44.6
hold at FF, ps                                   +10.1         +10.6
power at the workload, mW                        157.69        157.78
clock pins (func)                                7,392         7,443
clk port registers' skew at SS, ps               24.9          24.6
clk port registers' mean arrival at SS, ps       388.4         388.8
clock slew at TT, ps                             44.82         44.82
cell area of the top, um2                        4,835.1       4,891.5
wire length, um                                  423,050       438,440
frozen: cells added / removed / moved / resized  (none)        382 / 0 / 0 / 0
frozen: nets routed again                        (none)        519
===============================================  ============  ============

The worst setup path now runs in node 0, from the word register
(``u_ring_node.word[36]``, an address bit) through the new decode and the
answer override to ``u_ring_node.ring_out_data[30]``: the override adds a
stage to the released answer path. The block's clock insertion and skew
(own check clock_tree), flat timing and the scan shift check were not run
on this build; they run in ``make signoff`` on the ECO'd top.

The clean run of commit 1e83d81 rebuilt TE7 byte for byte and signed it off
(TES1: SIGNOFF PASS, 31 checks, with the release bars), and the own checks
passed on it (record: Release runs, section Release 1.2).
