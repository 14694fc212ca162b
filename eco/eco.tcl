# Stepping B on a level's routed database: hold and slew repair on extracted parasitics, then a new route

source flow/scripts/setup.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

# Base cells
# Fillers go and come back, so they are left out. Taps and macros are not counted in the change budget.
set base_cells {}
set base_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  dict set base_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr base_count
  }
}
set change_limit [expr {int($::env(CHANGE_LIMIT_PCT) * $base_count / 100.0)}]
puts "Base cells $base_count, at most $change_limit added, resized or moved"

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

proc changed_cells {block base_cells} {
  set added {}
  set resized {}
  set moved {}
  set present {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $base_cells $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $base_cells $name] base_master base_location base_orient
    if {$master ne $base_master} {
      lappend resized $name
    } elseif {[$inst getLocation] ne $base_location || [$inst getOrient] ne $base_orient} {
      lappend moved $name
    }
  }
  set removed [lmap name [dict keys $base_cells] {
    if {[dict exists $present $name]} continue
    set name
  }]
  return [list $added $resized $moved $removed]
}

proc report_changes {block base_cells base_count path} {
  lassign [changed_cells $block $base_cells] added resized moved removed
  set changes [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
  set report [open $path w]
  puts $report [format "Base cells %d" $base_count]
  foreach kind {added resized moved removed} {
    puts $report [format "%-8s %5d" $kind [llength [set $kind]]]
  }
  puts $report [format "Changed  %5d, %.2f%% of the base cells" $changes [expr {100.0 * $changes / $base_count}]]
  foreach kind {added resized moved removed} {
    foreach name [lsort -dictionary [set $kind]] {
      puts $report "$kind $name [[[$block findInst $name] getMaster] getName]"
    }
  }
  close $report
  puts [exec head -6 $path]
  return $changes
}

# Slack and slew by corner
proc slew_violators {path corner} {
  report_check_types -max_slew -violators -scenes $corner -no_line_splits > $path
  set report [open $path]
  set violators {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      set object [get_pins -quiet $pin]
      if {$object ne ""} {
        set net [get_nets -of_objects $object]
      } else {
        set net [get_nets [[[[ord::get_db_block] findBTerm $pin] getNet] getName]]
      }
      lappend violators $net $slew
    }
  }
  close $report
  return $violators
}

# Worst slack of a corner over every path group. find_timing_paths gives the worst path of each group, and
# the first of them is not the worst: at the top it was the reset's max-delay group, 372 ps of setup against
# the 20 ps of the paths into the slices.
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
    set setup [worst_slack max $corner]
    set hold [worst_slack min $corner]
    set hold_ends [llength [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    set pins 0
    set worst 0.0
    set nets {}
    foreach {net slew} [slew_violators $report_dir/${label}_slew_$corner.rpt $corner] {
      incr pins
      set worst [expr {max($worst, $slew)}]
      dict set nets [get_full_name $net] 1
    }
    puts $summary [format "%-7s setup WNS %6.1f ps  hold WNS %6.1f ps, %4d endpoints below 0" $corner $setup $hold \
      $hold_ends]
    puts $summary [format "%-7s slew %4d pins on %4d nets over the limit, worst %.1f ps" "" $pins [dict size $nets] \
      $worst]
  }
  close $summary
  puts [exec cat $report_dir/$label.rpt]
}

proc read_parasitics {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Parasitics of the base
remove_fillers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set base_spef $report_dir/base.spef
write_spef $base_spef
read_parasitics $base_spef $corners

# Stepping B constraints with the tree
# Nets that the repair makes or changes are estimated from placement, while the rest keep their extracted
# parasitics, which are read over the estimate. With no estimate at all, the new nets counted as bare pins,
# and a path that the repair read at +5.9 ps came out at -29.9 ps once routed. The SDC's loads are timed
# only once the SPEF has been read after them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
read_parasitics $base_spef $corners
timing_summary $report_dir base $corners

# Nets that keep their routes
# At the top, a net to a pin on the north edge crosses the upper row of slices on M7 for about 86 um, and
# global routing gives it that layer only when the net is routed as a whole (CUGR in the base). On the ECO of
# f6ec661 the repair put a repeater on three north inputs, the legalizer moved each one into the spine, and
# FastRoute gave the changed nets new guides round the upper row, 177 to 257 um on M2 to M6 (232.3 ps at SS
# on tod[57]). Where the level asks for it (HOLD_NORTH_NETS), these nets and their cells are held through the
# repair and the legalization, so that FastRoute never routes them again and the detailed router takes them
# from the base's guides. The double spacing that they take before the ECO is what brings their inputs under
# the limit: in the base, tod[57] and in_data[7] read 10.2 fF of their 16.9 fF from the input beside them.
set held_nets {}
set held_cells {}
if {[info exists ::env(HOLD_NORTH_NETS)] && $::env(HOLD_NORTH_NETS)} {
  set die_top [[$block getDieArea] yMax]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$bterm getBBox] yMax] < $die_top} {
      continue
    }
    lappend held_nets $net
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend held_cells [$iterm getInst]
      }
    }
  }
  puts "Nets to north pins held: [llength $held_nets], with [llength $held_cells] cells"
}

