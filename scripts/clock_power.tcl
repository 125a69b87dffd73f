# CLOCK CELLS
# Every cell that drives a clock net: tree buffers, balance and delay chains, clock gates and the
# macro branch. The database escapes brackets and slashes in names, and the report does not.
read_db $::env(POWER_DB)
set clock_cells [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [regsub -all {\\(.)} [[$iterm getInst] getName] {\1}] 1
    }
  }
}

# POWER BY GROUP
# Sign-off's power check lists each instance's power on the workload. The registers' own clock pin
# power is inside their internal power and is not counted here.
set total 0.0
set clock 0.0
set count 0
set file [open $::env(POWER_INSTANCES)]
gets $file header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "clock_power: unexpected header in $::env(POWER_INSTANCES): $header"
}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage power
  if {![string is double -strict $power]} {
    error "clock_power: unparsed line: $line"
  }
  set total [expr {$total + $power}]
  if {[dict exists $clock_cells $name]} {
    set clock [expr {$clock + $power}]
    incr count
  }
}
close $file
if {$count != [dict size $clock_cells]} {
  error "clock_power: $count of [dict size $clock_cells] clock cells found in the power report"
}
set report [open $::env(POWER_REPORT) w]
puts $report [format "Clock network: %d cells, %.2f mW of %.2f mW (%.1f%%)" $count \
  [expr {$clock * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $clock / $total}]]
close $report
puts "clock_power: [format {%d cells, %.2f mW of %.2f mW} $count [expr {$clock * 1e3}] [expr {$total * 1e3}]]"
