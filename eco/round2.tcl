set stage_start [clock seconds]
set ::clock_tree_built 1
source flow/load.tcl
source flow/clock_layout.tcl
source flow/stage_report.tcl
source eco/steps.tcl
set_propagated_clock [all_clocks]

begin_round round2

# ELECTRICAL MISSES
repair_design -slew_margin 10 -cap_margin 10
check_budget "the electrical repair"

# Drivers over their limits
# The resizer reads no wire on a net that it changes, and left the base's repair buffers over
# their capacitance limit on the extraction. The driver of each pin still over a slew or
# capacitance limit is given the next drive strength of its own cell.
set violators $::env(REPORT_DIR)/round2_electrical_violators.rpt
report_check_types -max_slew -max_capacitance -violators > $violators
set drivers [dict create]
set file [open $violators]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $pin] == 1} {
    dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
close $file
set resized 0
foreach name [dict keys $drivers] {
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  set master [get_property $cell ref_name]
  set fixed [lmap pattern $::fixed_size_cells {string match $pattern $master}]
  if {[dict exists $::clock_cells $name] || 1 in $fixed ||
      ![regexp {^(sg13g2_\w+)_(\d+)$} $master -> family drive]} {
    continue
  }
  set stronger {}
  foreach lib_cell [get_lib_cells ${family}_*] {
    if {[regexp "^${family}_(\\d+)\$" [get_name $lib_cell] -> size] && $size > $drive} {
      lappend stronger $size
    }
  }
  if {[llength $stronger]} {
    set size [lindex [lsort -integer $stronger] 0]
    replace_cell $cell ${family}_$size
    puts "eco: $name from ${family}_$drive to ${family}_$size"
    incr resized
  }
}
puts "eco: $resized drivers over their limits resized"
check_budget "the driver sizing"

# SETUP
# Repaired again on the extraction of the first round, with less margin, since the nets that
# the first round changed are now timed on their wires.
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -max_buffer_percent [buffer_percent 0.4]
check_budget "the setup repair"

# HOLD
repair_timing -hold -hold_margin 0.1 -max_buffer_percent [buffer_percent 0.4]
check_budget "the hold repair"

end_round