# Drivers of the held outputs
# A north output's driver takes the size that brings the slew at its pin under the repair's target on the
# base's parasitics, here and not in the repair, since the repair can't change a held net. The new cells are
# legalized with every other cell locked, before FastRoute's incremental session opens, so that it does not
# take these nets as changed. The base's parasitics count the coupling to the north net beside each one,
# which the double spacing takes away, so the sizes lean high. Where no size reaches the target, the
# strongest is taken.
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]] {
    sta::redirect_string_begin
    report_slews $pin
    set values [regexp -all -inline {\d+\.\d+} [sta::redirect_string_end]]
    if {![llength $values]} {
      error "no slew was reported at [get_full_name $pin]"
    }
    foreach value $values {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}
set sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
set sized {}
if {[llength $held_nets]} {
  set sdc_file [open $::env(SDC)]
  if {![regexp -line {^set_max_transition ([\d.]+) \[current_design\]} [read $sdc_file] -> slew_limit]} {
    error "the SDC sets no data slew limit"
  }
  close $sdc_file
  set target [expr {$slew_limit * (1 - $::env(SLEW_MARGIN) / 100.0)}]
  set sizing [open $report_dir/north_drivers.rpt w]
  puts $sizing [format "North output drivers sized to %.1f ps of slew at the pin on the base's parasitics" $target]
  foreach net $held_nets {
    set sta_net [get_nets [$net getName]]
    set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set before [get_property $cell ref_name]
    set slew [worst_load_slew $sta_net]
    if {$slew <= $target || ![string match BUF* $before]} {
      continue
    }
    set first [expr {[lsearch $sizes $before] + 1}]
    set chosen $before
    set chosen_slew $slew
    foreach size [lrange $sizes $first end] {
      replace_cell $cell [lindex [get_lib_cells */$size] 0]
      set chosen $size
      set chosen_slew [worst_load_slew $sta_net]
      if {$chosen_slew <= $target} {
        break
      }
    }
    dict set sized [get_full_name $cell] $chosen
    puts $sizing [format "%-16s %-12s %-20s %6.1f ps  %-20s %6.1f ps" [$net getName] [get_full_name $cell] $before \
      $slew $chosen $chosen_slew]
  }
  close $sizing
  puts "North output drivers sized: [dict size $sized]"
  puts [exec cat $report_dir/north_drivers.rpt]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $sized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The sized cells' nets are estimated again from placement, and the base's parasitics read over them.
  estimate_parasitics -placement
  read_parasitics $base_spef $corners
}

# Clock nets near the clock-pin slew bar
# Routed again, the update unit's merged-record leaf net read 60.3 ps at TT at sign-off, against 60 ps and
# 58.4 ps in the base, and its wires could not be held through the new route. A clock net whose worst input
# slew on the base's parasitics is over 55 ps (the worst corner's, against the SDC's 90 ps) is routed with
# double spacing instead, which takes coupling capacitance off it and leaves the tree's cells as they are.
set spaced_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {[$iterm isInputSignal] && $pin ne ""} {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$worst > 55} {
    lappend spaced_clock_nets $net
    puts [format "Clock net %s, worst input slew %.1f ps on the base, gets double spacing" [$net getName] $worst]
  }
}

# Frozen parts
# The clock nets and the buffers and inverters of the tree are held. Registers, clock gates and macros can't
# be held, because that also bars buffers ahead of their data pins, so no sequential cell may take another size.
set clock_nets {}
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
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
      lappend tree_cells $inst
    }
  }
}
foreach object [concat $clock_nets $tree_cells $held_nets $held_cells] {
  $object setDoNotTouch 1
}
set_dont_use {DFF* ASYNC* SDF* DHL* DLL* ICG*}
set before [net_signatures $block]

