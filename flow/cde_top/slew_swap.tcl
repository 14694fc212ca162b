# cde_top slew repair and port-register clock arrivals on the repaired and routed database, by flavour swaps
# that move no wire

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

# Slew misses
# The repair stage routes every net again after its repair, and a few nets come out over the SDC's limit. On
# the build of f0be2bd, two pins read 127.2 ps at SS against 120: the output eg_data[7], whose M7 run from its
# port buffer lies between two other egress nets on the next tracks for 84 um, and a BUFx3 net of 72 um on M4.
# Routing again for them reroutes the whole top (about an hour) and gives other nets new neighbours, and a
# resized cell's new footprint would need it. So their drivers take the SLVT flavour of the same size, whose
# layout differs only in its implant: no wire moves. Registers and clock gates keep their cells.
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
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  close $file
  return [dict keys $drivers]
}

set swaps {}
for {set round 1} {$round <= 3} {incr round} {
  set swapped 0
  foreach corner $corners {
    foreach name [slew_drivers $block $report_dir/slew_${corner}_$round.rpt $corner] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|ASYNC|SDF|DHL|DLL|ICG)} $master] || ![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> stem]} {
        puts "No swap for $name ($master)"
        continue
      }
      replace_cell $name ${stem}_SL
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
set left 0
foreach corner $corners {
  incr left [llength [slew_drivers $block $report_dir/slew_${corner}_left.rpt $corner]]
}
puts "Nets still over the slew limit: $left"

# Port registers near the mean clock arrival
# Sign-off holds every register on a port path to within 5% of the period (47.15 ps) of the mean arrival of
# its clock's port registers, at every corner. On the top of commit cec0fbf the egress head tree's builder left
# its leaves from 391 to 452 ps at SS: two leaves hung straight under level-two buffers, and the repeaters
# that repair put on two long branches delayed the others. Sign-off counted 26 of 405 registers over,
# egress.eg_data[213] 54.6 ps early. Clock tree cells on the path of the earliest port registers take the
# flavour one step slower (SLVT to LVT, LVT to RVT), which keeps their footprint and pins and moves no wire,
# the deepest cell first whose other port registers stay early enough to take the delay. A swap that takes
# setup at SS or hold at FF under its floor is taken back.
# Registers at the ports: those whose data pin an input port reaches, or whose output reaches an output port,
# through buffers and inverters alone. The test controls and scan ports are left out, as the functional mode
# holds them, and so are the resets, which are timed by set_max_delay alone, with no port budget.
proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[buffer_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}
proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
      return [list $inst]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [buffer_driver [$input getNet]]
        }
      }
    }
  }
  return {}
}
proc port_registers {block} {
  set cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(scan_.*|test_mode|.*_rst_n)$} [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set found [buffer_loads $net]
    } else {
      set found [buffer_driver $net]
    }
    foreach inst $found {
      dict set cells [$inst getName] 1
    }
  }
  set registers {}
  foreach name [dict keys $cells] {
    set pin [get_pins $name/CLK]
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock full_name}]
    if {$clocks eq "core_clk"} {
      lappend registers $pin
    }
  }
  return $registers
}

# Register clock pins under a tree cell, through the buffers, inverters and clock gates below it
proc registers_under {inst} {
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        lappend pins [$load getName]/CLK
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        lappend pins {*}[registers_under $load]
      }
    }
  }
  return $pins
}

proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

# Arrivals at SS and their mean
proc port_arrivals {registers} {
  set arrivals {}
  foreach pin $registers {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc slower_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t)_SL$} $master -> stem]} {
    return ${stem}_L
  }
  if {[regexp {^(.*_ASAP7_75t)_L$} $master -> stem]} {
    return ${stem}_R
  }
  return ""
}

proc worst_slack {delay corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -scenes $corner] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The band is checked at SS, where the spread is widest, with room for the other corners and sign-off's
# extraction.
set band $::env(PORT_SKEW_BAND)
set registers [port_registers $block]
set setup_floor [expr {min(0.0, [worst_slack max slow])}]
set hold_floor [expr {min(0.0, [worst_slack min fast])}]
set skew_swaps {}
set refused {}
for {set round 1} {$round <= 40} {incr round} {
  set arrivals [port_arrivals $registers]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lassign [lsort -real -stride 2 -index 1 $arrivals] earliest_pin earliest
  puts [format "Round %d: %d port registers, mean %.1f ps, from %+.1f to %+.1f ps at SS" $round [llength $values] \
    $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
  if {$earliest >= $mean - $band} {
    break
  }
  # Up the clock path of the earliest register, the deepest cell that can take a slower flavour, whose port
  # registers all stay under mean + band - 10 ps.
  set cell [clock_driver [get_pins $earliest_pin]]
  set chosen ""
  while {$cell ne ""} {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^ICG} $master]} {
      set input [get_pins $name/CLK]
    } else {
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    set slower [slower_flavour $master]
    if {$slower ne "" && ![dict exists $refused $name] && [regexp {^BUF} $master]} {
      set latest 0.0
      foreach clk [registers_under [sta::sta_to_db_inst $cell]] {
        if {[dict exists $arrivals $clk]} {
          set latest [expr {max($latest, [dict get $arrivals $clk])}]
        }
      }
      if {$latest < $mean + $band - 10.0} {
        set chosen $cell
        break
      }
    }
    set cell [clock_driver $input]
  }
  if {$chosen eq ""} {
    puts "No cell on the clock path of $earliest_pin can take a slower flavour"
    break
  }
  set name [get_full_name $chosen]
  set master [get_property $chosen ref_name]
  replace_cell $chosen [slower_flavour $master]
  set setup [worst_slack max slow]
  set hold [worst_slack min fast]
  if {$setup < $setup_floor || $hold < $hold_floor} {
    replace_cell $chosen $master
    dict set refused $name 1
    puts [format "Took back %s to %s: setup %.1f, hold %.1f ps" $name [slower_flavour $master] $setup $hold]
    continue
  }
  dict set skew_swaps [[sta::sta_to_db_inst $chosen] getName] [slower_flavour $master]
  puts [format "Swapped %s from %s to %s for %s (%+.1f ps); setup %.1f, hold %.1f ps" $name $master \
    [slower_flavour $master] $earliest_pin [expr {$earliest - $mean}] $setup $hold]
}
puts "Clock tree cells swapped for the port registers' arrivals: [dict size $skew_swaps]"

# The swaps are written into a copy of the database read from the input file, since the extraction has dropped
# the router's patches from this session.
set written [odb::dbDatabase_create]
odb::read_db $written $::env(IN_DB)
set written_block [[$written getChip] getBlock]
dict for {name master} [dict merge $swaps $skew_swaps] {
  [$written_block findInst $name] swapMaster [$written findMaster $master]
}
odb::write_db $written $::env(OUT_DB)
source flow/scripts/tree_reports.tcl
