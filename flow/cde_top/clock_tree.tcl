# cde_top clock trees, post-tree repair and legalization

source flow/scripts/setup.tcl
set block [ord::get_db_block]
file mkdir $::env(REPORT_DIR)

# Clock wires are estimated on M5 (19 ohm/um) rather than at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Slice clock pins off the tree
# Left on, the tree builder balances the top's registers against the slices' whole internal insertion
# (max_clock_tree_path, 374 ps at SS), and the top's registers came out 376 to 987 ps late. The pins are hung
# on the finished tree instead, at the point that lines up the slices' registers with the top's.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cde_slice"} {
    lappend slices $inst
    [$inst findITerm core_clk] disconnect
  }
}

# Clock gates
# Synthesis gives every gate an ICGx1, which drove its subtree's first buffers at 93 to 95 ps of slew across the
# merge columns. The tree builder never sizes a gate, so each one becomes an ICGx4 here.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

# core_clk and ts_clk trees
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Registers on branch nets
# The builder left egress.eg_data[14] alone on a branch net of the egress head tree, beside five leaf buffers.
# It was clocked about 30 ps before the rest of that tree at SS, and at sign-off 56.5 ps before the mean of the
# port registers, against a bound of 47.2. A register on a tree net that also drives two or more tree buffers
# moves to the output of the nearest of them.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $buffers] < 2} {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach buffer $buffers {
      lassign [[$buffer findITerm Y] getAvgXY] found bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts "[[$iterm getInst] getName] moved from [$net getName] to [[[$best findITerm Y] getNet] getName]"
    incr moved
  }
}
puts "Registers moved off branch nets: $moved"

# Long tree nets
# The builder sizes a buffer for its load, not for its wire. One BUFx8 leaf drove a clock gate and two
# registers across 97 um at 100.7 ps of slew, so every tree buffer whose net spans more than 50 um becomes a
# BUFx16f.
set strong_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys]}]
  if {$span > [ord::microns_to_dbu 50]} {
    $inst swapMaster $strong_master
    incr upsized
  }
}
puts "Tree buffers sized up for their wire: $upsized"
estimate_parasitics -placement

# Clock trunk
# The core_clk port on the west edge lies about 300 um from the root of the tree. Repaired at 40 um with the
# smallest buffers that met slew, that wire took 290 ps, so it gets a BUFx16f about every 100 um instead.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set trunk_x [$port_box xMax]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set loads [$port_net getITerms]
set load_x 0
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  set load_x [expr {$load_x + $x}]
}
set load_x [expr {$load_x / [llength $loads]}]
set step [ord::microns_to_dbu 100]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk_count [expr {max(1, int(($load_x - $trunk_x) / $step))}]
foreach iterm $loads {
  $iterm disconnect
}
set driver_net $port_net
for {set index 0} {$index < $trunk_count} {incr index} {
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$index]
  $buffer setLocation [expr {$trunk_x + ($index == 0 ? 2000 : $index * $step)}] $trunk_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clock_trunk_$index]
  $driver_net setSigType CLOCK
  [$buffer findITerm Y] connect $driver_net
}
foreach iterm $loads {
  $iterm connect $driver_net
}
estimate_parasitics -placement

# Slice clock taps
# The slice's own insertion is taken as the mean of its view's min and max clock tree paths at the slow
# corner. Each slice pin gets a BUFx12f beside it, driven by a BUFx16f tap buffer that stands beside the driver
# of the ungated tree net that brings the slice's registers closest to the mean arrival at the top's registers.
# The tap wire runs up to about 150 um across the spine, and on the tree net itself it slowed every sink there.
source flow/scripts/block_insertion.tcl
set slice_insertion [block_insertion cde_slice slow]
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend register_arrivals $arrival
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "Top register mean arrival %.1f ps, slice insertion %.1f ps" $register_mean $slice_insertion]

set taps {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    lappend taps $net [get_property [get_pins [$driver getName]] arrival_max_rise] $x $y
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
}

# A tap costs about 0.3 ps a micron of wire, and each buffer about 20 ps.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set index 0
foreach slice $slices {
  lassign [[$slice findITerm core_clk] getAvgXY] found pin_x pin_y
  set box [$slice getBBox]
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMax] + 1080}]
  } else {
    set y [expr {[$box yMin] - 1080 - [$buffer_master getHeight]}]
  }
  set target [expr {$register_mean - $slice_insertion - 40}]
  set best ""
  set best_cost 1e9
  foreach {net arrival x y_tap} $taps {
    set distance [expr {(abs($x - $pin_x) + abs($y_tap - $y)) / 1000.0}]
    set cost [expr {abs($arrival + 0.3 * $distance - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master slice_clock_buffer_$index]
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block slice_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$slice findITerm core_clk] connect $net

  # A tap wire longer than 80 um gets a second BUFx16f halfway.
  lassign [[$best getFirstOutput] getAvgXY] found tap_x tap_y
  set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $y)}]
  set stops [list [list $tap_x $tap_y]]
  if {$distance > [ord::microns_to_dbu 80]} {
    lappend stops [list [expr {($tap_x + $pin_x) / 2}] [expr {($tap_y + $y) / 2}]]
  }
  set driver_net $best
  set stop_index 0
  foreach stop $stops {
    set tap_buffer [odb::dbInst_create $block $tap_master slice_tap_buffer_${index}_$stop_index]
    $tap_buffer setLocation {*}$stop
    $tap_buffer setPlacementStatus PLACED
    [$tap_buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block slice_tap_${index}_$stop_index]
    $driver_net setSigType CLOCK
    [$tap_buffer findITerm Y] connect $driver_net
    incr stop_index
  }
  [$buffer findITerm A] connect $driver_net
  incr index
}
# The tree's root net, from the port, gets repeaters along its 300 um. At 100 um apart they took 103 ps of slew
# at global route.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# The port budgets take their reference register when the SDC is read, so the tree's parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set slice_report [open $::env(REPORT_DIR)/slice_taps.rpt w]
foreach slice $slices {
  set pin [get_pins [$slice getName]/core_clk]
  puts $slice_report [format "%-16s clock pin %6.1f ps, registers about %6.1f ps, top registers %6.1f ps" \
    [$slice getName] [get_property $pin arrival_max_rise] \
    [expr {[get_property $pin arrival_max_rise] + $slice_insertion}] $register_mean]
}
close $slice_report
puts [exec cat $::env(REPORT_DIR)/slice_taps.rpt]

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Repair
# Data nets are repaired to 90 ps against the SDC's 120 ps. Hold is repaired with 5 ps of margin over the SDC.
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 5 -max_utilization 75

# Repeaters on the wires from the north pins can land over the upper row, far from a free row.
detailed_placement -max_displacement {500 200}
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
source flow/scripts/tree_reports.tcl

write_db $::env(OUT_DB)
