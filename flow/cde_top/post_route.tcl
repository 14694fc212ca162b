# cde_top repair on extracted parasitics after detailed routing, and an incremental route of the changed nets

source flow/scripts/setup.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

# Parasitics for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $report_dir/routed.spef
write_spef $spef

# Clocks with the tree
# The SDC's loads are timed only once the SPEF has been read after them.
# Placement estimates are set first, so that the nets that the repair changes are estimated from their
# placement; read alone, the SPEF left the resizer with wire-load models for them (EST-0027), which have no
# wire. Every other net keeps its extracted parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Connections of every signal net before the repair
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Reports before the repair
set ::env(REPORT_DIR) $report_dir/before
source flow/scripts/tree_reports.tcl
set ::env(REPORT_DIR) $report_dir

# Nets to north pins
# A net to a pin on the north edge crosses the upper row of slices on M7 for about 86 um, and only CUGR, routing
# the net as a whole, gives it that layer. A net that the repair changes gets FastRoute's guides instead. On
# the top of commit a95e806 the repair put a hold buffer or a repeater on five north inputs and sized one
# north output's driver, and the detailed router took those six nets round the upper row: 140 to 448 ps of
# slew at SS against 120. These nets and the cells on them are held through the repair, so that they keep
# CUGR's guides. Hold on a north input is then mended after the input's first cell, in the spine.
set north_nets {}
set held {}
set die_top [[$block getDieArea] yMax]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$bterm getBBox] yMax] < $die_top} {
    continue
  }
  lappend north_nets $net
  lappend held $net
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend held [$iterm getInst]
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "Nets to north pins and their cells held through the repair: [llength $held]"

# Repair
# CUGR has no incremental mode. FastRoute starts from the guides that CUGR wrote and follows the repair's
# changes, so that only the changed nets get new guides and every other net keeps its own.
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 80
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 80
foreach object $held {
  $object setDoNotTouch 0
}