# Repair
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20 -max_utilization 80

# Hold buffers take what the slew repair left of the budget. Their percentage counts every instance but fillers.
lassign [changed_cells $block $base_cells] added resized
set hold_budget [expr {$change_limit - [llength $added] - [llength $resized]}]
if {$hold_budget <= 0} {
  error "the slew repair alone changed [expr {[llength $added] + [llength $resized]}] cells, over the limit of $change_limit"
}
set hold_percent [expr {100.0 * $hold_budget / [llength [$block getInsts]]}]
puts [format "Slew repair: %d added, %d resized; hold buffers at most %d (%.2f%%)" [llength $added] \
  [llength $resized] $hold_budget $hold_percent]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $hold_percent -max_utilization 80
timing_summary $report_dir repaired $corners

# Setup is repaired where the hold buffers and the new slew buffers took it under the margin.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -max_passes 3 -max_utilization 80

# Legalization
# Cells that the repair left alone are locked, so that only new and resized cells move, and so are the held
# cells. Only placed cells are locked and set free again: the macros and taps keep their own status, since a
# slice set to PLACED at the top's core edge fails the legalizer's padding check (DPL-0011).
set held {}
foreach inst $held_cells {
  dict set held [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && ([dict exists $held $name] || ([dict exists $base_cells $name] \
      && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]))} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach object [concat $clock_nets $tree_cells $held_nets $held_cells] {
  $object setDoNotTouch 0
}

# Changes against the base
set changes [report_changes $block $base_cells $base_count $report_dir/changes.rpt]
if {$changes > $change_limit} {
  error "the repair changed $changes cells, over the limit of $change_limit"
}

set after [net_signatures $block]
foreach net $clock_nets {
  set name [$net getName]
  if {[dict get $before $name] ne [dict get $after $name]} {
    error "clock net $name changed"
  }
}
set changed_nets {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed_nets $name
  }
}
puts "Nets changed by the repair: [llength $changed_nets]"

