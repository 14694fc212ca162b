# cde_top for stepping B: the base constraints with the raised hold guard and the tighter data slew limit

source [file join [file dirname [info script]] .. constraints cde_top.sdc]

# Stepping B
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]

# The flow's margin at the slices' clock pins replaces the clocks' uncertainty there, so it takes the new hold
# guard too.
if {$::sdc_mode eq "flow" && [llength $slice_clock_pins]} {
  set_clock_uncertainty -setup 58 [get_pins $slice_clock_pins]
  set_clock_uncertainty -hold 10 [get_pins $slice_clock_pins]
}
