# Libraries, corners and parasitics shared by every stage

# Results repeat exactly only at a fixed thread count, which make passes down.
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
} else {
  set_thread_count 4
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# The kit's fast and slow views differ in a few arcs and in output-pin timing groups, which OpenSTA reports
# once for every cell.
suppress_message STA 1111
suppress_message STA 1212

# Slow and fast corners, or one corner where a session needs it alone
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }

  # The SRAM has a typical view only, which serves both corners under the SDC's derate.
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# A hardened block brings one view for each corner.
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach {corner path} $::env(BLOCK_LIBS) {
    if {$corner in $corners} {
      read_liberty -corner $corner $path
    }
  }
}

read_db $::env(IN_DB)

# The hand-off step leaves SDC empty and reads its mode's file alone, after the parasitics.
if {$::env(SDC) ne ""} {
  read_sdc $::env(SDC)
}
source $platform_dir/setRC.tcl

# Routing layers from the level's configuration
set design [[ord::get_db_block] getName]
set config [open flow/$design/config.mk]
regexp -line {^export MAX_ROUTING_LAYER = (M\d)} [read $config] -> top_layer
close $config
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# DFFHQx4 has no scan twin, and the fractional drive cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFL* ICG*}
