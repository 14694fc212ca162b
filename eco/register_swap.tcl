# Stepping B at the top, after eco.tcl: flavour swaps on the routed ECO database for the slew misses that it
# leaves on nets driven by registers

# eco.tcl swaps the drivers of nets over the limit after routing, but keeps every register's cell. On the ECO
# with the north nets held, one net was left: the QN of time_of_day_sync.snapshot[13] (SDFHx1, 5.4 fF) read
# 94.8 ps at SS at its two loads against 90. A register's SLVT flavour of the same size has the same footprint,
# pins and function, and its clock pin stays on the same leaf net, so no wire moves and the tree keeps its
# cells and sinks. Its clock-to-output falls, so hold on the paths that it starts is read again after the
# swaps. Clock gates keep their cells.

source flow/scripts/setup.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

# Parasitics of the routed database, for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $report_dir/routed.spef
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}

proc slew_drivers {block path corner} {
  report_check_types -max_slew -violators -scenes $corner -no_line_splits > $path
  set file [open $path]
  set drivers {}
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
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  close $file
  return [dict values $drivers]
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

proc timing_summary {block report_dir label corners} {
  set summary [open $report_dir/$label.rpt w]
  foreach corner $corners {
    set pins [llength [slew_drivers $block $report_dir/${label}_slew_$corner.rpt $corner]]
    puts $summary [format "%-7s setup WNS %6.1f ps  hold WNS %6.1f ps, drivers of nets over the slew limit %d" \
      $corner [worst_slack max $corner] [worst_slack min $corner] $pins]
  }
  close $summary
  puts [exec cat $report_dir/$label.rpt]
}
timing_summary $block $report_dir routed $corners

set swaps {}
for {set round 1} {$round <= 3} {incr round} {
  set swapped 0
  foreach corner $corners {
    foreach cell [slew_drivers $block $report_dir/slew_${corner}_$round.rpt $corner] {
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
  }
  if {!$swapped} {
    break
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
puts "Drivers swapped to SLVT for slew: [dict size $swaps]"
timing_summary $block $report_dir swapped $corners

# The swaps are written into a copy of the database read from the input file, since the extraction has dropped
# the router's patches from this session.
set written [odb::dbDatabase_create]
odb::read_db $written $::env(IN_DB)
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
