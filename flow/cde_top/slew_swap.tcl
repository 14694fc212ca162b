# cde_top slew repair on the repaired and routed database, by flavour swaps that move no wire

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
