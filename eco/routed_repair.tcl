# Stepping B at the top, after register_swap.tcl: hold and slew repair on the routed ECO database, then a new
# detailed route

# eco.tcl repairs hold and slew on the base's parasitics and then routes every signal net again, and the new
# routes move both. On the ECO top of 4743ddf it met hold at FF by 4.2 ps before routing and missed it by 6.1
# ps after, on config_registers.ctick[0] and [1] into slice 5 against the flow's 20 ps at the slice clock pins,
# and three nets read 90.4 to 99.5 ps at SS against 90: a slice output 50 um from its load (st_data[49]), a
# BUFx6f SLVT driving 23 loads, and a SLVT inverter 65 um from its far loads (cfg_wdata[13]). None of those
# drivers has a faster flavour to take. Here the same repairs run on the extracted routes with margins that
# allow for a new route, the new cells are legalized with every other cell locked, and the design is routed
# again; the last slew misses then take SLVT drivers, which move no wire.

source flow/scripts/setup.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

# Fillers go first: an instance removed after the estimate below leaves it inconsistent (EST-0104).
remove_fillers

# Parasitics of the input database, extracted in a session of their own. Nets that the repair makes or changes
# are estimated from placement, and the extracted parasitics are read over the estimate.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(IN_SPEF)
}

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

# Worst slack of a corner over every path group
proc worst_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc timing_summary {report_dir label corners} {
  set summary [open $report_dir/$label.rpt w]
  foreach corner $corners {
    set hold_ends [llength [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    report_check_types -max_slew -violators -scenes $corner -no_line_splits > $report_dir/${label}_slew_$corner.rpt
    set file [open $report_dir/${label}_slew_$corner.rpt]
    set pins 0
    set worst 0.0
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin slew]} {
        incr pins
        set worst [expr {max($worst, $slew)}]
      }
    }
    close $file
    puts $summary [format "%-7s setup WNS %6.1f ps  hold WNS %6.1f ps, %4d endpoints below 0" $corner \
      [worst_slack max $corner] [worst_slack min $corner] $hold_ends]
    puts $summary [format "%-7s slew %4d pins over the limit, worst %.1f ps" "" $pins $worst]
  }
  close $summary
  puts [exec cat $report_dir/$label.rpt]
}
timing_summary $report_dir routed $corners

# Held parts, as in eco.tcl: the clock nets and the tree's buffers and inverters, and the nets to north pins
# with their cells, whose routes cross the upper row of slices on M7
set held {}
set held_nets {}
set die_top [[$block getDieArea] yMax]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$bterm getBBox] yMax] < $die_top} {
    continue
  }
  lappend held $net
  dict set held_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend held [$iterm getInst]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend held $net
  dict set held_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set tree_cell 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} {
        set tree_cell 0
      }
    }
    if {$tree_cell} {
      lappend held $inst
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
set_dont_use {DFF* ASYNC* SDF* DHL* DLL* ICG*}

set before [net_signatures $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# The slew margin here is small, so that only the nets over the limit and those just under it are taken up.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20 -max_utilization 80
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 80

# Nets that repair_design leaves over the limit
# repair_design judges a net by its own reading of the parasitics. On the ECO top of 4743ddf it left
# cfg_wdata[13], a SLVT INVx8 driving loads 65 um away, at 90.4 ps on its far loads at SS. A net still over
# the limit gets a buffer halfway between its driver and its farthest load, and the loads beyond half that
# distance move to it. Held nets are left alone.
proc pin_xy {pin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set split 0
foreach corner $corners {
  report_check_types -max_slew -violators -scenes $corner -no_line_splits > $report_dir/left_slew_$corner.rpt
  set file [open $report_dir/left_slew_$corner.rpt]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {![regexp {^(\S+)\s+([-\d.]+)\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name limit]} {
      continue
    }
    # A pin already mended by a buffer for another of its net's pins is read again.
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || [dict exists $held_nets [[sta::sta_to_db_net $net] getName]]} {
      continue
    }
    lassign [pin_xy $driver] dx dy
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set far -1.0
    foreach load $loads {
      lassign [pin_xy $load] x y
      if {abs($x - $dx) + abs($y - $dy) > $far} {
        set far [expr {abs($x - $dx) + abs($y - $dy)}]
        set fx $x
        set fy $y
      }
    }
    set moved {}
    foreach load $loads {
      lassign [pin_xy $load] x y
      if {abs($x - $dx) + abs($y - $dy) > $far / 2} {
        lappend moved $load
      }
    }
    set location [list [expr {($dx + $fx) / 2}] [expr {($dy + $fy) / 2}]]
    puts [format "Net %s at %.1f ps at %s: %d of %d loads to a buffer at %.1f %.1f um" [get_full_name $net] \
      [get_property $pin slew_max] $corner [llength $moved] [llength $loads] {*}$location]
    # A driver may be a held cell on a north net. Only this net's loads move, so the hold is lifted meanwhile.
    foreach object $held {
      $object setDoNotTouch 0
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $moved -location $location \
      -buffer_name left_slew_buffer_$split -net_name left_slew_net_$split
    foreach object $held {
      $object setDoNotTouch 1
    }
    incr split
  }
}
puts "Buffers on nets that repair_design left over the limit: $split"
timing_summary $report_dir repaired $corners

# Legalization with unchanged cells locked, as in eco.tcl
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
foreach object $held {
  $object setDoNotTouch 0
}

# Held nets must come through the repair unchanged.
set after [net_signatures $block]
foreach name [dict keys $held_nets] {
  if {[dict get $before $name] ne [dict get $after $name]} {
    error "held net $name changed"
  }
}
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
puts "Nets changed by the repair: [llength $changed]"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# Routing again
# With the other nets' wires kept and only the changed nets' wires destroyed (95 nets on the ECO top of
# 4743ddf), the detailed router still took 46 and 51 minutes over its first two passes, stood at about 1,025
# violations (M1 and M2 spacing) from its second pass on, and stopped in its third with DRT-1231, a pin
# without an access point on a net that the repair had not touched. So every signal net loses its wires and
# is routed from its guides, which FastRoute changed only for the changed nets, as in eco.tcl.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Fillers, as in the base
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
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

# The database is written before the extraction below, which drops the router's patches from this session.
write_db $::env(OUT_DB)

# Timing on the new routes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/routed.spef
# The fillers came after the first estimate, so the estimate is made again before any cell is swapped.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $report_dir/routed.spef
}
timing_summary $report_dir new_route $corners

# Setup on the new routes, as in eco.tcl: threshold-voltage swaps only, which keep each cell's footprint and
# pins. The resizer swaps a cell only with FastRoute open, and any change of its other than a swap of flavour
# is taken back. The tree's cells are held.
set swaps {}
foreach object $held {
  $object setDoNotTouch 1
}
global_route -start_incremental
for {set round 1} {$round <= 3} {incr round} {
  set setup_slack [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack max $corner}]]
  if {$setup_slack >= 0} {
    break
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin 2 -sequence vt_swap -match_cell_footprint -max_passes 10000 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name] || [dict get $masters $name] eq $master} {
      continue
    }
    if {[regsub {_(L|R|SL)$} [dict get $masters $name] {}] eq [regsub {_(L|R|SL)$} $master {}]} {
      dict set swaps $name $master
    } else {
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    }
  }
  foreach corner $corners {
    read_spef -corner $corner $report_dir/routed.spef
  }
}
foreach object $held {
  $object setDoNotTouch 0
}
puts "Cells swapped to another flavour for setup after routing: [dict size $swaps]"

