source eco/steps.tcl

begin_round round3

# SLOW STAGES ON THE FAILING PATHS
# What round 2 left are long wires behind small repair buffers (u_egress/place16939 drives
# 0.48 pF at a slew of 1.5 ns in trial e01), which the resizer did not size up. Each failing setup
# path at the slow corner is walked in func mode, and every cell on it whose output slews over
# 0.8 ns gets the next drive strength.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set path_pins {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    lappend path_pins [get_full_name [get_property $point pin]]
  }
}
set slow_cells [dict create]
foreach name [lsort -unique $path_pins] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] == 1 && [get_property $pin direction] eq "output" &&
      [get_property $pin slew_max] > 0.8} {
    dict set slow_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
unset_case_analysis [get_ports {scan_en scan_mode}]
puts "eco: [llength [upsize_cells [dict keys $slow_cells]]] slow stages resized"
check_budget "the path sizing"

# ELECTRICAL MISSES
# A driver over its limit that can be sized up is, and one that cannot (a register, which keeps
# its size, or an o21ai_1, the only size there is) gets a buf_4 beside it that takes over its
# loads.
set drivers [electrical_drivers $::env(REPORT_DIR)/round3_electrical_violators.rpt]
set resized [upsize_cells [lmap pin $drivers {cell_of $pin}]]
foreach pin_name $drivers {
  set name [cell_of $pin_name]
  if {$name in $resized || [dict exists $::clock_cells $name]} {
    continue
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -buffer_name eco_drive \
    -net_name eco_drive -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts "eco: $pin_name gets a buffer beside it"
}
check_budget "the electrical repair"

# HOLD
repair_timing -hold -hold_margin 0.1 -max_buffer_percent [buffer_percent 0.4]
check_budget "the hold repair"

end_round
