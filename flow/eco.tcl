set stage_start [clock seconds]
set ::clock_tree_built 1
source flow/load.tcl
source flow/clock_layout.tcl
source flow/stage_report.tcl
source flow/clock_balance.tcl
source flow/routed_clock.tcl
source flow/macro_diodes.tcl
set_propagated_clock [all_clocks]

# The routed stage's extraction, one file for each corner as sign-off scales it. The typical
# corner is loaded for the clock pin slew, which sign-off limits there.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ROUTE_RC)_$corner.spef
}

proc electrical_misses {name} {
  set path $::env(REPORT_DIR)/$name
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
  set text [read [set file [open $path]]]
  close $file
  return [regexp -all {\(VIOLATED\)} $text]
}

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set electrical_before [electrical_misses eco_electrical_routed.rpt]
puts [format "eco: routed setup %.3f ns, hold %.3f ns, %d electrical misses" $setup_before $hold_before \
  $electrical_before]

# NET SNAPSHOT
# Each net's pins with their cells and places, so that the nets that the repair touches lose their
# wires. A resized cell keeps its place but moves its pins.
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# ROOT ARRIVALS
proc root_arrivals {corner} {
  set arrivals [dict create]
  foreach pin [get_pins clock_root_*/A] {
    dict set arrivals [get_full_name $pin] [lindex [clock_pin_arrivals [list $pin] $corner] 0]
  }
  return $arrivals
}

proc root_spread {} {
  set spread 0.0
  foreach corner {slow fast} {
    set times [dict values [root_arrivals $corner]]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
  }
  return $spread
}

proc trim_roots {} {
  set before [root_spread]
  set arrivals [root_arrivals slow]
  set before_line [join [lmap {pin arrival} $arrivals {format "%s %.3f" [regsub {^clock_root_(.*)/A$} $pin {\1}] $arrival}] ", "]
  if {$before <= 0.05} {
    return [format "Root trim: roots within %.3f ns at slow and fast (at slow %s), nothing trimmed" $before \
      $before_line]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set trimmed {}
  dict for {pin arrival} $arrivals {
    if {$latest - $arrival <= 0.05} {
      continue
    }
    set stage [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] \
      -filter "direction == output"]]
    set best [get_property $stage ref_name]
    set best_gap [expr {$latest - $arrival}]
    set tries {}
    foreach master {sg13g2_buf_8 sg13g2_buf_4} {
      replace_cell $stage $master
      set time [lindex [clock_pin_arrivals [get_pins $pin] slow] 0]
      set slew [clock_pin_slew [get_pins $pin] slow]
      lappend tries [format "%s %.3f ns, input %.0f ps%s" [regsub {^sg13g2_} $master ""] $time [expr {$slew * 1e3}] \
        [expr {$slew < 0.135 ? "" : " refused"}]]
      if {$slew < 0.135 && abs($latest - $time) < $best_gap} {
        set best $master
        set best_gap [expr {abs($latest - $time)}]
      }
    }
    replace_cell $stage $best
    lappend trimmed "[get_full_name $stage] $best ([join $tries {; }])"
  }
  set after [root_spread]
  set after_line [join [lmap {pin arrival} [root_arrivals slow] {format "%s %.3f" [regsub {^clock_root_(.*)/A$} $pin {\1}] $arrival}] ", "]
  puts [format "eco: roots %.3f ns apart before the trim, %.3f ns after (%s)" $before $after \
    [join $trimmed ", "]]
  return [format "Root trim: roots %.3f ns apart at slow or fast before (at slow %s), %.3f ns after (%s), %s" \
    $before $before_line $after $after_line [expr {[llength $trimmed] ? [join $trimmed ", "] : "nothing trimmed"}]]
}

