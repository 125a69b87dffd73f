set stage_start [clock seconds]
set ::clock_tree_built 1
source flow/load.tcl
source flow/clock_layout.tcl
source flow/stage_report.tcl
source flow/global_route.tcl
source flow/macro_diodes.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
pin_access
set congestion $::env(REPORT_DIR)/grt_congestion.rpt
route_globally $congestion

# REPAIR ON ROUTING ESTIMATES
# Routes around the macros come out longer than the placement estimate, which shows as slew
# misses on long nets and as setup and hold misses. The leaf balance of the stage before changed
# register arrivals after the placement and tree stages had repaired setup with the ECO margin
# (SETUP_SLACK_MARGIN), so setup is repaired with that margin again here. Hold buffers are kept
# off paths with less than 0.2 ns of setup slack first, and placed anywhere only for what is
# left. The routes of changed nets are redone incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin 0.05 -setup_margin 0.2
repair_timing -hold -hold_margin 0.05
repair_design -slew_margin 10 -cap_margin 10
set macro_diodes_moved [keep_macro_diodes]
detailed_placement
global_route -end_incremental -allow_congestion

# The incremental route redoes only the changed nets and can leave overflow that the congestion
# iterations of a whole route clear, so the design is routed again before the stage may pass.
route_globally $congestion
estimate_parasitics -global_routing

# ANTENNAS
repair_wire_antennas
check_placement -verbose
global_connect
set antenna_nets [check_antennas -report_file $::env(REPORT_DIR)/grt_antennas.rpt]

write_db $::env(STAGE_OUTPUT)

estimate_parasitics -global_routing
stage_report grt "global route parasitics, capacitance x1.12 slow and x0.88 fast" [list \
  "Global route overflow 0" "Nets over the antenna ratio after repair $antenna_nets" \
  "Macro input diodes moved back onto their pins' nets $macro_diodes_moved"]
