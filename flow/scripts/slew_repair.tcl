# Slew repair on the repaired and routed database, routed again from the guides

source flow/scripts/setup.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

# Parasitics for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $report_dir/routed.spef
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Connections of every signal net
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

# Repair
# Routing every net again after the repair stage left a few long nets over the limit, whose far pins see the
# wire's resistance more than the driver. Buffering splits them.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20

# Loads still over the limit
# repair_design judges a net by its own estimate of the route, which missed a BUFx24 net whose 28 far loads read
# up to 144 ps on the extracted wire. Such loads are read from the SPEF with the margin in the limit, split in
# two by position where the whole net is over, and each group gets a buffer at its centre.
set limit [expr {120.0 * (100 - $::env(SLEW_MARGIN)) / 100.0}]
set_max_transition $limit [current_design]
set report $report_dir/slew_loads.rpt
report_check_types -max_slew -violators > $report
read_sdc $::env(SDC)
foreach corner $corners {
  read_spef -corner $corner $spef
}
set loads {}
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend loads $net $pin
  }
}
close $file

# Register clock pins
# The limits above leave a register's clock pin at up to 96 ps, and sign-off holds it to 60 ps at TT. Five
# update registers 22 um from their leaf buffer read 78 ps at TT, 89 at SS, on the wire alone: a larger buffer
# there still gave 65 at TT. Register clock pins over CLOCK_PIN_SLEW at SS (60 ps at TT is about 68 there) join
# the loads above, and a buffer at their centre drives them.
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(CLOCK_PIN_SLEW)} {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $loads $net] || $pin ni [dict get $loads $net]} {
      dict lappend loads $net $pin
      puts "Clock pin [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps"
    }
  }
}
proc load_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
}
set split 0
dict for {net pins} $loads {
  set all [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  set groups [list $pins]
  if {[llength $pins] == [llength $all] && [llength $pins] > 1} {
    set sorted [lsort -command {apply {{a b} {
      expr {[lindex [[sta::sta_to_db_inst [get_cells -of_objects $a]] getLocation] 0]
        - [lindex [[sta::sta_to_db_inst [get_cells -of_objects $b]] getLocation] 0]}
    }}} $pins]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  foreach group $groups {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $group -location [load_centre $group] \
      -buffer_name slew_buffer_$split -net_name slew_net_$split
    incr split
  }
}
puts "Buffers for loads over [format %.0f $limit] ps on the extracted routes: $split on [dict size $loads] nets"

# Legalization with unchanged cells locked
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

# Changed nets
set after [net_signatures $block]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
puts "Nets changed by the slew repair: [llength $changed]"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# Routing again
# With the old wires of the other nets kept, the detailed router took up every net again and stood at 982,000
# violations after half of its first pass. So every signal net loses its wires and is routed from its guides,
# which FastRoute changed only for the changed nets. The database is written before the extraction, which drops
# the router's patches.
if {[llength $changed]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires after the slew repair"
}
write_db $::env(OUT_DB)

# Timing on the new routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
source flow/scripts/tree_reports.tcl
