# The routed base top made ready for its ECO: the ECO slice's abstract, and spacing for the north nets

# Slice abstract
# The base top was placed and routed over the base slice's LEF abstract. The ECO slice keeps its pins and
# outline, but its obstructions are its own (on the builds of e89dbb4 and 566670c, each of the 12 starts at
# y = 0.091 um instead of 0.103 um). The slices take the ECO slice's abstract here, so that the ECO routes the
# top against it and the database that it writes holds it.

read_db $::env(IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set base_master [$db findMaster cde_slice]
if {$base_master eq "NULL"} {
  error "the database holds no cde_slice"
}

# The abstract is read as a library of its own, named after its file, beside the base slice's.
set folder [file dirname $::env(OUT_DB)]/abstract
file mkdir $folder
file copy -force $::env(BLOCK_LEF) $folder/cde_slice_eco.lef
read_lef -library $folder/cde_slice_eco.lef
set eco_lib [$db findLib cde_slice_eco]
if {$eco_lib eq "NULL"} {
  error "the ECO slice's abstract was not read"
}
set eco_master [$eco_lib findMaster cde_slice]

# Outline and pins must be equal, since the slices keep their place and their routes.
if {[$base_master getWidth] != [$eco_master getWidth] || [$base_master getHeight] != [$eco_master getHeight]} {
  error "the ECO slice's outline differs from the base slice's"
}
proc pin_shapes {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
  }
  return $pins
}
set base_pins [pin_shapes $base_master]
set eco_pins [pin_shapes $eco_master]
if {[lsort [dict keys $base_pins]] ne [lsort [dict keys $eco_pins]]} {
  error "the ECO slice's pins differ from the base slice's"
}
set moved 0
dict for {name shapes} $base_pins {
  if {[dict get $eco_pins $name] ne $shapes} {
    puts "pin $name differs"
    incr moved
  }
}
if {$moved} {
  error "$moved of the ECO slice's pins differ from the base slice's"
}

set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $base_master} {
    set location [$inst getLocation]
    set orient [$inst getOrient]
    if {![$inst swapMaster $eco_master]} {
      error "[$inst getName] did not take the ECO slice's abstract"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      error "[$inst getName] moved when it took the ECO slice's abstract"
    }
    incr swapped
  }
}

# The base slice's abstract goes, so that one cde_slice remains.
odb::dbLib_destroy [$base_master getLib]
puts "Slices given the ECO slice's abstract: $swapped"
foreach box [$eco_master getObstructions] {
  puts [format "  obstruction %-6s from y = %.3f um" [[$box getTechLayer] getName] [expr {[$box yMin] / 1000.0}]]
}

# North nets
# A net to a pin on the north edge crosses the upper row of slices on M7 for about 85 um, where the router lays
# these nets on neighbouring tracks. On the ECO top of 777da65, eg_data[6] ran between eg_data[7] and eg_data[9],
# 64 nm from each, for 84 um, and read 23.1 fF of wire and 114.9 ps at SS against the ECO's 90 ps; eg_data[7],
# with one such neighbour, read 16.6 fF. The ECO routes every signal net again, so each north net takes double
# spacing, which keeps the next track beside it free.
create_ndr -name north_spacing -spacing {*2} -width {*1}
set north_spacing [$block findNonDefaultRule north_spacing]
set die_top [[$block getDieArea] yMax]
set spaced 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$bterm getBBox] yMax] < $die_top} {
    continue
  }
  $net setNonDefaultRule $north_spacing
  incr spaced
}
puts "North nets given double spacing: $spaced"

write_db $::env(OUT_DB)
