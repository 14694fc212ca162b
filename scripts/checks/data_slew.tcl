# Slew on data pins over 90 ps and over the SDC's limit

source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

# Limit as the timer holds it
set written $::env(REPORT).sdc
write_sdc $written
set file [open $written]
set limit ""
foreach line [split [read $file] "\n"] {
  regexp {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> limit
}
close $file
if {$limit eq ""} {
  fail "$label: the SDC sets no data slew limit"
  finish
}

# Every pin off the clock networks
# Repair aims data nets at 90 ps, the limit of stepping B, while the base SDC keeps 120 ps, so every pin over
# 90 ps is reported with its net at both steppings. The SDC's own limit is left to sign-off.
set network [clock_network]
set slews {}
set unread {}
set ports [get_ports -filter "direction != power && direction != ground" *]
foreach pin [concat [get_pins -hierarchical *] $ports] {
  set name [get_full_name $pin]
  if {[dict exists $network $name]} {
    continue
  }
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![finite $rise] || ![finite $fall]} {
    lappend unread "$name ($rise, $fall)"
    continue
  }
  lappend slews [list $name [expr {max($rise, $fall)}] $pin]
}
if {[llength $slews] == 0} {
  fail "$label: no data pins read"
  finish
}
foreach item $unread {
  fail "$label: no slew at $item"
}

set tight_pins 0
set tight_nets {}
set over 0
foreach item $slews {
  lassign $item name slew pin
  if {$slew > $limit} {
    incr over
  }
  if {$slew > 90.0} {
    incr tight_pins
    # A top-level port has no net of its own in get_nets -of_objects, but its net shares its name.
    if {[catch {get_nets -quiet -of_objects $pin} nets]} {
      set nets [get_nets -quiet [get_full_name $pin]]
    }
    foreach net $nets {
      dict set tight_nets [get_full_name $net] 1
    }
  }
}
note [format "%s: %d data pins read, %d pins on %d nets over 90 ps, %d pins over the SDC's %.0f ps" \
  $label [llength $slews] $tight_pins [dict size $tight_nets] $over $limit]

# Worst pins
foreach item [lrange [lsort -real -decreasing -index 1 $slews] 0 9] {
  note [format "%s:   %-60s %6.1f ps" $label {*}[lrange $item 0 1]]
}
finish
