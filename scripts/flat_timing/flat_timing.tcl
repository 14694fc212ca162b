# Flat timing of cde_top with the slice netlist in every slice instance, one corner and mode a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set work $::env(FLAT_WORK)
# Build folders of the two levels and the folder of the top's mode constraints: the base's, or the ECO's
set top_dir $::env(FLAT_TOP)
set slice_dir $::env(FLAT_SLICE)
set sdc_dir $::env(FLAT_SDC_DIR)
set started [clock seconds]
sta::set_thread_count 4

# The kit's views differ in a few arcs and in output-pin timing groups, which OpenSTA reports for every cell.
suppress_msg 1111 1212

# Libraries
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work/liberty
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz

  # A clock gate held open by scan_en passes no rising edge in OpenSTA, because the condition on its falling
  # arc also disables the default arc, and shift mode would lose every gated register. The sequential cells
  # are read from a copy without that condition, as sign-off does.
  set name asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  set file [open $lib_dir/$name]
  set text [read $file]
  close $file
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "$name has no clock gate arc to mend"
  }
  set file [open $work/liberty/$name w]
  puts -nonewline $file $text
  close $file
  read_liberty $work/liberty/$name
}

# The SRAM has a typical view only, which serves every corner under the derate set below.
read_liberty $lib_dir/fakeregfile_128x64.lib

# Netlists
read_verilog $work/cde_top.v
read_verilog $work/cde_slice.v
link_design -no_black_boxes cde_top

# A cell that no Liberty holds only warns at link time.
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances have no Liberty cell, such as [lindex $unlinked 0]"
}

# Slice instances
set slices [get_cells -filter "ref_name == cde_slice" *]
if {![llength $slices]} {
  error "cde_top holds no cde_slice instance"
}
set slice_names {}
foreach slice $slices {
  if {[$slice is_leaf]} {
    error "[get_full_name $slice] is a leaf cell, not the slice netlist"
  }
  lappend slice_names [get_full_name $slice]
}

# Parasitics
# FLAT_TIMING_WITHOUT_TOP_SPEF=1 lets a development run go ahead before the top is routed. run.sh never sets it.
# read_spef -path takes the plain hierarchical name (slice[0].core), not the Verilog escape.
set without_top_spef [expr {[info exists ::env(FLAT_TIMING_WITHOUT_TOP_SPEF)] && $::env(FLAT_TIMING_WITHOUT_TOP_SPEF)}]
if {[file exists $top_dir/final.spef]} {
  read_spef $top_dir/final.spef
} elseif {$without_top_spef} {
  puts "Development run: $top_dir/final.spef is missing, so the top's own nets have no parasitics."
} else {
  error "$top_dir/final.spef is missing"
}
foreach name $slice_names {
  read_spef -path $name $slice_dir/final.spef
}
puts "Parasitics read after [expr {[clock seconds] - $started}] s"

# Constraints
set ::clock_tree_built 1
read_sdc $sdc_dir/cde_top_${mode}.sdc

# The slice's own SDC derates its SRAMs by 10%, since they have a typical view only. The top's SDC sees no
# SRAM, so the same derate is set here for the slices' copies.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
puts "Constraints read after [expr {[clock seconds] - $started}] s"

# Slice instance or top owning a leaf
proc owner {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::slice_names} {
    return $first
  }
  return top
}

# Annotation
# Every net with a load must be annotated. Clock tree dummy loads, spare ties and unused SRAM outputs drive
# no net with a load, so the report lists them and they are passed over here.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin [string map {\\ {}} $name]]
  }
  if {$pin eq "NULL"} {
    error "report_parasitic_annotation names $name, which is not found"
  }
  if {[$pin is_top_level_port]} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  return [expr {$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0}]
}

sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set skipped 0
set section ""
set driver ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {![regexp {^( +)(\S+)} $line -> indent name]} {
    continue
  }

  # A partly annotated driver is followed by its unannotated loads.
  if {[string length $indent] == 1} {
    set driver $name
    if {$section eq "partial"} {
      continue
    }
  }

  # Without the top's SPEF only nets that lie wholly inside a slice count.
  set owners [list [owner [string map {\\ {}} $driver]] [owner [string map {\\ {}} $name]]]
  if {$without_top_spef && "top" in $owners} {
    continue
  }
  if {$section eq "whole" && ![loaded $name]} {
    incr skipped
    continue
  }
  lappend unannotated $name
}
set annotation_summary [lindex [split [string trim $annotation] \n] 0]

# Path classes
# Each class is searched from its own startpoints, so a path of one class never hides another's at the
# same endpoint. Paths that start or end at a port are reported and not judged. The port budgets count from
# the mean register clock arrival, which here takes in the slices' registers and lies about 40 ps later
# than in the top's own sign-off, where the slices are macros and the budgets are judged.
set classes {slice slice_to_top top_to_slice top ports}
set judged {slice slice_to_top top_to_slice top}
set class_titles {slice "inside a slice" slice_to_top "slice to top" top_to_slice "top to slice" top "inside the top"
  ports "to and from ports"}
