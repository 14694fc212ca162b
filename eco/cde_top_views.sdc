# cde_top stepping B, for its hand-off timing views
set ::sdc_views 1
set ::sdc_mode func

# The top's constraints drive its data inputs with a BUFx4, which write_timing_model would count into every
# input arc, so set_driving_cell does nothing while they are read here.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] cde_top.sdc]
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
