Flow checks on bad inputs
=========================

The checks of a stage run in two sessions. The first reads the stage's
database and the SDC in the router's strict mode, in which an SDC command
whose object list matches nothing stops the run with an error (the timer
only warns otherwise). The second runs check_setup (unconstrained endpoints,
unclocked registers, loops, generated clocks), checks that every supply pin
is on VDD or VSS and that both grids are connected (check_power_grid, on the
grid alone before detailed placement), and that every macro is fixed, on the
manufacturing grid, inside the die and clear of every other macro. CI runs
them on the tile's stitched global placement (``make layout-ci``).

Each check was seen to fail once on a bad input. The inputs were made from
the good databases and constraints, and kept under the build folder:

.. list-table::
   :header-rows: 1

   * - bad input
     - command
     - failure
   * - the tile SDC before scan_en had an input delay
     - ``make TILE_LAYOUT=B/unconstrained TILE_SDC=B/unconstrained/kf_tile_without_scan_en_delay.sdc -o B/unconstrained/5_scan_stitch.odb B/unconstrained/5_scan_stitch.checks``
     - ``FAIL There are 6721 unconstrained endpoints.``
   * - the tile SDC with a false path from a port that does not exist
     - ``make TILE_LAYOUT=B/unmatched TILE_SDC=B/unmatched/kf_tile_unmatched.sdc -o B/unmatched/5_scan_stitch.odb B/unmatched/5_scan_stitch.checks``
     - ``[ERROR STA-0366] port 'hit_in_valid' not found.``, the run ends not checked (exit 2)
   * - the stitched tile with the VDD pin of one clock gate taken off its net
     - ``make TILE_LAYOUT=B/supply -o B/supply/5_scan_stitch.odb B/supply/5_scan_stitch.checks``
     - ``FAIL 1 supply pins not on VDD or VSS: {u_core.station\[0\].first.u_gate_start.u_icg/VDD}``
   * - the placed top with tile 1 moved 40 um east onto tile 2 and unfixed
     - ``make TOP_LAYOUT=B/macro -o B/macro/6_detail_place.odb B/macro/6_detail_place.checks``
     - ``FAIL u_tile1 is not fixed``, ``FAIL u_tile1 overlaps u_tile2``, and both grids cut off from the tile (PSM-0069)

B stands for the folder of the bad inputs. Every make call ended with an
error. The good databases pass: the tile at 5_scan_stitch and 6_detail_place,
the top at 6_detail_place (16 macros).

Not checked: the supply case shows that check_power_grid at global placement
(grid alone) does not see a pin off its net, so the pin count carries it.
The top's check_setup also prints the timer's notes on the tile models
(pins driven by one net, tied pins), which are passed on, not failed.