foreach class $classes {
  foreach check {setup hold} {
    set worst($class,$check) {}
    set paths($class,$check) 0
    set failing($class,$check) {}
    set shown($class,$check) {}
  }
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 1 0 1 1 1 0 0
sta::set_report_path_digits 1
set endpoint_limit [expr {[llength [sta::endpoints]] + 1}]

proc tally {from start_owner} {
  global classes worst paths failing shown endpoint_limit
  foreach path_end [find_timing_paths -from $from -path_delay min_max -endpoint_path_count 1 \
                      -group_path_count $endpoint_limit] {
    set end_pin [$path_end pin]
    set end_owner [expr {[$end_pin is_top_level_port] ? "port" : [owner [get_full_name $end_pin]]}]
    if {$start_owner eq "port" || $end_owner eq "port"} {
      set class ports
    } elseif {$start_owner eq "top"} {
      set class [expr {$end_owner eq "top" ? "top" : "top_to_slice"}]
    } else {
      set class [expr {$end_owner eq $start_owner ? "slice" : "slice_to_top"}]
    }
    set check [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
    set slack [sta::time_sta_ui [$path_end slack]]
    incr paths($class,$check)
    if {$worst($class,$check) eq "" || $slack < $worst($class,$check)} {
      set worst($class,$check) $slack
    }
    if {$slack < 0} {
      dict set failing($class,$check) [get_full_name $end_pin] 1
    }
    lappend candidates($class,$check) [list $slack $path_end]
  }

  # Path ends live until the next search, so the worst ten of each class are written out now.
  foreach key [array names candidates] {
    foreach candidate [lrange [lsort -real -index 0 $candidates($key)] 0 9] {
      lassign $candidate slack path_end
      sta::with_output_to_variable text [list sta::report_path_ends [list $path_end]]
      lappend shown($key) [list $slack $text]
    }
    set shown($key) [lrange [lsort -real -index 0 $shown($key)] 0 9]
  }
  puts "Paths from $start_owner searched after [expr {[clock seconds] - $::started}] s"
}

# Register clock pins (the SRAMs' read clocks among them) are far quicker to search from than instances.
set starts {}
foreach pin [all_registers -clock_pins] {
  dict lappend starts [owner [get_full_name $pin]] $pin
}
foreach name $slice_names {
  tally [dict get $starts $name] $name
}
tally [dict get $starts top] top
tally [all_inputs -no_clocks] port

# Results
set problems {}
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] loaded pins unannotated"
}

# Every path falls in some class, so the design's worst slack must be one of theirs.
foreach check {setup hold} min_max {max min} {
  set design_worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set class_worst {}
  foreach class $classes {
    if {$paths($class,$check) && ($class_worst eq "" || $worst($class,$check) < $class_worst)} {
      set class_worst $worst($class,$check)
    }
  }
  if {$class_worst eq "" || abs($design_worst - $class_worst) > 0.05} {
    lappend problems "worst $check slack [format %.1f $design_worst] ps lies outside the classes"
  }
}

set summary {}
foreach check {setup hold} {
  set fields {}
  foreach class $classes {
    if {!$paths($class,$check)} {
      lappend problems "no $check path $class"
      lappend fields "$class none"
      continue
    }
    set count [dict size $failing($class,$check)]
    if {$worst($class,$check) < 0 && $class in $judged} {
      lappend problems "$check $class [format %.1f $worst($class,$check)] ps"
    }
    lappend fields "$class [format %.1f $worst($class,$check)] ($count)"
  }
  lappend summary "$check [join $fields {, }]"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]

# Report
set report_file $work/${corner}_${mode}.rpt
set report [open $report_file w]
puts $report "Flat timing of cde_top, $corner corner, $mode mode"
puts $report ""
puts $report "Slices: [join $slice_names {, }], each with $slice_dir/final.spef"
if {[file exists $top_dir/final.spef]} {
  puts $report "Top: $top_dir/final.spef"
} else {
  puts $report "Top: no SPEF (development run)"
}
puts $report "Annotation: $annotation_summary [llength $unannotated] loaded pins unannotated,\
  $skipped drivers without a load passed over."
foreach name [lrange $unannotated 0 19] {
  puts $report "  $name"
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts $report "Port budgets of $clock count from $pin."
  }
}
puts $report ""
puts $report [format "%-16s %-6s %12s %10s %10s" class check "worst (ps)" failing endpoints]
foreach class $classes {
  foreach check {setup hold} {
    set slack [expr {$paths($class,$check) ? [format %.1f $worst($class,$check)] : "none"}]
    puts $report [format "%-16s %-6s %12s %10d %10d" $class $check $slack \
                    [dict size $failing($class,$check)] $paths($class,$check)]
  }
}
foreach class $classes {
  foreach check {setup hold} {
    puts $report ""
    puts $report "==== [dict get $class_titles $class], $check: [llength $shown($class,$check)] worst paths"
    foreach entry $shown($class,$check) {
      puts $report [lindex $entry 1]
    }
  }
}
close $report

puts "flat timing $corner $mode $verdict: [join $summary {; }] ps (failing endpoints)"
foreach problem $problems {
  puts "  $problem"
}
puts "Report $report_file, [expr {[clock seconds] - $started}] s"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
