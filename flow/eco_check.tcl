set stage_start [clock seconds]
set ::clock_tree_built 1
source flow/load.tcl
source flow/stage_report.tcl
source flow/clock_balance.tcl
source flow/routed_clock.tcl
set_propagated_clock [all_clocks]

# CHECK OF THE ROUTED REPAIR
# The routed repair's database is timed on its own extraction, made after the stage's
# incremental route, since the root trim changes trunk masters whose nets are routed again there.
# For a tree with a trunk the stage stops if a clk_core register lies more than REGISTER_LIMIT ns
# from the mean at slow, typical or fast; the 30 ps under the specification's 0.3 ns cover the
# closing stage's incremental routes. The first tree is measured but not stopped, since its
# registers lie up to 0.340 ns from the mean (r19) and it must still build release 1.1's design.
# Func mode, as sign-off times it: the stages leave scan_en and scan_mode free.
set limit $::env(REGISTER_LIMIT)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set trunk [llength [get_cells -quiet clock_trunk_*]]
set corners $::env(CORNERS)

set lines {}
lappend lines [format "Stage eco_check, func mode, %s_CORNER.spef" [file tail $::env(ECO_SPEF)]]
lappend lines [expr {$trunk ? "Tree with a trunk ($trunk trunk cells): the register stop applies" : \
  "Tree without a trunk: measured only, no stop"}]
lappend lines ""

# REGION ROOTS
set roots [dict create]
foreach corner $corners {
  dict set roots $corner [region_root_arrivals $corner]
}
if {[dict size [dict get $roots [lindex $corners 0]]]} {
  lappend lines "Region root input arrivals (ns)"
  lappend lines [format "  %-8s %s" root [join [lmap corner $corners {format %8s $corner}] ""]]
  foreach region [dict keys [dict get $roots [lindex $corners 0]]] {
    lappend lines [format "  %-8s %s" $region [join [lmap corner $corners {
      format %8.3f [dict get $roots $corner $region]}] ""]]
  }
  lappend lines [format "  %-8s %s" apart [join [lmap corner $corners {
    set times [dict values [dict get $roots $corner]]
    format %8.3f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]}] ""]]
  lappend lines ""
}

# REGISTERS
set stops {}
lappend lines [format "clk_core register arrivals against their mean (ns), stop at %.3f ns" $limit]
lappend lines [format "  %-6s %8s %10s  %s" corner mean deviation "furthest register"]
foreach corner $corners {
  lassign [register_deviation $corner] deviation centre furthest
  lappend lines [format "  %-6s %8.3f %10.3f  %s" $corner $centre $deviation $furthest]
  if {$trunk && $deviation > $limit} {
    lappend stops [format "a register lies %.3f ns from the mean at %s, over %.3f ns" $deviation $corner $limit]
  }
}
lappend lines ""

# CLOCK PIN SLEW
set tree_pins [clock_tree_pins]
lappend lines "Clock tree pin slew (ns, larger edge), largest and pins over 0.150 at [join $corners /]"
lappend lines {*}[clock_slew_lines $tree_pins $corners]
lappend lines ""

# PATHS BETWEEN REGIONS
# Launch and capture registers below region roots; paths from or to macros, ports and clk_cfg
# are in neither column.
set regions [region_registers $tree_pins]
if {[dict size $regions] > 1} {
  foreach {side corner name} {max slow setup min fast hold} {
    set pairs [region_pair_paths $regions $side $corner 1]
    lassign [region_worst $pairs] between within
    lappend lines [format "Worst %s slack at %s between regions %s ns, within one region %s ns" $name $corner \
      [expr {$between eq "" ? "none" : [format %.3f $between]}] \
      [expr {$within eq "" ? "none" : [format %.3f $within]}]]
    dict for {pair rows} $pairs {
      lappend lines [format "  %-8s to %-8s %8.3f" {*}$pair [lindex $rows 0 0]]
    }
  }
} else {
  lappend lines "Paths between regions: [dict size $regions] region below a root, nothing to compare"
}
lappend lines ""

# VERDICT
foreach stop $stops {
  lappend lines "STOP $stop"
}
lappend lines [expr {[llength $stops] ? "Routed repair stopped" : "Routed repair check passed"}]
lappend lines [format "Check %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
set text [join $lines \n]
puts $text
if {[llength $stops]} {
  set path [file rootname $::env(STAGE_OUTPUT)]_stopped.rpt
  set file [open $path w]
  puts $file $text
  close $file
  puts "eco_check: stopped, see $path"
  exit 1
}
set file [open $::env(STAGE_OUTPUT) w]
puts $file $text
close $file
