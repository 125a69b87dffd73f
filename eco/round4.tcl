source eco/steps.tcl

begin_round round4

# ELECTRICAL MISSES
set drivers [electrical_drivers $::env(REPORT_DIR)/round4_electrical_violators.rpt]
puts "eco: [llength [upsize_cells [lmap pin $drivers {cell_of $pin}]]] drivers over their limits resized"
check_budget "the driver sizing"

# HOLD
# The buffers that round 3 put beside the bank registers took the long wires off their outputs,
# so the scan paths from those registers to their neighbours now arrive early. The resizer saw
# no miss before routing, because it timed the new nets without wires.
repair -hold -hold_margin 0.1 -max_buffer_percent [buffer_percent 0.4]
check_budget "the hold repair"

end_round
