set corner $::env(SPREAD_CORNER)
set report_path $::env(SPREAD_OUTPUT)

proc fail {message} {
  puts "electrical_spread: FAIL $message"
  exit 1
}

# INPUTS
set libs $::env([string toupper $corner]_LIB_FILES)
foreach path [list $::env(SPREAD_DB) $::env(SPREAD_SPEF) $::env(SPREAD_SDC) {*}$libs] {
  if {![file exists $path]} {
    fail "input $path is missing"
  }
}

# DESIGN
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(SPREAD_DB)
set ::clock_tree_built 1
read_sdc $::env(SPREAD_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPREAD_SPEF)

# EVERY PIN AS A VIOLATOR
# With design limits far below any load, the violator report lists the capacitance of every
# driver and the slew of every pin, which is the list that is compared between extractions.
set_max_capacitance 1e-9 [current_design]
set_max_transition 1e-9 [current_design]
set raw ${report_path}.raw
report_check_types -max_slew -max_capacitance -violators -digits 6 > $raw

set input [open $raw]
set output [open ${report_path}.part w]
set check ""
set counts [dict create slew 0 capacitance 0]
while {[gets $input line] >= 0} {
  if {[regexp {^max (slew|capacitance)} $line -> check]} {
    continue
  }
  if {$check ne "" && [regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin value]} {
    puts $output "$check\t$pin\t$value"
    dict incr counts $check
  }
}
close $input
close $output
file delete $raw
if {[dict get $counts slew] == 0 || [dict get $counts capacitance] == 0} {
  fail "no pins read from the violator report ($counts)"
}
file rename -force ${report_path}.part $report_path
puts "electrical_spread: $corner [dict get $counts capacitance] drivers, [dict get $counts slew] pins"
