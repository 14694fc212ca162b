# Parasitics of an ECO's written database
# The ECO's own extraction comes before its flavour swaps after routing, which keep every wire but are
# written into the database after it. The SPEF that the hand-off and flat timing read is extracted here
# from the database as written.

source flow/scripts/setup.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
