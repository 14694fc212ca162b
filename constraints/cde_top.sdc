# cde_top constraints, in ps and fF

# The flow reads this file alone, with scan_en and test_mode left free so that shift paths get hold repair.
# The mode files set sdc_mode to func or shift and then source it.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}

# core_clk and ts_clk
if {$::sdc_mode eq "shift"} {
  set core_period 10000
  set ts_period 10000
} else {
  set core_period 943
  set ts_period 3200
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ts_clk -period $ts_period [get_ports ts_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Slew limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 90 [all_clocks]

# Test controls by mode
if {$::sdc_mode eq "func"} {
  # Nothing shifts in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # The internal resets work in functional mode.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$::sdc_mode eq "shift"} {
  # Every scan flop takes its scan input and every clock gate is open while the chains shift.
  set_case_analysis 1 [get_ports scan_en]
  # test_mode holds both internal resets inactive while the chains shift.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# The hand-off timing views leave the clock ports undriven, because write_timing_model would count their
# driving cell into every arc.
if {[info exists ::sdc_views] && $::sdc_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ts_outside [at_mean_arrival ts_clk]

# Ingress and egress
set core_inputs [get_ports {in_data[*] in_valid eg_ready}]
set_input_delay {*}$core_outside -max 380 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {eg_data[*] eg_bytes[*] eg_channel[*] eg_sop eg_eop eg_valid in_ready}]
set_output_delay {*}$core_outside -max 470 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Time of day
set_input_delay {*}$ts_outside -max 1300 [get_ports {tod[*]}]
set_input_delay {*}$ts_outside -min 0 [get_ports {tod[*]}]

# Scan ports
# The last scan_in and scan_out carry the ts_clk chain, the rest core_clk chains. Their budgets are 40% of the
# period each way, since the tester drives them at the shift clock.
set ts_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ts_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ts_outside -max [expr {0.4 * $ts_period}] [get_ports "scan_in\[$ts_chain\]"]
set_input_delay {*}$ts_outside -min 0 [get_ports "scan_in\[$ts_chain\]"]
set_output_delay {*}$ts_outside -max [expr {0.4 * $ts_period}] [get_ports "scan_out\[$ts_chain\]"]
set_output_delay {*}$ts_outside -min 0 [get_ports "scan_out\[$ts_chain\]"]

if {$::sdc_mode ne "shift"} {
  # Scan ports carry data only while scan_en is high, at the 10 ns shift clock. The slices' timing views can't
  # see that their scan inputs are idle with scan_en low, so outside shift mode the scan port paths get ten
  # core_clk cycles. The scan_ports check proves the structure behind this on the layout: scan inputs reach only
  # SI pins whose SE comes from scan_en, and scan outputs are driven by chain ends only, which the tester
  # samples in shift mode alone.
  set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
  set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
}

# Test controls
# scan_en and test_mode reach every scan flop and clock gate, including those of the slices, so the tester
# takes only 20% of the period.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

if {$::sdc_mode eq "flow"} {
  # The flow leaves scan_en and test_mode free at the functional period. Both change only between shift and
  # capture at the 10 ns shift clock, so their own paths get ten core_clk cycles here.
  set_multicycle_path -setup 10 -from $test_inputs
  set_multicycle_path -hold 9 -from $test_inputs
}

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ts_outside 0 [get_ports ts_rst_n]

# core_rst_n and ts_rst_n are asynchronous and enter through their own two-flop synchronizers. Their first stage
# must see the pin within one period of its clock, and hold is meaningless there.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $ts_period -ignore_clock_latency -from [get_ports ts_rst_n]
set_false_path -hold -from [get_ports ts_rst_n]

# Time-of-day crossing
# The snapshot and its request flag cross from ts_clk into core_clk, and the acknowledge flag returns. The core
# side loads the snapshot two synchronizer stages after the flag, so each path must settle within one core_clk
# period. Hold between the asynchronous clocks is meaningless.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ts_clk]

if {$::sdc_mode eq "flow"} {
  # Slice inputs
  # The slices' timing views leave out the slice's own derates, and their setup arcs take no input slew. On the
  # top build of flow 0f25cc3, flat timing read the worst path into slice 0 26.2 ps worse than the top on the
  # views did (-9.6 against +16.5 ps at SS). The flow therefore times the slices' inputs with 30 ps more setup
  # uncertainty at the slices' clock pins. A pin's own uncertainty replaces the clock's, so its hold
  # uncertainty is set there too.
  set slice_clock_pins {}
  foreach slice [get_cells -quiet -filter "ref_name == cde_slice" *] {
    lappend slice_clock_pins [get_full_name $slice]/core_clk
  }
  if {[llength $slice_clock_pins]} {
    set_clock_uncertainty -setup 58 [get_pins $slice_clock_pins]
    set_clock_uncertainty -hold 5 [get_pins $slice_clock_pins]
  }

  # The test controls also reach the ts_clk flops. Held in func mode and timed at the 10 ns shift clock in
  # shift mode, they get ten core_clk periods here, as on their other paths.
  set_max_delay [expr {10 * $core_period}] -ignore_clock_latency -from $test_inputs -to [get_clocks ts_clk]
}