# Register clock pins
# repair_design leaves clock nets alone, and sign-off holds register clock pins to 60 ps at TT. On the routed
# top of commit 567e76c two registers of merge.column[2] read 94 ps at SS at the far end of their leaf net,
# whose other five loads were under 65. Register clock pins over CLOCK_PIN_SLEW at SS (60 ps at TT is about
# 68 there) get a buffer at their centre on each net, placed and routed with the repair's cells. The clock
# nets keep their extracted parasitics here, since the repair does not change them.
set clock_loads {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(CLOCK_PIN_SLEW)} {
    dict lappend clock_loads [get_full_name [get_nets -of_objects $pin]] $pin
    puts "Clock pin [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps"
  }
}
set clock_split 0
dict for {net pins} $clock_loads {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set centre [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $pins -location $centre \
    -buffer_name clock_pin_buffer_$clock_split -net_name clock_pin_net_$clock_split
  incr clock_split
}
puts "Buffers for register clock pins over $::env(CLOCK_PIN_SLEW) ps: $clock_split"

# Legalization
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing again
# Over the kept wires of the unchanged nets, the detailed router stood at 185,000 violations after 20% of its
# first pass and 327,000 after 30%, whether every net kept its guides or only the 3,241 changed nets did: the
# changes reach nearly every routing window of the spine. So every signal net loses its wires and is routed
# again from its guides, which are CUGR's for every net that the repair left alone. (Routing every net again
# from new CUGR guides had undone the repair: its setup went from +20.0 to -92.7 ps.)
set after [net_signatures $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
puts "Nets changed by the repair: $changed"
# The unchanged nets keep CUGR's guides, which carried about 1,250 of wire overflow on every build of this
# floorplan, and the detailed router clears them (2 violations left at the end of the route stage of commit
# 567e76c, 0 after this stage on earlier builds). On that build FastRoute's incremental update stopped on the
# overflow (GRT-0232) with 2,603 changed nets, as many as the build before, which it had passed. The detailed
# route below is the judge: the stage reports the violations that it leaves, and sign-off fails on any.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion.rpt

# Obstructions beside the upper row
# They keep the global routes of the north nets out of the channels, and every net now has its guides. Left in,
# they held the first detailed route at two markers: in_data[51], whose pin stands over a channel, steps
# between M7 tracks on M6 in a gcell that the channel's obstruction covers in part.
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "Routing obstructions removed: [llength $obstructions]"

# Straight guides for the north nets
# CUGR too took four north nets of the top of commit 0911db9 round the upper row, though the M7 columns above
# their pins were free: eg_data[41] ran 125 um west along the north edge on M6, down the die's west margin and
# back east on M4 to its driver beside the pin's column, and in_data[23] went 142 um east and back, with 462 and
# 535 ps of slew at SS at their cell pins. A north net whose guides leave the span of its pins by more than two gcells
# gets the guides of a straight run: M7 down the pin's column to the row of its one cell pin, M6 across to
# that pin's column, and the via stack down to it.
proc gcell_index {grid value} {
  set index 0
  for {set i 0} {$i < [llength $grid]} {incr i} {
    if {[lindex $grid $i] <= $value} { set index $i } else { break }
  }
  return $index
}
proc straighten_north_nets {block nets} {
  set gcells [$block getGCellGrid]
  set grid_x [$gcells getGridX]
  set grid_y [$gcells getGridY]
  set die [$block getDieArea]
  lappend grid_x [$die xMax]
  lappend grid_y [$die yMax]
  set tech [ord::get_db_tech]
  set straightened {}
  foreach net $nets {
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set pin [[lindex $bterms 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set xs [list $pin_x]
    set low_y $pin_y
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      set low_y [expr {min($low_y, $y)}]
    }
    # The window: two gcells either side of the pins' span, and two below the lowest cell pin
    set margin [expr {2 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
    set x_low [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
    set x_high [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
    set y_low [expr {$low_y - $margin}]
    set outside 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $x_low || [$box xMax] > $x_high || [$box yMin] < $y_low} {
        set outside 1
      }
    }
    if {!$outside} {
      continue
    }
    if {[llength $iterms] != 1 || [llength $bterms] != 1} {
      error "north net [$net getName] leaves its column and has [llength $iterms] cell pins"
    }
    lassign [[lindex $iterms 0] getAvgXY] ok sink_x sink_y
    set pin_column [gcell_index $grid_x $pin_x]
    set sink_column [gcell_index $grid_x $sink_x]
    set sink_row [gcell_index $grid_y $sink_y]
    set pin_row [gcell_index $grid_y $pin_y]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set cell_box [odb::new_Rect [lindex $grid_x $sink_column] [lindex $grid_y $sink_row] \
      [lindex $grid_x [expr {$sink_column + 1}]] [lindex $grid_y [expr {$sink_row + 1}]]]
    foreach {layer above} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] $cell_box 0
    }
    set x0 [lindex $grid_x [expr {min($pin_column, $sink_column)}]]
    set x1 [lindex $grid_x [expr {max($pin_column, $sink_column) + 1}]]
    set y0 [lindex $grid_y $sink_row]
    set y1 [lindex $grid_y [expr {$sink_row + 1}]]
    odb::dbGuide_create $net [$tech findLayer M6] [$tech findLayer M6] [odb::new_Rect $x0 $y0 $x1 $y1] 0
    set column_x0 [lindex $grid_x $pin_column]
    set column_x1 [lindex $grid_x [expr {$pin_column + 1}]]
    odb::dbGuide_create $net [$tech findLayer M6] [$tech findLayer M7] \
      [odb::new_Rect $column_x0 $y0 $column_x1 $y1] 0
    odb::dbGuide_create $net [$tech findLayer M7] [$tech findLayer M7] \
      [odb::new_Rect $column_x0 $y0 $column_x1 [lindex $grid_y [expr {$pin_row + 1}]]] 0
    lappend straightened [$net getName]
  }
  return $straightened
}
set straightened [straighten_north_nets $block $north_nets]
puts "North nets given straight guides: [llength $straightened] ([join $straightened {, }])"

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

set drc_file [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "Detailed route violations after the repair: $violations"

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires after the repair"
}

# The database is written before the extraction, which drops the router's patches.
write_db $::env(OUT_DB)

# Timing on the new routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Setup on the new routes
# Threshold-voltage swaps keep every cell's footprint and pins, so they need no routing. Any change other
# than a swap of flavour is taken back. The swaps are written into a copy of the database read from the file
# written above: in this session the extraction has dropped the router's patches, and FastRoute's update takes
# the wires off every net of a swapped cell.
set routed_masters {}
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap -match_cell_footprint -max_passes 10000 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
set swaps {}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $routed_masters $name] || [dict get $routed_masters $name] eq $master} {
    continue
  }
  set routed [dict get $routed_masters $name]
  if {[regsub {_(L|R|SL)$} $routed {}] eq [regsub {_(L|R|SL)$} $master {}]} {
    dict set swaps $name $master
  } else {
    $inst swapMaster [[ord::get_db] findMaster $routed]
    incr restored
  }
}
puts "Flavour swaps kept: [dict size $swaps], other changes taken back: $restored"
if {[dict size $swaps]} {
  set written [odb::dbDatabase_create]
  odb::read_db $written $::env(OUT_DB)
  set written_block [[$written getChip] getBlock]
  dict for {name master} $swaps {
    [$written_block findInst $name] swapMaster [$written findMaster $master]
  }
  set unrouted 0
  foreach net [$written_block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {$unrouted} {
    error "$unrouted nets have no wires after the flavour swaps"
  }
  odb::write_db $written $::env(OUT_DB)
}
source flow/scripts/tree_reports.tcl