# Slew misses after routing
# A driver of a net over the limit takes the SLVT flavour of its size, whose layout differs only in its implant,
# so that no wire moves; registers too, as in register_swap.tcl. Clock gates keep their cells.
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach corner $corners {
    report_check_types -max_slew -violators -scenes $corner -no_line_splits > $report_dir/swap_slew_${corner}_$round.rpt
    set file [open $report_dir/swap_slew_${corner}_$round.rpt]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
          set cell [get_cells -of_objects $driver]
          dict set drivers [get_full_name $cell] $cell
        }
      }
    }
    close $file
  }
  set swapped 0
  foreach cell [dict values $drivers] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> stem]} {
      puts "No swap for $name ($master)"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */${stem}_SL] 0]
    dict set swaps $name ${stem}_SL
    puts "Swapped $name from $master to ${stem}_SL"
    incr swapped
  }
  if {!$swapped} {
    break
  }
  foreach corner $corners {
    read_spef -corner $corner $report_dir/routed.spef
  }
}
puts "Cells swapped to another flavour after routing, for setup and slew: [dict size $swaps]"
timing_summary $report_dir final $corners

# The swaps are written into a copy of the database read from the written file.
set written [odb::dbDatabase_create]
odb::read_db $written $::env(OUT_DB)
set written_block [[$written getChip] getBlock]
dict for {name master} $swaps {
  [$written_block findInst $name] swapMaster [$written findMaster $master]
}
odb::write_db $written $::env(OUT_DB)
odb::write_def $written_block $::env(DEF)
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(OUT_DB)].v
write_verilog [file rootname $::env(OUT_DB)]_physical.v

# Changes against the base, counted as eco.tcl counts them: fillers left out, taps and macros not counted
set base [odb::dbDatabase_create]
odb::read_db $base $::env(BASE_DB)
set base_cells {}
set base_count 0
foreach inst [[[$base getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  dict set base_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr base_count
  }
}
set kinds {added {} resized {} moved {} removed {}}
set present {}
foreach inst [$written_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    dict lappend kinds added $name
    continue
  }
  lassign [dict get $base_cells $name] base_master base_location base_orient
  if {$master ne $base_master} {
    dict lappend kinds resized $name
  } elseif {[$inst getLocation] ne $base_location || [$inst getOrient] ne $base_orient} {
    dict lappend kinds moved $name
  }
}
foreach name [dict keys $base_cells] {
  if {![dict exists $present $name]} {
    dict lappend kinds removed $name
  }
}
set changes 0
set report [open $report_dir/changes.rpt w]
puts $report [format "Base cells %d" $base_count]
foreach kind {added resized moved removed} {
  puts $report [format "%-8s %5d" $kind [llength [dict get $kinds $kind]]]
  incr changes [llength [dict get $kinds $kind]]
}
puts $report [format "Changed  %5d, %.2f%% of the base cells" $changes [expr {100.0 * $changes / $base_count}]]
foreach kind {added resized moved removed} {
  foreach name [lsort -dictionary [dict get $kinds $kind]] {
    set inst [$written_block findInst $name]
    puts $report "$kind $name [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]"
  }
}
close $report
puts [exec head -6 $report_dir/changes.rpt]
set change_limit [expr {int($::env(CHANGE_LIMIT_PCT) * $base_count / 100.0)}]
if {$changes > $change_limit} {
  error "the ECO changed $changes cells, over the limit of $change_limit"
}
