source flow/load.tcl

proc check_supplies {} {
  global block
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "place: [llength $floating] supply pins are on no net, such as [lindex $floating 0]"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

source flow/stitch.tcl

# TIE CELLS
# Flops without a reset and the macros' unused inputs are tied. The loads of each constant are
# taken in rows, west to east and back, and every run of eight neighbouring pins (the Liberty
# fanout limit) gets its own tie cell at its centre.
set band [expr {round(20.0 * $dbu)}]
set ties [lmap inst [$block getInsts] {
  expr {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set tie_count 0
foreach tie $ties {
  set output [$tie findITerm [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $tie} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set row [expr {$y / $band}]
    lappend loads [list $iterm $row [expr {$row % 2 ? -$x : $x}] $x $y]
  }
  set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    incr tie_count
    set shared [odb::dbNet_create $block tie_net_$tie_count]
    set cell [odb::dbInst_create $block [$tie getMaster] tie_cell_$tie_count]
    [$cell findITerm [[$output getMTerm] getName]] connect $shared
    set sum_x 0
    set sum_y 0
    foreach load $group {
      [lindex $load 0] connect $shared
      incr sum_x [lindex $load 3]
      incr sum_y [lindex $load 4]
    }
    $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $cell setPlacementStatus PLACED
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts "place: $tie_count shared tie cells"
global_connect

if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  # CI CHECKS
  # The cells are legalized first, so that the keep-outs are judged on real sites.
  detailed_placement
  check_supplies
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks > $::env(REPORT_DIR)/check_setup.rpt
  set checks [open $::env(REPORT_DIR)/check_setup.rpt]
  set findings [string trim [read $checks]]
  close $checks
  if {$findings ne ""} {
    error "place: check_setup found problems:\n$findings"
  }
  write_db $::env(STAGE_OUTPUT)
  exit
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# LEGALIZATION
detailed_placement
check_placement -verbose

# SETUP REPAIR
# The margin keeps the base revision 0.4 ns ahead of 103 MHz, so that most paths already meet
# 107 MHz and the later timing ECO stays small.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# A last electrical pass, since legalization after the setup repair moves cells.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $::env(STAGE_OUTPUT)
