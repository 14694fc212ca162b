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

# Repair
# CUGR has no incremental mode. FastRoute starts from the guides that CUGR wrote and follows the repair's
# changes, so that only the changed nets get new guides and every other net keeps its own.
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental

# North outputs
# An output on the north edge runs about 87 um on M7 from its port buffer in the spine, across the upper row of
# slices. Driven by the BUFx4 that the port buffering gives, eg_data[7] read 127.2 ps at SS at sign-off on the
# build of f0be2bd, and the ECO's new routes put eg_data[6] at 114.9 ps against its 90 ps: coupling on the M7 run
# changes from one route to the next by about 7 fF. On that build's routes a BUFx12f held every north output
# under 89 ps at SS, so each of their port buffers takes it before the repair, which then sees its load.
set die_top [[$block getDieArea] yMax]
set north_buffer BUFx12f_ASAP7_75t_L
set north_resized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [[$bterm getBBox] yMax] < $die_top} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] && $master ne $north_buffer} {
    replace_cell [$inst getName] $north_buffer
    incr north_resized
  }
}
puts "North output buffers resized to $north_buffer: $north_resized"
# The resizes leave the estimator with nets to update, which the repair refuses (EST-0104), so the estimate and
# the extracted parasitics are set again as above.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 80
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 80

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
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# Obstructions beside the upper row
# They keep the global routes of the north nets out of the channels, and every net now has its guides. Left in,
# they held the first detailed route at two markers: in_data[51], whose pin stands over a channel, steps
# between M7 tracks on M6 in a gcell that the channel's obstruction covers in part.
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "Routing obstructions removed: [llength $obstructions]"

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
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Slew misses on the new routes
# Routed again, a few nets come out just over the SDC's limit: on the build of f0be2bd a BUFx3 net of 72 um on
# M4 read 127.2 ps at SS. Their drivers take the SLVT flavour of the same size, whose layout differs only in its
# implant, so that no wire moves. Registers and clock gates keep their cells.
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach corner $corners {
    report_check_types -max_slew -violators -scenes $corner -no_line_splits > $report_dir/swap_slew_$corner.rpt
    set file [open $report_dir/swap_slew_$corner.rpt]
    foreach line [split [read $file] "\n"] {
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -of_objects $pin]
      } else {
        set net [get_nets [[[$block findBTerm $name] getNet] getName]]
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    close $file
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC|SDF|DHL|DLL|ICG)} $master] || ![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> stem]} {
      continue
    }
    replace_cell $name ${stem}_SL
    dict set swaps $name ${stem}_SL
    incr swapped
    incr slew_swaps
  }
  if {!$swapped} {
    break
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
puts "Drivers swapped to SLVT for slew after routing: $slew_swaps"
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
