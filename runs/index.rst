Runs
====

One row for each run that decided something, in order. Timing is at the slow corner with 5% derate and
10% on the SRAMs, with ideal clocks until a clock tree is built. Hold is the worst hold slack at that
stage. Overflow and DRC count stay empty until global and detailed routing run. Area is standard cells
and taps, without the SRAMs or slices.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``cde_slice_gplace_scan_en.rst``
     - slice
     - global placement
     - -1235.5
     - -1,662,924
     -
     -
     -
     -
   * - ``cde_slice_legalizer_band.rst``
     - slice
     - detailed placement (failed, DPL-0033)
     -
     -
     -
     -
     -
     -
   * - ``cde_slice_first_placement.rst``, reset at the port
     - slice
     - detailed placement
     - -118.4
     - -128,694
     -
     -
     -
     - 4,999
   * - ``cde_slice_first_placement.rst``, reset registered
     - slice
     - detailed placement
     - -49.8
     - -145
     -
     -
     -
     -
   * - compare stage (commit 34fabd2)
     - slice
     - detailed placement
     - +31.8
     - 0
     - -7.8
     -
     -
     - 4,996
   * - tracker move fix (commit be8d5a6)
     - slice
     - detailed placement
     - +20.8
     - 0
     - -6.8
     -
     -
     -
   * - ``slice_count.rst``
     - both
     - synthesis
     -
     -
     -
     -
     -
     -
   * - ``cde_top_first_placement.rst``, eight slices
     - top
     - detailed placement
     - -81.7
     -
     - +17.3
     -
     -
     -
   * - ``cde_top_first_placement.rst``, six slices
     - top
     - detailed placement
     - -2.2
     - -2.2
     - +14.3
     -
     -
     - 3,365
   * - ``cde_slice_clock_tree.rst``, SRAM pins on tree nets
     - slice
     - clock tree
     - +0.1
     - 0
     - -169.8
     -
     -
     - 5,619
   * - ``cde_slice_clock_tree.rst``, final settings
     - slice
     - clock tree
     - +3.6
     - 0
     - -6.9
     -
     -
     - 5,432
   * - ``cde_slice_clock_tree.rst``, final settings
     - slice
     - global route
     - -3.9
     - -7.7
     - -2.8
     - 0
     -
     - 5,494
   * - ``cde_slice_route.rst``
     - slice
     - detailed route and fill, extracted
     - +5.0
     - 0
     - -11.9
     - 0
     - 0
     - 5,494
   * - ``cde_top_first_placement.rst``, origins on the track grid, routed slice views (commit e5b4054)
     - top
     - detailed placement
     - -24.3
     - -39.4
     - +14.3
     -
     -
     - 3,267
   * - ``cde_slice_input_window.rst``, release build (commit d6796e5)
     - slice
     - detailed route, fill and GDS, sign-off run
     - +8.6
     - 0
     - -4.8
     - 0
     - 0
     - 5,501
   * - ``cde_top_clock_tree.rst``, slices on the tree
     - top
     - clock tree
     - -462.5
     - -62,134
     - +8.8
     -
     -
     -
   * - ``cde_top_clock_tree.rst``, trunk and clear channels
     - top
     - clock tree
     - -36.7
     -
     - +2.7
     -
     -
     -
   * - ``cde_top_global_route.rst``, FastRoute
     - top
     - global route (failed, GRT-0116)
     -
     -
     -
     - 22,814
     -
     -
   * - ``cde_top_global_route.rst``, CUGR, release build (commit d6796e5)
     - top
     - global route
     - -139.4
     - -984.4
     - -31.3
     - 1,690
     -
     -
   * - ``cde_top_global_route.rst``, release build (commit d6796e5)
     - top
     - detailed route, fill and GDS, sign-off run
     - -76.4
     - -352.8
     - -23.6
     -
     - 0
     - 3,693
   * - ``signoff_release.rst``, ``make signoff`` (commit d6796e5)
     - both
     - sign-off and the project's checks
     - -76.4
     -
     - -23.6
     -
     - 0
     -
   * - ``post_route_repair.rst``, slice of commit d6796e5
     - slice
     - repair after detailed routing, routed again
     - -9.2
     - -15.4
     - +4.4
     -
     - 0
     -
   * - ``post_route_repair.rst``, top of commit d6796e5
     - top
     - repair after detailed routing (killed for memory in detailed routing)
     - +20.9
     -
     - +10.1
     -
     - 5
     -
   * - ``cde_top_clock_tree.rst``, build of commit 910d253 on the slice of d6796e5
     - top
     - global route
     -
     - -740.6
     - -24.1
     - 1,557
     -
     -
   * - ``cde_top_power_grid.rst``
     - top
     - grid rebuilt in the routed top of commit d6796e5, sign-off's ``ir``
     -
     -
     -
     -
     -
     -
   * - ``slice_tracker_move.rst``, as built
     - slice
     - detailed placement
     - +10.6
     - 0
     - -7.6
     -
     -
     -
   * - ``post_route_repair.rst``, slice build of commit e89dbb4, sign-off
     - slice
     - GDS, SIGNOFF PASS
     - +15.6
     - 0
     - +5.4
     -
     - 0
     - 13,831
   * - ``post_route_repair.rst``, top build of commit ae1a875 on the slice of d6796e5, sign-off
     - top
     - GDS
     - -92.7
     -
     - -18.9
     -
     -
     -
   * - ``cde_slice_eco.rst``, ECO of the slice build of commit e89dbb4, sign-off
     - slice
     - GDS
     - -7.8
     - -15.0
     - passes
     -
     - 0
     - 13,831
   * - ``cde_top_global_route.rst``, top build of commit 273ce88 (channels closed, density 0.40), global route
     - top
     - global route
     - -52.8
     - -246.6
     - -2.7
     - 1,250 (CUGR wire)
     -
     -
   * - ``post_route_repair.rst``, top build of commit 0f25cc3 on the slice of e89dbb4, sign-off
     - top
     - GDS
     - +16.5
     - 0
     - +2.7
     -
     - 0 router violations
     -
   * - ``cde_slice_eco.rst``, ECO of the slice of e89dbb4 with one clock net held, sign-off
     - slice
     - GDS
     - +0.7
     - 0
     - +2.6
     -
     - 0 router violations, 1 open net
     - 13,831
   * - ``cde_slice_eco.rst``, ECO of the slice of e89dbb4 by eco.tcl of commit 566670c (double spacing on six clock nets), sign-off
     - slice
     - GDS
     - +2.0
     - 0
     - +3.8
     -
     - 0 router violations
     - 13,831
   * - ``post_route_repair.rst``, top build of flow f0be2bd (margin at the slice pins, wider obstructions) on the slice of e89dbb4, sign-off
     - top
     - GDS
     - +20.1
     - 0
     - +2.0
     -
     - 0 router violations
     -
   * - ``cde_top_eco.rst``, ECO of the top build f0be2bd by eco.tcl of commit 777da65, sign-off
     - top
     - GDS
     - +19.3
     - 0
     - +1.2
     -
     - 0 router violations
     -
   * - ``post_route_repair.rst``, top repair stage with BUFx12f north output buffers (ce7c0bc, 98cd991), stopped in FastRoute's incremental route
     - top
     - repair (stopped)
     -
     -
     -
     -
     -
     -
   * - ``post_route_repair.rst``, top build of c2a2523 (slew swaps after the repair stage) on the slice of e89dbb4, sign-off (SIGNOFF PASS)
     - top
     - GDS
     - +20.1
     - 0
     - +2.0
     -
     - 0 router violations
     -
   * - ``cde_slice_eco.rst``, slice ECO by eco.tcl of commit c928261, sign-off (SIGNOFF PASS)
     - slice
     - GDS
     - +2.0
     - 0
     - +3.8
     -
     - 0 router violations
     - 13,831
   * - ``cde_top_eco.rst``, ECO of the top build c2a2523 with the preparation stage of f6ec661, sign-off (SIGNOFF OPEN, electrical)
     - top
     - GDS
     - +17.1
     - 0
     - +0.5
     -
     - 0 router violations
     -
   * - ``cde_top_eco.rst``, ECO of the top build c2a2523 by eco.tcl and register_swap.tcl of ccab126, north nets held, sign-off (SIGNOFF PASS)
     - top
     - GDS
     - +21.8
     - 0
     - +0.9
     -
     - 0 router violations
     -
   * - ``release_1_0.rst``, ``make signoff`` from an empty folder (first start on a5b9efc and 5366744, folder lost; second start on 044038f, resumed on e7c029e: release 1.0; steps again on 36e7f52, folder lost; third start on 36e7f52)
     - slice and top
     - second start: SIGNOFF PASS with the release bars on the slice, the top, the slice ECO and the top ECO, 16 of 16 steps passed; figures of the slice here, of the top +20.1 setup and +2.0 hold
     - +15.6
     - 0
     - +5.4
     -
     - 0 router violations
     -
   * - ``status_read_order.rst``, the slice of the mended RTL (0da2fd9, swap stage of e893f39), sign-off (SIGNOFF FAIL on clock-pin slew at TT)
     - slice
     - GDS
     - +4.6
     - 0
     - +5.6
     -
     - 0 router violations
     - 5,625.9
   * - ``release_1_1.rst``, ``make signoff`` begun on 1129753 and resumed on 26bd8f1, on the kept layouts of the mended RTL (slice 567e76c, top 4743ddf, slice ECO, top ECO 55f55d1): release 1.1
     - slice and top
     - SIGNOFF PASS with the release bars on the slice, the top, the slice ECO and the top ECO, 16 of 16 steps passed; figures of the slice here, of the top +26.5 setup and +6.6 hold, of the top ECO +27.8 and +4.3
     - +4.9
     - 0
     - +4.0
     -
     - 0 router violations
     - 5,626.2
