set database $::env(STAGE_INPUT)
set parasitics $::env(REGION_SPEF)
set report_path $::env(REGION_REPORT)
set count $::env(REGION_PATHS)

proc fail {message} {
  puts "region_paths: FAIL $message"
  exit 1
}

# FAILING PATHS BETWEEN REGIONS
# Every failing setup path at slow and hold path at fast between registers below different region
# roots, up to REGION_PATHS for each pair of regions, with the arrival at both roots. A setup miss
# is laid at the roots when its launch root arrives after its capture root and it fails by less
# than that difference; a hold miss, mirrored, when its capture root arrives after its launch
# root by more than the miss. Paths within one region are counted beside them.
set inputs [list $database $::env(SDC_FILE) {*}$::env(SLOW_LIB_FILES) {*}$::env(FAST_LIB_FILES)]
foreach corner {slow fast} {
  lappend inputs ${parasitics}_$corner.spef
}
foreach path $inputs {
  if {![file exists $path]} {
    fail "input $path is missing"
  }
}

set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${parasitics}_$corner.spef
}
source flow/stage_report.tcl
source flow/clock_balance.tcl
source flow/routed_clock.tcl
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The walk down the clock nets follows the second tree's nets only (flow/routed_clock.tcl).
if {![llength [get_cells -quiet clock_trunk_*]]} {
  fail "the database has no trunk: the report is made for the second tree only"
}
set regions [region_registers [clock_tree_pins]]
if {[dict size $regions] < 2} {
  fail "[dict size $regions] region below a root, so no path between regions"
}
set report [open $report_path w]
puts $report "Database    $database"
puts $report "Parasitics  ${parasitics}_CORNER.spef"
puts $report "Period      $::env(CORE_PERIOD_NS) ns, func mode"
puts $report ""
foreach {side corner name} {max slow setup min fast hold} {
  set roots [region_root_arrivals $corner]
  set pairs [region_pair_paths $regions $side $corner $count]
  set failing {}
  set within 0
  set at_roots 0
  dict for {pair rows} $pairs {
    lassign $pair launch capture
    foreach row $rows {
      lassign $row slack start end
      if {$slack >= 0} {
        continue
      }
      if {$launch eq $capture} {
        incr within
        continue
      }
      set difference [expr {[dict get $roots $launch] - [dict get $roots $capture]}]
      if {$side eq "min"} {
        set difference [expr {-$difference}]
      }
      set laid [expr {$difference > 0 && -$slack < $difference}]
      incr at_roots $laid
      lappend failing [list $slack $launch $capture $difference $laid $start $end]
    }
  }
  puts $report [format "%s at %s: %d failing paths between regions (%d laid at the roots), %d within one region" \
    $name $corner [llength $failing] $at_roots $within]
  puts $report [format "  root arrivals (ns): %s" [join [lmap {region time} $roots {format "%s %.3f" $region $time}] ", "]]
  if {[llength $failing]} {
    puts $report [format "  %8s %-8s %-8s %10s %-8s  %s" slack launch capture "root diff" "at roots" "startpoint -> endpoint"]
    foreach row [lsort -real -index 0 $failing] {
      lassign $row slack launch capture difference laid start end
      puts $report [format "  %8.3f %-8s %-8s %10.3f %-8s  %s -> %s" $slack $launch $capture $difference \
        [expr {$laid ? "yes" : "no"}] $start $end]
    }
  }
  puts $report ""
}
close $report
puts [exec cat $report_path]
puts "region_paths: report written"
