source eco/steps.tcl

# Rounds 4 and 5 run this script, each named after its output.
set name [file rootname [file tail $::env(STAGE_OUTPUT)]]
begin_round $name

if {![no_misses $::misses_before]} {
  # ELECTRICAL MISSES
  set drivers [electrical_drivers $::env(REPORT_DIR)/${name}_electrical_violators.rpt]
  puts "eco: [llength [upsize_cells [lmap pin $drivers {cell_of $pin}]]] drivers over their limits resized"
  check_budget "the driver sizing"

  # SETUP
  # As in round 3: the routed changes of the round before can leave setup misses.
  repair -setup -setup_margin 0.1 -skip_buffer_removal -max_buffer_percent [buffer_percent 0.4]
  check_budget "the setup repair"

  # HOLD
  # The buffers that round 3 put beside the bank registers took the long wires off their outputs,
  # so the scan paths from those registers to their neighbours now arrive early. The resizer saw
  # no miss before routing, because it timed the new nets without wires.
  repair -hold -hold_margin 0.1 -setup_margin 0.1 -max_buffer_percent [buffer_percent 0.4]
  repair -hold -hold_margin 0.1 -max_buffer_percent [buffer_percent 0.4]
  check_budget "the hold repair"
}

end_round