# Second feed for the SRAM clock rails
# Each SRAM clock buffer (BUFx16f, 34 uW) sits on a rail that the straps of its channel feed. In the middle
# channel only the strap at the rail's middle crosses it, and the ground rail that carries two of these buffers
# read the slice's worst drop at its east end, 4.8 um from that strap. The channel's next strap stands 0.56 um
# beyond the rail's end, over the macro halo, so the rail's M2 is carried to it and given a copy of the via
# stack at the strap that it crosses.
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND"} {
    set ground $net
  }
}
set rails {}
set straps {}
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
      lappend rails $box
    } elseif {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
      lappend straps $box
    }
  }
}
set rail_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set pin [[[$driver getInst] findITerm [$ground getName]] getBBox]
      foreach rail $rails {
        if {[$rail xMax] >= [$pin xMin] && [$rail xMin] <= [$pin xMax] && [$rail yMax] >= [$pin yMin] &&
            [$rail yMin] <= [$pin yMax] && (![dict exists $rail_clocks $rail] || $net ni [dict get $rail_clocks $rail])} {
          dict lappend rail_clocks $rail $net
        }
      }
    }
  }
}
dict for {rail nets} $rail_clocks {
  set crossing ""
  set beyond ""
  foreach strap $straps {
    if {[$strap yMin] > [$rail yMin] || [$strap yMax] < [$rail yMax]} {
      continue
    }
    if {[$strap xMin] <= [$rail xMax] && [$strap xMax] >= [$rail xMin]} {
      set crossing $strap
    } elseif {[$strap xMin] > [$rail xMax] && [$strap xMin] - [$rail xMax] < 1000} {
      set beyond $strap
    }
  }
  if {$crossing eq "" || $beyond eq ""} {
    continue
  }
  set stack {}
  foreach swire [$ground getSWires] {
    foreach box [$swire getWires] {
      if {$box ne $crossing && [$box xMin] >= [$crossing xMin] && [$box xMax] <= [$crossing xMax] &&
          [$box yMin] <= [$rail yMax] && [$box yMax] >= [$rail yMin]} {
        lappend stack $box
      }
    }
  }
  set shift [expr {[$beyond xMin] - [$crossing xMin]}]
  set feed [odb::dbSWire_create $ground ROUTED]
  odb::dbSBox_create $feed [$rail getTechLayer] [$rail xMax] [$rail yMin] [$beyond xMax] [$rail yMax] FOLLOWPIN
  foreach box $stack {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      set origin [$via getBBox]
      odb::dbSBox_create $feed $via [expr {[$box xMin] - [$origin xMin] + $shift}] \
        [expr {[$box yMin] - [$origin yMin]}] [$box getWireShapeType]
    } else {
      odb::dbSBox_create $feed [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
        [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
    }
  }
  puts [format "Ground rail at y %.3f um fed again at x %.3f um, %d boxes copied, beside %s" \
    [expr {([$rail yMin] + [$rail yMax]) / 2000.0}] [expr {([$beyond xMin] + [$beyond xMax]) / 2000.0}] \
    [llength $stack] [lmap net $nets {$net getName}]]
}

# Routing
# The incremental global route gives the changed nets new guides, and every other net keeps its own. Over the
# remaining signal wires the detailed router took up every net again and passed 580,000 violations and 18 GB
# within its first pass, so every signal net loses its wires and is routed again from its guides, clock nets
# included. With every clock net's wires kept, it passed 58,000 violations at 60% of its first pass. With only
# the update unit's merged-record leaf net kept, the router took it up again in its later passes and left it
# open.
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt -verbose
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
create_ndr -name eco_clock_spacing -spacing {*2} -width {*1}
set clock_spacing [$block findNonDefaultRule eco_clock_spacing]
foreach net $spaced_clock_nets {
  $net setNonDefaultRule $clock_spacing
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

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(OUT_DB)
write_def $::env(DEF)
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(OUT_DB)].v
write_verilog [file rootname $::env(OUT_DB)]_physical.v

# Timing on the new routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
read_parasitics $::env(SPEF) $corners
read_sdc $::env(SDC)
read_parasitics $::env(SPEF) $corners
timing_summary $report_dir routed $corners

# Setup on the new routes
# The slew repair put two buffers in series on the tracker's move path, and the new routes then took it 17 ps
# below the estimate that the setup repair had met. Threshold-voltage swaps keep each cell's footprint and pins,
# so they need no routing. The resizer swaps a cell only with FastRoute open, and any change of its other than
# a swap of flavour is taken back. It estimates the nets of a swapped cell from placement again, so the
# extracted parasitics are read once more after each round. The tree's cells are held as in the repair.
set swaps {}
foreach object [concat $clock_nets $tree_cells] {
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
  read_parasitics $::env(SPEF) $corners
}
foreach object [concat $clock_nets $tree_cells] {
  $object setDoNotTouch 0
}
puts "Cells swapped to another flavour for setup after routing: [dict size $swaps]"

# Slew misses after routing
# The new routes leave a few nets just over the limit. Their drivers take the SLVT flavour of the same size,
# whose layout differs only in its implant, so that no wire moves. Registers and clock gates keep their cells.
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach corner $corners {
    foreach {net slew} [slew_violators $report_dir/swap_slew_$corner.rpt $corner] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_cells -of_objects $driver] 1
      }
    }
  }
  set swapped 0
  foreach cell [dict keys $drivers] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC|SDF|DHL|DLL|ICG)} $master] || ![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> stem]} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */${stem}_SL] 0]
    dict set swaps [$inst getName] ${stem}_SL
    incr swapped
    incr slew_swaps
  }
  if {!$swapped} {
    break
  }
}
puts "Drivers swapped to SLVT after routing: $slew_swaps"
timing_summary $report_dir final $corners
set changes [report_changes $block $base_cells $base_count $report_dir/changes.rpt]
if {$changes > $change_limit} {
  error "the ECO changed $changes cells, over the limit of $change_limit"
}

# The written database takes the same swaps in a copy of its own, since the extraction has dropped the
# router's patches from this session and FastRoute has taken the wires off the swapped cells' nets.
if {[dict size $swaps]} {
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
}

# Hold buffers
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_file [open $report_dir/hold.rpt w]
puts $hold_file [format "Hold buffers %.1f um2, %.2f%% of cell area" $hold_area [expr {100 * $hold_area / $cell_area}]]
close $hold_file
puts [exec cat $report_dir/hold.rpt]