# REPAIR
# Slew, capacitance and fanout first, then timing. Data paths only: the resizer leaves clock nets
# alone, and the macro branch and clock delay cells are dont_touch. The clock repair below moves
# register arrivals, and its hold buffers and the electrical repair's new buffers lengthen data
# paths, all after the earlier stages repaired setup with the ECO margin (SETUP_SLACK_MARGIN).
# Setup is therefore repaired with that margin after each of them, the last time after the final
# electrical repair. Hold gets 0.1 ns, because rerouting the repaired nets moved hold on
# neighbouring paths by up to 0.09 ns (r06), and a second round costs another detailed route.
set hold_margin 0.1
set changed {}
set macro_diodes_moved 0
set balance_line "Clock leaf balance not run, since nothing needed repair"
set trim_line "Root trim not run, since nothing needed repair"
set slew_line "Clock slew repair not run, since nothing needed repair"
set split_line "Clock far register groups: none, since nothing needed repair"
set late_line "Clock chain cells ahead of late leaves: none upsized, since nothing needed repair"
set merge_line "Clock far-group buffers: none merged, since nothing needed repair"
set trunk [llength [get_cells -quiet clock_trunk_*]]
set roots_apart [expr {$trunk ? [root_spread] : 0.0}]
if {$setup_before < 0 || $hold_before < $hold_margin || $electrical_before > 0 || $roots_apart > 0.05} {
  set pins_before [net_pins]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental

  # ROOT TRIM
  # The second tree's region roots are timed on the extraction, ahead of the leaf balance and the
  # hold repair, which both build on their arrivals. Where the roots lie more than 50 ps apart at
  # slow or fast, the last trunk stage ahead of each early root is made smaller, sg13g2_buf_8 for
  # about 20 ps at slow or sg13g2_buf_4 for about 100 ps, as long as the root's input slew stays
  # under 135 ps at slow, since the trimmed nets are routed again later in this stage. What the
  # trim leaves is skew between regions, which the paths between them pay for; the registers are
  # judged instead, on this stage's own extraction, by the check that follows it
  # (flow/eco_check.tcl).
  if {$trunk} {
    set trim_line [trim_roots]
  }

  # CLOCK SLEW, SECOND TREE
  # Every clock tree pin (root, trunk, upper, group driver and leaf buffer inputs, gate CLK pins
  # and register clock pins) is held under 135 ps at slow, the corner with the slowest edges, by
  # upsizing the pin's driver, so that no level is added below a root. The macro branch is
  # dont_touch and is left as its alignment built it.
  if {$trunk} {
    lassign [repair_clock_slew [clock_tree_pins] slow 0.135 4] slew_first slew_upsized slew_left
    set file [open $::env(REPORT_DIR)/eco_clock_slew.rpt w]
    puts $file "Clock tree pins over 0.135 ns at slow after the upsizing, with their slew (ns)"
    puts $file [join $slew_left \n]
    close $file
    set slew_line [format "Clock slew at slow: %d clock tree pins over 0.135 ns, drivers upsized %s, %d left (eco_clock_slew.rpt)" \
      $slew_first [expr {[dict size $slew_upsized] ? [join [lmap {change count} $slew_upsized {format "%s x%d" [join $change " to "] $count}] ", "] : "none"}] \
      [llength $slew_left]]
    puts "eco: $slew_line"
  }

  # FAR REGISTERS, FIRST TREE
  # The tree stage gave far registers a driver near them by placement. Groups of register clock
  # pins over 135 ps at typical on this extraction, or left more than 300 um from their driver,
  # are moved or split the same way (split_far_clock_groups) ahead of the leaf balance. Their new
  # nets have no extraction in this session until the stage routes them: on r29's routed database
  # the session read the new buffers' registers up to 0.32 ns earlier than the extraction after
  # the new routes, so the balance can only be as good as the tree stage's split.
  if {!$trunk} {
    lassign [split_far_clock_groups 200 300 typ 0.135 $::env(CTS_ROOT_BUF)] split_groups split_moves split_pins
    set split_line [format "Clock far register groups: %d given a buffer, %d leaf drivers moved, for %d register clock pins over 135 ps at typical or 300 um from their driver" \
      $split_groups $split_moves $split_pins]
  }

  # The leaves are balanced again on the extraction, which differs from the global route
  # estimate, most behind clock gates whose single output drives a long net that the estimate
  # reads short. The balance can only add delay, so first far-group buffers that arrive late hand
  # their registers to a nearby leaf driver of their gate (merge_late_leaves) and the chain cells
  # ahead of late leaves are upsized (upsize_late_chains). The balance may then put chains after
  # drivers that have late leaves below them, adding at most 3,000 cells (balance_clock_leaves).
  set merge_line [format "Clock far-group buffers over 0.22 ns after the mean at slow merged into a leaf of their gate: %d, %d clock pins moved, %d cells removed" \
    {*}[merge_late_leaves slow 0.22 300 8]]
  set late_line [format "Clock chain cells ahead of leaves over 0.22 ns after the mean at slow upsized to sg13g2_buf_8: %d" \
    [upsize_late_chains slow 0.22 sg13g2_buf_8]]
  set balance_line [format \
    "Clock leaf balance: deviation from the mean %.3f ns before, %.3f ns planned, %d buffers" \
    {*}[balance_clock_leaves slow sg13g2_buf_2 0.139 8 0.22 1 3000]]

  # Hold buffers are kept off paths with less than 0.2 ns of setup slack while any other fix
  # exists. New cells are sized on placement estimates (EST-0027), so slew, capacitance and
  # fanout are repaired again once timing is done.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.2
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  set macro_diodes_moved [keep_macro_diodes]

  # Cells that the repair did not add or resize are locked while the new ones are legalized, so
  # that only the repaired nets need new wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  set pins_after [net_pins]
  dict for {name members} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $members} {
      lappend changed $name
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: [llength $changed] nets rerouted"
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  # Diodes may be needed again on the rerouted nets.
  set antenna_nets [check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt]
  for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    repair_wire_antennas
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
    set antenna_nets [check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt]
  }
}
set violations [expr {[llength $changed] ? [drt::detailed_route_num_drvs] : 0}]
if {![llength $changed]} {
  set antenna_nets [check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt]
}

write_db $::env(STAGE_OUTPUT)

# REPORT
# The repaired database is timed on its own extraction by the final stage.
set report [open $::env(REPORT_DIR)/eco.rpt w]
puts $report [format "Stage eco, %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
puts $report [format "Routed stage before repair: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]
puts $report "Electrical misses before repair $electrical_before"
# The first tree has no trunk, and its report stays as release 1.1's.
if {$trunk} {
  puts $report $trim_line
  puts $report $slew_line
}
if {!$trunk} {
  puts $report $split_line
}
puts $report $merge_line
puts $report $late_line
puts $report $balance_line
puts $report "Nets rerouted [llength $changed]"
puts $report "Router violations $violations"
puts $report "Nets over the antenna ratio $antenna_nets"
puts $report "Macro input diodes moved back onto their pins' nets $macro_diodes_moved"
close $report
