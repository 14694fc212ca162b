# cde_top for stepping B: the base constraints with the raised hold guard and the tighter data slew limit

source [file join [file dirname [info script]] .. constraints cde_top.sdc]

# Stepping B
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]

# The flow's margin at the slices' clock pins replaces the clocks' uncertainty there, so it takes the new hold
# guard too, with 10 ps more. The slices' views hold none of the slice's derates: on the ECO top of 777da65 with
# the slice ECO of 566670c, hold from ingress_data[80] into slice 3's upd_flags[0] read +7.0 ps at FF on the
# views and -2.1 ps in flat timing, both against the 10 ps guard.
if {$::sdc_mode eq "flow" && [llength $slice_clock_pins]} {
  set_clock_uncertainty -setup 58 [get_pins $slice_clock_pins]
  set_clock_uncertainty -hold 20 [get_pins $slice_clock_pins]
}
