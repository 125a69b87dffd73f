source eco/steps.tcl

# MISSES ON THE INPUT'S EXTRACTION
# A round whose input has no miss passes it on unchanged, and the closing stage ends there.
set name [file rootname [file tail $::env(STAGE_OUTPUT)]]
set round_fill 0
open_round $name
if {[no_misses $::misses_before]} {
  set lines [misses_lines "Input of $name" $::misses_before]
  lappend lines "No miss on the input's extraction, so the database is passed on unchanged"
  set file [open $::env(REPORT_DIR)/${name}_summary.txt w]
  puts $file [join $lines \n]
  close $file
  write_db $::env(STAGE_OUTPUT)
  exit
}
begin_repair

# ELECTRICAL MISSES
# The resizer reads no wire on a net that it changes, so the drivers that still fail on the
# extraction are sized up or relieved by a buffer beside them.
repair_design -slew_margin 10 -cap_margin 10
relieve_drivers $::env(REPORT_DIR)/${name}_electrical_violators.rpt
check_budget "the electrical repair"

# SETUP
# Repaired in func mode, with scan_en and scan_mode held low as sign-off holds them, with the ECO
# margin (SETUP_SLACK_MARGIN) for the 107 MHz revision, which starts from this database. The
# resizer left r09's last miss, a clock gate enable, with single-drive gates slewing 0.3 to 0.5 ns
# on it, so every cell on a failing path that slews over 0.3 ns gets the next drive strength first.
puts "eco: [llength [upsize_slow_stages 0.3]] slow stages resized"
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair -setup -setup_margin $::env(CLOSE_SETUP_MARGIN) -skip_buffer_removal
unset_case_analysis [get_ports {scan_en scan_mode}]
check_budget "the setup repair"

# HOLD
# With the scan inputs free, so that shift paths are repaired too. The repair stage left every
# path 0.1 ns of hold, and only what rerouting took below 0.05 ns is repaired here.
repair -hold -hold_margin 0.05 -setup_margin 0.2
repair -hold -hold_margin 0.05
check_budget "the hold repair"

end_round
