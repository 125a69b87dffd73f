source eco/steps.tcl

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_INPUT_SPEF)_$corner.spef
}

# ROUNDS
set lines {}
foreach path [lsort -dictionary [glob $::env(REPORT_DIR)/close*_summary.txt]] {
  set file [open $path]
  lappend lines {*}[split [string trim [read $file]] \n]
  close $file
}

# LAST ROUND ON ITS OWN EXTRACTION
set misses [timing_misses close_misses_after]
lappend lines {*}[misses_lines "Routed [file tail $::env(ECO_INPUT_SPEF)]" $misses]
set changes [changed_cells [base_cell_states $::env(ECO_BASE_DB)] [cell_states $block]]
lappend lines "Against the repair stage: [change_summary $changes]"
if {[no_misses $misses]} {
  lappend lines "Closed: no setup, hold, slew, capacitance or fanout miss at any corner"
} else {
  lappend lines "Not closed: misses remain after the last round (listed in close_misses_after.rpt)"
}
stage_report close "extracted parasitics, capacitance x1.12 slow and x0.88 fast" $lines
