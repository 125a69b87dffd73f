source eco/steps.tcl

begin_round round2

# ELECTRICAL MISSES
repair_design -slew_margin 10 -cap_margin 10
check_budget "the electrical repair"

# Drivers over their limits
# The resizer reads no wire on a net that it changes, and left the base's repair buffers over
# their capacitance limit on the extraction. The driver of each pin still over a slew or
# capacitance limit is given the next drive strength of its own cell.
set drivers [electrical_drivers $::env(REPORT_DIR)/round2_electrical_violators.rpt]
set resized [upsize_cells [lmap pin $drivers {cell_of $pin}]]
puts "eco: [llength $resized] drivers over their limits resized"
check_budget "the driver sizing"

# SETUP
# Repaired again on the extraction of the first round, with less margin, since the nets that
# the first round changed are now timed on their wires.
repair -setup -setup_margin 0.1 -skip_buffer_removal -max_buffer_percent [buffer_percent 0.4]
check_budget "the setup repair"

# HOLD
repair -hold -hold_margin 0.1 -max_buffer_percent [buffer_percent 0.4]
check_budget "the hold repair"

end_round
