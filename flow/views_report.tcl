source flow/views_load.tcl

# WORST PATHS
foreach {check side} {setup max hold min} {
  set report $::env(VIEWS_OUTPUT)_$check.rpt
  report_worst_slack -$side -digits 3 > $report
  report_wns -$side -digits 3 >> $report
  report_tns -$side -digits 3 >> $report
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $report
}
