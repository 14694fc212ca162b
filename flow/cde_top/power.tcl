# cde_top power grid: the slice grid in the spine, a mesh from M7 to M9 over the die

source flow/scripts/setup.tcl
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set slices {}
set upper_row 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cde_slice"} {
    lappend slices $inst
    if {[$inst getOrient] eq "MX"} {
      set upper_row [expr {min($upper_row, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    }
  }
}
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The north pins keep clear of these M7 columns, so the column pitch and offset are shared with the
# floorplan script.
set column_offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset $column_offset \
  -starts_with GROUND

# M8 pairs every 5.4 um, the top one as close under the upper row as the 1 um wide-metal spacing
# allows. The slice grids own M8 over the slices, so the spine's top and bottom rows would otherwise
# reach M8 only through 20 um of M7.
set top_vdd [expr {$upper_row - 0.5 - 1.0 - 0.8 - 0.04}]
set m8_offset [expr {fmod($top_vdd - 2.7 - $core_y, 5.4)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset $m8_offset -starts_with GROUND

# PSM, in sign-off too, feeds a macro's whole current into the middle of each of its pin shapes, so
# a slice draws its 86 mA down the column over its centre. The slice columns stand at one phase of a
# 5.4 um pitch within 0.22 um, which puts an M9 pair 1.35 um either side of every centre.
set phases {}
foreach inst $slices {
  set box [$inst getBBox]
  set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  lappend phases [expr {fmod($centre - 1.35 - $core_x, 5.4)}]
}
set m9_offset [expr {[tcl::mathop::+ {*}$phases] / [llength $phases]}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset $m9_offset -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing, so these connections take a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# Each slice gets its own grid, since the M7 columns meet the slices of the middle column at another
# offset. The halo is 0.5 um toward the spine, so that the spine's outer rails keep their vias to M5.
proc strap_centre {inst pin} {
  set master [$inst getMaster]
  set centres {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set centre [tcl::mathfunc::min {*}$centres]
  if {[$inst getOrient] eq "MX"} {
    set centre [expr {[ord::dbu_to_microns [$master getHeight]] - $centre}]
  }
  return $centre
}

set index 0
foreach inst $slices {
  set grid slice_[incr index]
  regsub -all {[][\\.*+?^${}()|]} [$inst getName] {\\&} pattern
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list "^$pattern\$"] \
    -halo {1.0 0.5 1.0 0.5}
  set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]

  # No north net crosses the lower row, which takes an M7 pair every 5.4 um. The upper row keeps the
  # columns of the core grid and gets one more pair on its centre, which the north pins must keep
  # clear of as they do of the columns.
  set pitch [expr {[$inst getOrient] eq "R0" ? 5.4 : 10.8}]
  set offset [expr {fmod($core_x + $column_offset - $x + 100 * $pitch, $pitch)}]
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.192 -pitch $pitch -offset $offset \
    -starts_with GROUND
  set centre [expr {$width / 2}]
  set distance [expr {abs(fmod($centre - $offset - 0.368 + 5.4, 10.8) - 5.4)}]
  if {$pitch > 5.4 && $distance > 1.5} {
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.192 -pitch $pitch \
      -offset [expr {$centre - 0.368}] -number_of_straps 1 -starts_with GROUND
  }

  # One M8 pair for each pair of slice pin straps, each M8 strap 1.16 um beside the pin that it feeds.
  set vdd [strap_centre $inst VDD]
  set vss [strap_centre $inst VSS]
  set side [expr {$vss < $vdd ? -1 : 1}]
  set m8_vss [expr {$vss + $side * (2.7 - abs($vdd - $vss)) / 2}]
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 \
    -offset [expr {fmod($m8_vss + 5.4, 5.4)}] -starts_with GROUND

  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Routing obstructions beside the upper row
# The upper row's slices own M2 to M6, so the north nets cross them on M7. With the channels between them and
# the margins beside them open on the lower layers, the global router took some north nets round through a
# channel: eg_data[87] had 162 um of guides on M4 and 92 um on M3 for a span of 86 um, and read 76 ohm and
# 0.52 fF a micron and 543 ps of slew at SS once routed. No cell stands there, so M2 to M6 are closed from the
# upper row's lower edge to the north edge, leaving M7 to the north nets. The north margin stays open: the
# north nets step between M7 tracks on M6 there, and closed, it held the detailed router at about 600
# spacing violations. The grid is built first, so its straps are unaffected.
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set margin $core_x
set upper_bottom $upper_row
# The slice's abstract leaves its own 1.08 um core margin free on every layer, and in_data nets went down M3 and
# M5 there beside a channel (in_data[21], 27.5 fF and 3.9 kohm, 220 ps at its hold buffer), so each
# obstruction takes in that margin of the slices beside it as well.
set band 1.08
set boxes [list [list 0 $upper_bottom [expr {$margin + $band}] $height] \
  [list [expr {$width - $margin - $band}] $upper_bottom $width $height]]
set upper {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [ord::dbu_to_microns [[$inst getBBox] yMin]] > $height / 2} {
    lappend upper [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set upper [lsort -real -index 0 $upper]
for {set i 1} {$i < [llength $upper]} {incr i} {
  lappend boxes [list [expr {[lindex $upper [expr {$i - 1}] 1] - $band}] $upper_bottom \
    [expr {[lindex $upper $i 0] + $band}] $height]
}
set closed 0
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  foreach name {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    incr closed
  }
}
puts "Routing obstructions beside the upper row: $closed on [llength $boxes] areas"

write_db $::env(OUT_DB)
