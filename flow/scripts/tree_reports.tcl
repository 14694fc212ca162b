# Reports with a built clock tree, written to REPORT_DIR

source flow/scripts/reports.tcl

# Slack by corner
# Setup is judged at the slow corner and hold at the fast one.
proc corner_slack {corner delay} {
  # Path ends are freed by the next search, so each one is read at once. The search gives the worst path of
  # each path group, and the worst of them is the corner's.
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set failing [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total [llength $failing]]
}
set corner_file [open $report_dir/corners.rpt w]
foreach corner {slow fast} {
  lassign [corner_slack $corner max] setup_wns setup_tns setup_count
  lassign [corner_slack $corner min] hold_wns hold_tns hold_count
  puts $corner_file [format "%-5s setup WNS %6.1f TNS %8.1f (%d)  hold WNS %6.1f TNS %8.1f (%d)" $corner \
    $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
}
close $corner_file

# Hold buffers
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * double([$master getHeight]) / 1e6}]
    incr hold_count
  }
}
set hold_file [open $report_dir/hold.rpt a]
puts $hold_file [format "Hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area \
  [expr {100 * $hold_area / $cell_area}]]
close $hold_file

# Clock arrival, skew and slew
# Insertion is read at each register's clock pin and at the SRAM clock pins, at the slow corner.
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend register_arrivals $arrival
  }
}
set register_arrivals [lsort -real $register_arrivals]
set clock_slew 0.0
set clock_slew_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $clock_slew} {
        set clock_slew $slew
        set clock_slew_pin [$iterm getName]
      }
    }
  }
}
# Registers on port paths, against the mean arrival
# The test controls and scan inputs are left out, as the functional mode holds them. Pins are collected first,
# because reading an arrival frees the path ends.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ne "test_mode"} {
    lappend data_inputs $port
  }
}
set port_pins {}
foreach path [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_full_name [get_property $path startpoint]]
}
set port_arrivals {}
foreach name [lsort -unique $port_pins] {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    dict set port_arrivals $name [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set port_offsets [lsort -real [lmap arrival [dict values $port_arrivals] {expr {$arrival - $register_mean}}]]

set clock_file [open $report_dir/clock.rpt w]
puts $clock_file [format "Port registers %d, from %.1f to %.1f ps off the mean at SS" [llength $port_offsets] \
  [lindex $port_offsets 0] [lindex $port_offsets end]]
puts $clock_file [format "Register clock arrival at SS: min %.1f ps, mean %.1f ps, max %.1f ps, %d registers" \
  [lindex $register_arrivals 0] \
  $register_mean \
  [lindex $register_arrivals end] [llength $register_arrivals]]
puts $clock_file [format "Worst clock slew %.1f ps at %s" $clock_slew $clock_slew_pin]
close $clock_file
report_clock_skew -setup -digits 1 >> $report_dir/clock.rpt
report_clock_skew -hold -digits 1 >> $report_dir/clock.rpt

foreach name {corners clock} {
  puts [exec cat $report_dir/$name.rpt]
}
puts [exec tail -1 $report_dir/hold.rpt]
