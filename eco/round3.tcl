source eco/steps.tcl

begin_round round3

# From this round on, a round whose input has no miss changes nothing, so that the input is passed
# on without routing.
if {![no_misses $::misses_before]} {
  # SLOW STAGES ON THE FAILING PATHS
  # What round 2 left are long wires behind small repair buffers (u_egress/place16939 drives
  # 0.48 pF at a slew of 1.5 ns in trial e01), which the resizer did not size up.
  puts "eco: [llength [upsize_slow_stages 0.8]] slow stages resized"
  check_budget "the path sizing"

  # ELECTRICAL MISSES
  relieve_drivers $::env(REPORT_DIR)/round3_electrical_violators.rpt
  check_budget "the electrical repair"

  # SETUP
  # Round 2's routed changes can leave setup misses of their own, since the resizer planned them
  # without wires, so the repair runs again, with round 2's margin, on this round's extraction.
  repair -setup -setup_margin 0.1 -skip_buffer_removal -max_buffer_percent [buffer_percent 0.4]
  check_budget "the setup repair"

  # HOLD
  # First without taking setup below the margin, then whatever hold is left.
  repair -hold -hold_margin 0.1 -setup_margin 0.1 -max_buffer_percent [buffer_percent 0.4]
  repair -hold -hold_margin 0.1 -max_buffer_percent [buffer_percent 0.4]
  check_budget "the hold repair"
}

end_round
