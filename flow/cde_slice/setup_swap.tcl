# cde_slice SRAM clock leads and setup misses left after the slew stage, by flavour swaps that move no wire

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
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}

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

proc setup_misses {} {
  set misses {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 \
      -endpoint_path_count 1] {
    lappend misses [list [get_cells -of_objects [get_property $path endpoint]] \
      [get_cells -of_objects [get_property $path startpoint]]]
  }
  return $misses
}

proc swap_to_slvt {inst swaps_name} {
  upvar $swaps_name swaps
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> stem]} {
    return 0
  }
  set name [[sta::sta_to_db_inst $inst] getName]
  replace_cell $inst ${stem}_SL
  dict set swaps $name ${stem}_SL
  puts "Swapped $name from $master to ${stem}_SL"
  return 1
}

# Swaps
# The slew stage routes every signal net again, and on the tracker's request paths that took up to 23 ps after
# the repair stage had met them with 17 ps to spare. Those paths start at update registers behind the read
# clock gate, whose leaf is about 50 ps later than the tracker's. The SLVT flavour of a cell has the same
# footprint and pins, so a missed endpoint's register takes it first, and then the clock path of the start
# register, which brings that launch earlier. Hold at the fast corner is read again after the swaps.
set swaps {}

# SRAM clock leads
# The tree stage picks each SRAM's tap for a lead of SRAM_LEAD over the mean clock arrival at its input
# registers, but the taps are whole tree nets, and routing moves the arrivals. On the slice of commit c7d568d
# three SRAMs came out at 65 to 73 ps at SS against the specification's 40 to 60. The RVT flavour of the
# SRAM's BUFx16f adds about 12 ps at SS and its SLVT flavour takes off a few, so a lead outside 40 to 60 ps
# swaps that buffer, and then its tap buffer, toward the window. This comes before the setup swaps, since a
# later SRAM clock takes time from the read paths.
proc sram_lead {sram} {
  set inputs {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {rclk wclk}} {
      lappend inputs $pin
    }
  }
  set sum 0.0
  set count 0
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin] == 1} {
      set sum [expr {$sum + [get_property $clock_pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no input register found for [get_full_name $sram]"
  }
  return [expr {$sum / $count - [get_property [get_pins [get_full_name $sram]/rclk] arrival_max_rise]}]
}

proc swap_flavour {inst flavour swaps_name} {
  upvar $swaps_name swaps
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t)_(L|R|SL)$} $master -> stem current] || $current eq $flavour} {
    return 0
  }
  set name [[sta::sta_to_db_inst $inst] getName]
  replace_cell $inst ${stem}_$flavour
  dict set swaps $name ${stem}_$flavour
  puts "Swapped $name from $master to ${stem}_$flavour"
  return 1
}

foreach sram [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $sram]/rclk]] \
    -filter "direction == output"]]
  set tap [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $driver \
    -filter "direction == input"]] -filter "direction == output"]]
  set lead [sram_lead $sram]
  puts [format "SRAM %s clock lead at SS %.1f ps" [get_full_name $sram] $lead]
  foreach buffer [list $driver $tap] {
    if {$lead > 60.0} {
      set flavour R
    } elseif {$lead < 40.0} {
      set flavour SL
    } else {
      break
    }
    if {[swap_flavour $buffer $flavour swaps]} {
      set lead [sram_lead $sram]
      puts [format "  now %.1f ps" $lead]
    }
  }
  if {$lead < 40.0 || $lead > 60.0} {
    error [format "the clock lead of %s stays at %.1f ps" [get_full_name $sram] $lead]
  }
}

set misses [setup_misses]
puts "Setup misses at SS before the swaps: [llength $misses], worst [format %.2f [worst_slack max slow]] ps"
foreach miss $misses {
  swap_to_slvt [lindex $miss 0] swaps
}
# Clock buffers and gates of a register's clock path, from its leaf toward the root
proc clock_path_cells {register} {
  set cells {}
  set pin [get_pins -of_objects $register -filter "is_clock == 1"]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
      break
    }
    lappend cells $cell
    set pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
    if {$pin eq ""} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $pin] != 1} {
      break
    }
  }
  return $cells
}

# Where a start register still misses, the first cell of its clock path that does not also clock the
# endpoint, leaf first, takes its SLVT flavour, a round at a time. On the slice of commit c7d568d one path
# was still 1.5 ps short after its leaf buffer's swap; the next cell up is the root buffer of the same gated
# tree.
for {set round 0} {$round < 4} {incr round} {
  set misses [setup_misses]
  if {![llength $misses]} {
    break
  }
  foreach miss $misses {
    set capture {}
    foreach cell [clock_path_cells [lindex $miss 0]] {
      dict set capture [get_full_name $cell] 1
    }
    foreach cell [clock_path_cells [lindex $miss 1]] {
      if {[dict exists $capture [get_full_name $cell]]} {
        break
      }
      if {[dict exists $swaps [[sta::sta_to_db_inst $cell] getName]]} {
        continue
      }
      if {[swap_to_slvt $cell swaps]} {
        break
      }
    }
  }
}
set setup [worst_slack max slow]
set hold [worst_slack min fast]
puts "Flavour swaps: [dict size $swaps]"
puts [format "Worst setup slack at SS %.2f ps, hold slack at FF %.2f ps" $setup $hold]
if {$hold < 0} {
  error "the swaps leave hold at FF at [format %.2f $hold] ps"
}

# The swaps are written into a copy of the database read from the input file, since the extraction has dropped
# the router's patches from this session.
set written [odb::dbDatabase_create]
odb::read_db $written $::env(IN_DB)
set written_block [[$written getChip] getBlock]
dict for {name master} $swaps {
  [$written_block findInst $name] swapMaster [$written findMaster $master]
}
odb::write_db $written $::env(OUT_DB)
source flow/scripts/tree_reports.tcl
