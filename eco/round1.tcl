source eco/steps.tcl

begin_round round1

# ELECTRICAL MISSES
repair_design -slew_margin 10 -cap_margin 10
check_budget "the electrical repair"

# SETUP
# The resizer times the nets that it changes without wires (EST-0027), so it sees them faster
# than they will route. Setup gets 0.3 ns of margin for that, and the second round repairs on the
# extraction of this one. The base's buffers stay, so that every change is an addition, a new size
# or a move, the three kinds that the limit counts.
repair -setup -setup_margin 0.3 -skip_buffer_removal -max_buffer_percent [buffer_percent 0.4]
check_budget "the setup repair"

# HOLD
# Rerouting the repaired nets moved hold on neighbouring paths by up to 0.09 ns in the base's own
# repair, hence the margin.
repair -hold -hold_margin 0.1 -max_buffer_percent [buffer_percent 0.4]
check_budget "the hold repair"

end_round
