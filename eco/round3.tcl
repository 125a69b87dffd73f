source eco/steps.tcl

proc relieve_slow_stages {slew_limit} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set slow_pins [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [get_full_name [get_property $point pin]]]]
      if {[llength $pin] == 1 && [get_property $pin direction] eq "output" &&
          [get_property $pin slew_max] > $slew_limit &&
          ![dict exists $::clock_cells [get_full_name [get_cells -of_objects $pin]]]} {
        dict set slow_pins [get_full_name $pin] 1
      }
    }
  }
  if {[info exists ::env(SCAN_INPUTS_FREE)]} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  foreach pin_name [dict keys $slow_pins] {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -buffer_name eco_slow \
      -net_name eco_slow -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    puts "eco: $pin_name gets a buffer beside it"
  }
  return [dict size $slow_pins]
}

begin_round round3

# From this round on, a round whose input has no miss changes nothing, so that the input is passed
# on without routing.
if {![no_misses $::misses_before]} {
  # SLOW STAGES ON THE FAILING PATHS
  # What round 2 left are long wires behind small repair buffers (u_egress/place16939 drives
  # 0.48 pF at a slew of 1.5 ns in trial e01), which the resizer did not size up.
  puts "eco: [llength [upsize_slow_stages 0.8]] slow stages resized"
  check_budget "the path sizing"

  # A slow stage that has no larger size stays slow after the sizing, and where the resizer cannot
  # build a buffer tree from the net's global routes (RSZ-0075) its setup repair leaves it too: in
  # e12 the nor3_2 u_context/_13782_ drove 0.224 pF at a slew of 2.18 ns on the paths into two
  # clock gate enables. Each output on a failing path that still slews over 0.8 ns at slow gets a
  # buf_4 beside it that takes over its loads, as an electrical miss does (relieve_drivers).
  puts "eco: [relieve_slow_stages 0.8] slow stages given a buffer"
  check_budget "the slow stage buffering"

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
