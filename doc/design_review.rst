Design review
=============

The plan was reviewed twice before the RTL, the release 1.2 change once
before its patch was written, the spare-cell plan of release 1.3 once
before its flow changes were committed, and the hit quality check of release
1.4 once as a request and once as a fix plan before its stage was built, by
readers who had no part in it and worked concrete cases through it. Every fault found is listed here with its
failing case, its severity, the fix or the reason for none, and the test or run
that covers it. Test names are the testbench runs (``+case=NAME``) and the cases
under tests/cases.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Only the first three hits in the window were kept per station. Own hits 2, 5, 6 and neighbour hit 1 in the window with neighbour 1 best: the neighbour hit streams last and is dropped, so a worse hit is fitted.
     - high
     - Each station's 16 hits stream two a cycle when its prediction is ready, and a chi-square unit of six pipelines beside the bank scores every hit in the window.
     - case ``window16`` (tile and block): all 16 hits of a station in the window, the best one last (a neighbour hit), at every station
   * - 2
     - The bridge FIFOs were reset from one side. ``ring_rst_n`` alone reset the write pointer while the read side kept 5, so three old requests ran again, and a 10 ns ``rst_n`` was never seen by the ring side.
     - high
     - The ring reset is synchronized into the compute clock and empties both sides of the bridge. The bridge's compute side runs through a compute reset and answers every request, outstanding ones included, with an error in request order. Both resets last at least 80 ns.
     - block bench reset runs: each reset alone in mid-transfer, at 80 ns, swept over the cycles of a ring transfer, then a ring read in the first cycle after release
   * - 3
     - Duplicate removal depended on arrival order. T0 and T6 share a hit and T6 and T7 another: one slot order sends T0 only, the other T0 and T7. Equal quality and curvature had no winner.
     - medium
     - Total order by quality, curvature and tile number. A track is removed if it shares a hit with any better track, removed or not, over all 28 pairs. The model uses the same rule.
     - case ``shared_hits``: the chain in both slot orders, decided by quality, curvature and tile number, and two identical seeds
   * - 4
     - The state path, not the covariance path, set the recursion, and two latency rows were off by seven cycles.
     - medium
     - Folded gains give one round of bank products per station on the state path, and the schedule generator gives state products first choice. The recursion is computed by the generator (see case 1 of the second review).
     - ``FIGURE tile_latency_cycles``, ``FIGURE latency_cycles``, ``FIGURE latency_spread_cycles``; placed timing of the tile at SS
   * - 5
     - A seed slot's valid bit had no storage, since a 64x28 word holds 28 bits. With five seeds, lane 1 slots 1 to 3 launched stale seeds, or X after reset.
     - medium
     - A valid register per slot beside each queue, cleared by reset.
     - case ``seed_patterns`` (0 to 8 seeds in varied slot patterns after reset); the four-state reset run shows no X on ``trk_valid``
   * - 6
     - The tiles need markers exactly 25 cycles apart. A ``bx_start`` after 24 cycles made every tile take its seed a cycle early.
     - medium
     - A crossing counter in the top, started by the first ``bx_start``. A disagreeing ``bx_start`` is counted and ignored.
     - case ``bx_start``: a missing, an early and a late ``bx_start`` in traffic, tracks unchanged, mismatch counter read back
   * - 7
     - Ring writes reached seeds in flight, and a change of A switched crossings in the middle of a hit read window.
     - medium
     - Table snapshot at every frame marker (second review, case 4), and A latched once per seed frame (second review, case 6).
     - case ``tile_writes`` (exact cycle rule at the pins); case ``table_writes`` (writes and a change of A under traffic, every track checked)
   * - 8
     - A ring request could not be stopped once taken, and no field carried the error status.
     - medium
     - Done and status bits. A node takes only a word with node field 0 and done clear.
     - every block run ends by writing one tile's table entry and reading it from all eight tiles; case ``table_writes`` writes and reads back all 76 entries of every tile; counters of every node are read in the quiet tail
   * - 9
     - Scan chains could pass 1,000 flops (8 x 149 plus the top's part).
     - medium
     - The chain count is set from the flop count for at most 900 flops a chain, 96 compute chains planned.
     - floorplan and scan check script (chain lengths), scan shift simulation through every chain
   * - 10
     - The top's IR share failed with point feeds at 50 um bumps, and six packed 256x32 buffers reached about 3.6 W/mm2.
     - medium
     - 0.5% tile and 2.5% top, each bump feeds its pad's strap segment, and the buffers are spread along the band.
     - ``signoff run`` ir at both levels with the bump sources
   * - 11
     - The holding FIFO was sized for a burst of eight, but a 16-cycle read window across ``bx_start`` could see 13 arrivals.
     - low
     - Own and neighbour buffers of a station are read together in one eight-cycle window.
     - case ``hit_burst``: eight hits in consecutive cycles during the read window, across a ``bx_start``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With the plan's figures the covariance path makes the recursion about 80 cycles: the next station's weights come 21 cycles after "hit found", which itself waits for the last hit, and rho needed three serial bank rounds.
     - high
     - "Hit found" is taken from the window flags, which need neither rho nor c, and the chi-square pipeline takes rho two cycles after the hit. The generated cycle-by-cycle schedule gives 17 cycles a station on both loops and R = 57 (limit 77).
     - schedule generator output (R in the schedule header); ``FIGURE tile_latency_cycles`` 59 and ``FIGURE latency_cycles`` 93
   * - 2
     - The 540 ps track output delay, counted from the clock pin, leaves 428 ps for insertion, clock-to-output and buffer, less than the planned insertion.
     - none as stated
     - Port budgets count from the mean clock arrival at the registers (the chip's distribution delivers the clock to the block's registers), so the track output has about 400 ps to spare. The tree budget still plans 250 ps inside a tile.
     - ``signoff run`` sdc and slack on the block (the track port's output budget), clock figures of the project's clock script
   * - 3
     - With A = 30, or 29, the hits of crossing n + 32 overwrite those of crossing n before station 3 reads them, and a valid-looking track comes out.
     - high
     - A is limited to 1 to 28, a write outside is refused with status 1.
     - case ``seed_delay_28`` (A = 28 with full hit traffic); the block cases' ring requests include writes of 0 and 29, refused with status 1
   * - 4
     - Table writes were lost when a tile received no seeds, including the initial load, because the four-entry queue drained only with seeds.
     - high
     - No queue: writes are applied at once, and every marker (valid seed or not) takes a snapshot of the tables for its seed slot.
     - case ``tile_writes`` (writes before the first marker, to a tile without seeds, and at the exact marker boundary)
   * - 5
     - The hit score ignored the position-time correlation. With w_p = w_t = 1 and c = 0.5, hit A (r_p 4, r_t 2) has chi-square 16 and hit B (r_p 4, r_t 0) 20, but r_t^2 scoring picks B.
     - none in this design
     - The specification scores u = r_t - c r_p. With the specified propagation and measurements the covariance stays block-diagonal, so c is zero at every station and u = r_t exactly: r_p^2 + rho r_t^2 is then the exact chi-square. The schedule generator derives c = 0 from the dataflow and issues no product for it. A time measurement that also depended on curvature was tried in the model and gave c non-zero everywhere, but needs the full coupled datapath and was not taken.
     - the model reports c non-zero at 0 of 18,375 stations over all cases; case ``time_weight`` checks that the rho-weighted time term decides between two hits
   * - 6
     - A change of A during traffic built one track from two crossings, since A was applied at the start of a hit read window.
     - medium
     - A is latched once per seed frame, in its cycle 0, and the crossing number is used for all three stations.
     - case ``table_writes`` (a change of A under traffic)

Release 1.2 change review
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - Node 0 decoded 0x001 and 0x025 by address alone, but the tiles map both (win_t and process noise pp of station 1). A write of 64 to tile 2's 0x001 (node field 3) would be answered by node 0, load the minimum and never reach tile 2.
     - high
     - Every new answer and the minimum's write enable are qualified by node 0's own word (valid, not done, node field 0), and the interface note says so.
     - case ``quality_registers`` (tile reads and writes at 0x001 and 0x025 reach the tiles); the released ring runs on the patched RTL
   * - 18
     - Every new cell needs fill cells taken out, and the frozen placement counts a removed start cell.
     - high
     - The stage starts from the released final database, takes out only the fill within reach of the new cells, and puts back under its own name every fill cell that no new cell covers. The frozen check compares the fill-free placement: no start cell moved or removed.
     - the ECO configuration's frozen check
   * - 19
     - Routing the touched nets incrementally lets the router move neighbours' wires to make way, so nets off the stage's list change.
     - high
     - The stage copies every other net's wire before routing, puts back each one that the router changed, holds those as special wires in the next rounds and routes the listed nets again until no violation is left. A released net whose wire a new cell or pin stands on is let go and listed as displaced.
     - the ECO configuration's frozen figures and nets goal against the stage's change list
   * - 20
     - The nearest released flop of a new flop can sit on a gated leaf (the feeder's hit count tables, beside node 0), which would clock the new flop once per 32 crossings.
     - medium
     - New flops take only ungated rising-edge leaves of ``clk``, found by walking each leaf up to the port.
     - the stage's stitch list; the equivalence proof of the ECO'd top; case ``quality_registers``
   * - 21
     - Node 0's 41 new flops would load one or two leaves far past their 24 sinks and the 45 ps slew.
     - medium
     - A leaf takes at most four new sinks, and no clock cell is resized.
     - the ECO configuration's clock slew and frozen clock tree; clock figures on the ECO'd top
   * - 22
     - An empty tile slot carries quality 0, so a minimum of 1 would count empty slots.
     - medium
     - The drop and the count are qualified by the track's valid bit, and the interface note says that an empty slot is never counted.
     - cases ``quality_cut`` and ``quality_workload`` (crossings with 0 to 8 seeds, 0x025 against the model)
   * - 23
     - The window of ring_clk edges holds only with ideal clocks. The toggle's path and the two trees can move the synchronizer's sampling edge by a cycle.
     - medium
     - The interface note gives the ideal window and the layout's wider one (after t(c + 74), at or before t(c + 77)).
     - case ``quality_window`` (RTL, ideal window, either landing accepted inside it); the layout's window is not simulated
   * - 24
     - "Accesses to 0x001 and 0x025 complete with status 0" was too broad: a write to 0x025 and a write above 255 to 0x001 still fail.
     - low
     - The interface note names reads of both and writes of 0 to 255 to 0x001.
     - case ``quality_registers`` (writes of 256 and 0xFFFFFFFF to 0x001 and a write to 0x025 refused with status 1)
   * - 25
     - Joining the filter's valid input to tile 7's pin would lose the merge reset.
     - low
     - The filter takes the arrival valid register's input, reset included.
     - the equivalence proof of the ECO'd top; reset runs of ``quality_cut``
   * - 26
     - The seed frame's cycle 0 was defined by ``bx_start``, which a frame can lack.
     - low
     - The window counts from the seed frame's cycle 0.
     - case ``quality_window``
   * - 27
     - Goals of "the patch's cells plus the listed repair buffers" bound nothing without a number.
     - low
     - The ECO configuration's goals give numbers, from the stage's change list of the run that they were set on.
     - the ECO configuration's goals check

Spare-cell review
-----------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - A spare flop whose inputs are all tied cannot be stitched or pass the scan check, and a clock on a tie stops the stitch stage.
     - high
     - Pin classes: a spare flop has D on the tie, its clock on an ungated leaf of ``clk``, SE on ``scan_en`` and SI and QN in a compute chain, never at a chain end.
     - floorplan and scan check (``spare_flops``) on the placed and the final layouts; scan shift simulation through every chain
   * - 29
     - The idle-driver sweep of the scan and clock tree stages deletes spare inverters, buffers and their ties, whatever their dont_touch.
     - high
     - The sweep and every deleting, sizing or buffering step skip cells named ``spare_*``; repairs see them dont_touch.
     - spare count per master on the final layouts (``spare_count``, ``spare_islands``)
   * - 30
     - A used spare flop fed from another clock leaf needs a hold cell that a metal-only fix cannot add.
     - high
     - Two ``HB4xp67`` and one ``HB1xp67`` stand in each island for its flop.
     - scratch timing of a used spare flop at FF (specification, Spare cells)
   * - 31
     - Top: the merge unit (centre 673.5, 24.5 um) had two islands within 40 um, the third 48 um away; 53% of the top's rows had fewer than four islands within 40 um, because the side columns got one island column.
     - high
     - The columns beside the tile row get a 20 um grid of their own; the plan states the top's reach as measured (the distance to the second and fourth island) instead of a 40 um circle.
     - spare reach figures of the final layouts (specification, Spare cells)
   * - 32
     - No metal-only fix path: the flow's ECO steps repair, legalize and fill again, which a ``[frozen]`` table keeping ``base_layers`` fails.
     - high
     - The specification states the fix procedure: spares are rewired only, with no repair, legalization or fill, timing is checked and not repaired, and the configuration freezes base layers, placement, clock tree, pins and outline with no added cell.
     - the next release's fix configuration; not run in this release
   * - 33
     - Tile edges: the outer grid columns move inward off the edge strips, so points in the strips are up to 16.1 um from a spare, over the 14 um first planned, and 10.6% of the core has fewer than four islands within 20 um.
     - medium
     - The plan's distance is 17 um, and the tile's reach is stated as measured.
     - floorplan and scan check (``spare_distance``)
   * - 34
     - Critical loops: a fix through an island's RVT NOR2 and INV on a chi-square endpoint (``weighted_high[26]``) went from +26.8 to -5.9 ps, and on a multiplier endpoint from +27.6 to -5.0 ps; cells on near-critical tile paths are 42% LVT.
     - medium
     - The tile's islands also hold an LVT NAND2, NOR2, INV and AOI21.
     - spare count per master; a fix on those paths is timed when it is made
   * - 35
     - Top reset: the merge unit and ring node 0 use their own registered resets (``merge_rst_n``, ``node_rst_n``), one cycle after the synchronizer, so a spare flop reset from the synchronizer would leave reset a cycle early.
     - medium
     - A fix takes the reset that the unit's own registers use.
     - the fix's equivalence proof and reset cases
   * - 36
     - Release 1.1 no longer rebuilds from main once the flow places spares, and the 1.2 ECO would start from a layout that was never released.
     - medium
     - Release 1.3 is a new base. The 1.2 ECO leaves main and each earlier release is rebuilt from its own commit.
     - release notes (commit and command per release)
   * - 37
     - The plan pointed to hold results that it did not give. From the tile's chain inputs into the nearest spare flop, three delay cells left +3.5 ps at FF, under the flow's 10 ps margin.
     - low
     - The hold table is in the plan; a flop fed from a chain input takes a fourth delay cell from the next island.
     - scratch timing of a used spare flop at FF
   * - 38
     - Figures: four islands give 36 gates, not 40, and 28 once four flop resets use their NAND2 and INV; the tile ended at 57.49%, not 57.4%.
     - low
     - Figures corrected from the final layouts.
     - none beyond the records

Hit quality check review
------------------------

The first four items come from the review of the change request, the rest
from the review of the fix's plan (interface text, RTL patch, change list and
the stage's steps). That review ran the gates of the change list against the
patched RTL on 8,192 random vectors a seed (biased towards quality 0, address
0x002 and reset) and found no flop whose next state differed, and timed the
fix in OpenSTA on the released parasitics with estimated wires for the
changed nets.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 39
     - A read of 0x002 in release 1.3 answers status 1 with the request's data bits returned, so an answer of status 0 alone was wrong, and zeroing bits 31:1 would take a term on 31 data bits of the answer.
     - medium
     - Bits 31:1 return as the request sent them, and bit 0 carries the enable.
     - case ``check_registers``: reads of 0x002 with nonzero data bits
   * - 40
     - The reset tests left out a 0x002 transfer between the clocks under each reset at its minimum length, alone and together, from a random start state.
     - medium
     - A write and a read of 0x002 under ``rst_n``, ``ring_rst_n`` and both, at 39 points over the request's and the answer's transfer.
     - ``+then_test=reset_enable`` (run ``hit_burst``)
   * - 41
     - A change list of four fields fails the floorplan and scan check, which reads instance, pin and net, so a correct layout would fail.
     - high
     - Three fields, with the net before and the reason in a comment.
     - the floorplan and scan check on the fixed top, and its run on a list that does not match
   * - 42
     - The take logic reads the input registers at the notch, so the enable's long net ends there and all six terms need islands in one thinly served corner.
     - medium
     - The endpoints are named, and the island distances and the paths from the input registers are recorded.
     - the fix's timing at SS and FF (record: Hit quality check)
   * - 43
     - The enable's setup rests on estimated wires: -24 to +90 ps at SS on the released parasitics, with the new wires scaled from raw to median extraction. The first routed trial TQ1 missed by 8.5 ps, because the spare SDFHx1 also drove the answer's gate 44 um away.
     - medium
     - The register drives only gates of its own island; TQ2 met with +60.3 ps in the stage's timing.
     - the stage's timing, and sign-off's slack on the fixed top
   * - 44
     - 112 nets change their connections, 49 new and 63 released ones (14 tie nets and four nets that only lose a pin among them), but only 94 stand as the net after. A goal that counted those would fail.
     - medium
     - The goal counts every net before and after (112), written from the change list.
     - ``nets_rerouted`` goal of the fixed top's configuration
   * - 45
     - The routes use M2 to M7 and pin access adds M1 and V1 shapes, while the specification said that no metal layer was frozen.
     - medium
     - The specification gives the masks that the fix changed, and the configuration freezes V7, M8, V8 and M9.
     - ``frozen`` on the fixed top
   * - 46
     - The specification asked for a NAND2 and an INV on the unit's reset; the list uses one NOR2 on a buffered active-high copy of ``node_rst_n``.
     - low
     - Equivalent; the specification allows it.
     - equivalence of the fixed top with the patched RTL
   * - 47
     - A quality-0 hit as the ninth valid word and a good hit as the tenth, with one of the first eight failing: the ninth is counted as received and dropped and the tenth is taken with index 7. Confirmed on the take gates of streams 0 (inverted valid) and 1.
     - none
     - none needed
     - case ``check_ninth``
   * - 48
     - A write of 0x002 around its applying cycle: the bridge's toggle and node 0's pipeline give the answer in the fifth or sixth ``clk`` cycle after the ring edge, so the interface's window holds.
     - none
     - none needed
     - case ``check_window`` with the window of ideal clocks
   * - 49
     - ``rst_n`` alone: the feeder leaves reset a cycle before node 0, so a write answered in that cycle is applied for one cycle and then cleared; no hit can see it. ``ring_rst_n`` alone keeps the enable.
     - none
     - none needed
     - reset runs with the check on
   * - 50
     - Hold of the used spare flop at FF with the shortest wires: +51.8 ps on its own hold loop, +79 ps from ``word[47]``, +105 ps from the reset.
     - none
     - no delay cell
     - sign-off's hold at FF on the fixed top

