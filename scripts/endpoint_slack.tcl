set database $::env(SLACK_DB)
set parasitics $::env(SLACK_SPEF)
set constraints $::env(SLACK_SDC)
set report_path $::env(SLACK_REPORT)

proc fail {message} {
  puts "endpoint_slack: FAIL $message"
  exit 1
}

# INPUTS
if {![info exists ::env(SLOW_LIB_FILES)] || ![llength $::env(SLOW_LIB_FILES)]} {
  fail "no slow corner Liberty files in SLOW_LIB_FILES"
}
foreach path [list $database $parasitics $constraints {*}$::env(SLOW_LIB_FILES)] {
  if {![file exists $path]} {
    fail "input $path is missing"
  }
}

# DESIGN
# Slow corner alone, as sign-off times each corner in a session of its own. The constraints count
# port budgets from the built tree only when the flag is set before them.
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $parasitics

# ENDPOINTS
set limits {0.0 0.1 0.2 0.35}
set counts [lrepeat [expr {[llength $limits] + 1}] 0]
set timed 0
set total_negative 0.0
set worst ""
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  incr timed
  set bin 0
  while {$bin < [llength $limits] && $slack >= [lindex $limits $bin]} {
    incr bin
  }
  lset counts $bin [expr {[lindex $counts $bin] + 1}]
  if {$slack < 0} {
    set total_negative [expr {$total_negative + $slack}]
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$timed == 0} {
  fail "no timed setup endpoint in $database"
}

# REPORT
set period [get_property [get_clocks clk_core] period]
set uncertainty_period $period
if {[info exists ::env(UNCERTAINTY_PERIOD_NS)]} {
  set uncertainty_period $::env(UNCERTAINTY_PERIOD_NS)
}
set labels {"below 0" "0 to 0.1" "0.1 to 0.2" "0.2 to 0.35" "0.35 and above"}
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Database     $database"
puts $report "Parasitics   $parasitics"
puts $report "Constraints  $constraints"
puts $report [format "Period       %.3f ns (clk_core), setup uncertainty taken from %.3f ns" $period \
  $uncertainty_period]
puts $report ""
puts $report "Setup endpoints by slack, slow corner"
puts $report [format "  %-16s %9s" "slack (ns)" endpoints]
foreach label $labels count $counts {
  puts $report [format "  %-16s %9d" $label $count]
}
puts $report [format "  %-16s %9d" timed $timed]
puts $report [format "  %-16s %9.3f" "worst slack" $worst]
puts $report [format "  %-16s %9.3f" TNS $total_negative]
close $report
puts "endpoint_slack: $timed endpoints, worst slack [format %.3f $worst] ns, written to $report_path"
