source eco/steps.tcl

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_INPUT_SPEF)_$corner.spef
}

# CHANGES AGAINST THE BASE
set round_name [file rootname [file tail $::env(STAGE_OUTPUT)]]
set base_states [base_cell_states $::env(ECO_BASE_DB)]
set change_limit [expr {int(floor($::env(ECO_LIMIT_PCT) / 100.0 * [dict size $base_states]))}]
set changes [changed_cells $base_states [cell_states $block]]

# ROUTED TIMING
set file [open $::env(REPORT_DIR)/${round_name}_summary.txt]
set lines [split [string trim [read $file]] \n]
close $file
lappend lines {*}[misses_lines "Routed $round_name" [timing_misses ${round_name}_misses_after]]
lappend lines "Against the base: [change_summary $changes], [change_count $changes] counted of\
  $change_limit ($::env(ECO_LIMIT_PCT)% of [dict size $base_states] standard cells)"
stage_report $round_name "extracted parasitics, capacitance x1.12 slow and x0.88 fast, clk_core\
  $::env(CORE_PERIOD_NS) ns" $lines
