set stage_start [clock seconds]
set ::clock_tree_built 1
source flow/load.tcl
source flow/clock_layout.tcl
source flow/stage_report.tcl
source flow/clock_balance.tcl
set_propagated_clock [all_clocks]
source flow/global_route.tcl
source flow/macro_diodes.tcl

# MACRO INPUT DIODES
# Legalized ahead of the leaf balance, whose arrivals follow the placement.
set macro_diodes [place_macro_diodes]
detailed_placement

# CLOCK LEAF BALANCE
# On global route parasitics and ahead of any repair, since every repair depends on the arrivals.
# One sg13g2_buf_2 ahead of a leaf driver added 0.139 ns at the slow corner in the r08 trial.
# Buffers added in the session of a later repair left the estimator inconsistent (EST-0104), so
# the new cells are only legalized here, and the next stage routes the design again.
pin_access
route_globally $::env(REPORT_DIR)/balance_congestion.rpt
estimate_parasitics -global_routing
lassign [balance_clock_leaves slow sg13g2_buf_2 0.139 8 0.22] deviation_before deviation_planned added
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_OUTPUT)

set report [open $::env(REPORT_DIR)/balance.rpt w]
puts $report [format "Stage balance, %.1f min, func mode, global route parasitics" \
  [expr {([clock seconds] - $stage_start) / 60.0}]]
puts $report [format "clk_core registers, largest deviation from the mean at slow: %.3f ns before, %.3f ns planned" \
  $deviation_before $deviation_planned]
puts $report "Buffers added ahead of leaf drivers: $added"
puts $report "Diodes added beside macro inputs: $macro_diodes"
close $report
