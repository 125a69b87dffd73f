# SESSION
# Every round and report starts from the routed database with the revision's constraints and
# propagated clocks.
set stage_start [clock seconds]
set ::clock_tree_built 1
source flow/load.tcl
source flow/clock_layout.tcl
source flow/stage_report.tcl
source flow/macro_diodes.tcl
set_propagated_clock [all_clocks]

# ELECTRICAL MARGIN
# Every round counts, relieves and repairs electrical misses against limits 2% below the
# library's. The violator list of the flow's timer leaves out a capacitance miss of less than
# 1 fF (r15's u_egress/place16838/X at 300.217 fF against 300 fF, which sign-off fails), and
# 1 fF is 1.6% of the smallest limit, the macro outputs' 64 fF. A design limit serves the slew of
# the standard cells, and each master gets its own capacitance limit, because the library's
# differ by cell. The timer takes no slew limit on a cell's pins, so the macro inputs are
# counted in macro_slew_misses.
set electrical_margin 0.02

proc library_limits {attribute corner} {
  set limits [dict create]
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    set file [open $path]
    set cell ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        continue
      }
      if {$cell ne "" && [regexp "^\\s*$attribute\\s*:\\s*\"?(\[0-9.eE+-\]+)\"?" $line -> limit] &&
          (![dict exists $limits $cell] || $limit < [dict get $limits $cell])} {
        dict set limits $cell $limit
      }
    }
    close $file
  }
  if {![dict size $limits]} {
    error "eco: no $attribute found in the $corner Liberty files"
  }
  return $limits
}

# The standard cells' limits are the same at every corner, and the tightest is taken. The macro
# inputs' slew limits differ by corner (0.595, 0.476 and 0.38 ns).
proc tighten_electrical_limits {} {
  set factor [expr {1.0 - $::electrical_margin}]
  set masters [lsort -unique [lmap inst [$::block getInsts] {[$inst getMaster] getName}]]
  set ::macro_masters [lmap master $masters {
    expr {[[[ord::get_db] findMaster $master] isBlock] ? $master : [continue]}
  }]
  set capacitance {}
  set standard_slew {}
  set ::macro_slew_limits [dict create]
  foreach corner $::env(CORNERS) {
    set corner_capacitance [library_limits max_capacitance $corner]
    set corner_slew [library_limits max_transition $corner]
    foreach master $masters {
      if {[dict exists $corner_capacitance $master]} {
        set limit [dict get $corner_capacitance $master]
        if {![dict exists $capacitance $master] || $limit < [dict get $capacitance $master]} {
          dict set capacitance $master $limit
        }
      }
      if {[dict exists $corner_slew $master]} {
        if {$master in $::macro_masters} {
          dict set ::macro_slew_limits $corner $master [expr {$factor * [dict get $corner_slew $master]}]
        } else {
          lappend standard_slew [dict get $corner_slew $master]
        }
      }
    }
  }
  dict for {master limit} $capacitance {
    set inst [lindex [get_cells -hierarchical -filter "ref_name == $master"] 0]
    set_max_capacitance [expr {$factor * $limit}] [sta::Instance_cell $inst]
  }
  set slew [expr {$factor * [tcl::mathfunc::min {*}$standard_slew]}]
  set_max_transition $slew [current_design]
  puts [format "eco: electrical limits %.0f%% below the library's, standard cell slew %.4f ns" \
    [expr {100 * $::electrical_margin}] $slew]
}

# Macro input pins whose slew at some corner is within the margin of that corner's limit.
proc macro_slew_misses {} {
  set pins {}
  foreach master $::macro_masters {
    foreach inst [get_cells -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set vertex [lindex [sta::Pin_vertices $pin] 0]
        foreach corner $::env(CORNERS) {
          set limit [dict get $::macro_slew_limits $corner $master]
          set scene [sta::find_scene $corner]
          set slews [lmap edge {rise fall} {sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 6}]
          if {[tcl::mathfunc::max {*}$slews] > $limit} {
            lappend pins $pin
            break
          }
        }
      }
    }
  }
  return $pins
}

tighten_electrical_limits

# CELL STATES
# Master, place and signal connections of each standard cell. Fill and decap cells are left out.
proc cell_state {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $connections]
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      dict set states [$inst getName] [cell_state $inst]
    }
  }
  return $states
}

# The base is read into a database of its own, so that every round counts against the same cells.
proc base_cell_states {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set states [cell_states [[$database getChip] getBlock]]
  odb::dbDatabase_destroy $database
  return $states
}

# A cell that is resized and moved counts in both lists, as sign-off counts it.
proc changed_cells {before after} {
  set changes [dict create added {} resized {} moved {} rewired {} removed {}]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master location orient connections
    if {[lindex $state 0] ne $master} {
      dict lappend changes resized $name
    }
    if {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} {
      dict lappend changes moved $name
    }
    if {[lindex $state 3] ne $connections} {
      dict lappend changes rewired $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc change_count {changes} {
  return [expr {[llength [dict get $changes added]] + [llength [dict get $changes resized]] +
    [llength [dict get $changes moved]]}]
}

proc change_summary {changes} {
  return [format "%d added, %d resized, %d moved, %d removed" [llength [dict get $changes added]] \
    [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
    [llength [dict get $changes removed]]]
}

# CHANGE BUDGET
# Fails the round as soon as the cells changed against the base pass the limit, so that no
# database over it is ever written.
proc check_budget {step} {
  set changes [changed_cells $::base_states [cell_states $::block]]
  set count [change_count $changes]
  puts "eco: after $step, [change_summary $changes] against the base, $count of $::change_limit"
  if {$::change_limit ne "none" && $count > $::change_limit} {
    error "eco: $count cells changed against the base after $step, over the limit of $::change_limit"
  }
  if {[llength [dict get $changes removed]]} {
    error "eco: $step removed cells of the base: [lrange [dict get $changes removed] 0 9]"
  }
  return $changes
}

# Buffers that the resizer may add in one step, as its percentage of all instances, from a share
# of the cells still free under the limit.
proc buffer_percent {share} {
  if {$::change_limit eq "none"} {
    return 100
  }
  set free [expr {$::change_limit - [change_count [changed_cells $::base_states \
    [cell_states $::block]]]}]
  return [format "%.3f" [expr {max(0.0, $share * $free * 100.0 / [llength [$::block getInsts]])}]]
}

# MISSES
# Timed as sign-off times the func mode, with scan_en and scan_mode held low, and released again
# where the repair leaves them free. The failing endpoints go to REPORT_DIR/NAME.rpt.
proc timing_misses {name} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set report [open $::env(REPORT_DIR)/$name.rpt w]
  set summary [dict create]
  foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
      # The path ends are read before any other timing call, which frees them.
      set worst [sta::worst_slack -$side -corner $corner]
      set total [sta::total_negative_slack -$side -corner $corner]
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
      set lines {}
      foreach path $paths {
        lappend lines [format "  %8.3f  %s" [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
      dict set summary $check $corner [list $worst $total [llength $lines]]
      puts $report [format "%s %s: %d endpoints fail" $check $corner [llength $lines]]
      puts $report [join $lines \n]
    }
  }
  dict set summary electrical [electrical_misses $::env(REPORT_DIR)/${name}_electrical.rpt]
  puts $report [format "electrical: %d slew, %d capacitance, %d fanout" \
    {*}[dict get $summary electrical]]

  # Shift mode's paths
  # With scan_en and scan_mode free, the scan paths between neighbouring flops are timed as well.
  # Their hold does not depend on the period, so this covers shift mode's hold.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  foreach corner $::env(CORNERS) {
    set worst [sta::worst_slack -min -corner $corner]
    set total [sta::total_negative_slack -min -corner $corner]
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    dict set summary scan_hold $corner [list $worst $total [llength $paths]]
    puts $report [format "hold %s, scan inputs free: %d endpoints fail" $corner [llength $paths]]
  }
  close $report
  if {![info exists ::env(SCAN_INPUTS_FREE)]} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
  return $summary
}

# No setup or hold miss at any corner, and no electrical miss.
proc no_misses {summary} {
  foreach corner $::env(CORNERS) {
    foreach check {setup hold scan_hold} {
      if {[lindex [dict get $summary $check $corner] 2] > 0} {
        return 0
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}[dict get $summary electrical]] == 0}]
}

# Pins over the slew, capacitance and fanout limits, counted in the violator report. Antenna
# diodes count as capacitance and not as fanout, as sign-off counts them.
proc electrical_misses {path} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set check ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} {
      continue
    }
    if {$check eq "" || ![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {$check eq "fanout" && [regexp {^(\S+)\s+(\d+)\s} $line -> name limit]} {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      set diodes [get_cells -quiet -of_objects $loads -filter "ref_name == sg13g2_antennanp"]
      if {[llength $loads] - [llength $diodes] <= $limit} {
        continue
      }
    }
    dict incr counts $check
  }
  close $file
  set macro_pins [macro_slew_misses]
  dict incr counts slew [llength $macro_pins]
  set file [open $path a]
  foreach pin $macro_pins {
    puts $file "[get_full_name $pin]  macro input within the electrical margin of its slew limit"
  }
  close $file
  return [dict values $counts]
}

proc misses_lines {label summary} {
  set lines {}
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      lassign [dict get $summary $check $corner] worst total count
      lappend lines [format "%s, %s %s: WNS %.3f ns, TNS %.3f ns, %d endpoints failing" $label \
        $check $corner $worst $total $count]
    }
    lassign [dict get $summary scan_hold $corner] worst total count
    lappend lines [format "%s, hold %s with scan inputs free: WNS %.3f ns, %d endpoints failing" \
      $label $corner $worst $count]
  }
  lappend lines [format "%s, electrical: %d slew, %d capacitance, %d fanout misses" $label \
    {*}[dict get $summary electrical]]
  foreach line $lines {
    puts "eco: $line"
  }
  return $lines
}

# CLOCK TREE
# The clock nets, and the buffers and inverters that only pass a clock on, are set dont_touch
# while the round repairs, and released before the database is written, so that the flags stay as
# the base has them. Clock gates stay free, because the scan enable net that reaches them may be
# buffered, and check_clock_tree fails the round if one of them changed.
proc freeze_clock_tree {} {
  set frozen {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend frozen $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && [clock_only $inst]} {
        $inst setDoNotTouch 1
        lappend frozen $inst
      }
    }
  }
  return $frozen
}

proc clock_only {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Every cell that drives a clock net, clock gates included, with the names of the clock nets.
proc clock_tree_cells {} {
  set cells [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set ::clock_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set cells [[$iterm getInst] getName] 1
        }
      }
    }
  }
  return $cells
}

# A clock gate may get a new net on its enable or scan enable, never on a clock pin.
proc check_clock_tree {changes states_after} {
  foreach kind {resized moved removed} {
    foreach name [dict get $changes $kind] {
      if {[dict exists $::clock_cells $name]} {
        error "eco: the repair $kind the clock tree cell $name"
      }
    }
  }
  foreach name [dict get $changes rewired] {
    if {![dict exists $::clock_cells $name]} {
      continue
    }
    set after [lindex [dict get $states_after $name] 3]
    dict for {pin net} [lindex [dict get $::states_before $name] 3] {
      if {[dict exists $::clock_nets $net] && (![dict exists $after $pin] ||
          [dict get $after $pin] ne $net)} {
        error "eco: the repair moved the clock pin $name/$pin off $net"
      }
    }
  }
}

# REPAIR
# Buffering builds its trees from the global routes, and on a net that an earlier round rerouted
# the tree was once incomplete (RSZ-0074), which stopped the round. A setup repair that stops is
# run again without buffering or cloning, and every stop is listed in the round's summary.
set repair_stops {}
proc repair {args} {
  if {![catch {repair_timing {*}$args} message]} {
    return
  }
  puts "eco: repair_timing $args stopped: $message"
  lappend ::repair_stops "repair_timing $args stopped: $message"
  if {"-setup" in $args && [catch {repair_timing {*}$args -skip_buffering -skip_gate_cloning} message]} {
    puts "eco: repair_timing $args without buffering stopped: $message"
    lappend ::repair_stops "repair_timing $args without buffering stopped: $message"
  }
}

# Registers, latches and clock gates.
set fixed_size_cells {sg13g2_*df* sg13g2_dlh* sg13g2_dll* sg13g2_*lgcp*}
set round_fill 1

# SIZING
# Each named cell gets the next drive strength of its own family, unless it is a clock tree
# cell or keeps its size. Returns the cells resized.
proc upsize_cells {names} {
  set resized {}
  foreach name $names {
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set master [get_property $cell ref_name]
    set fixed [lmap pattern $::fixed_size_cells {string match $pattern $master}]
    if {[dict exists $::clock_cells $name] || 1 in $fixed ||
        ![regexp {^(sg13g2_\w+)_(\d+)$} $master -> family drive]} {
      continue
    }
    set stronger {}
    foreach lib_cell [get_lib_cells ${family}_*] {
      if {[regexp "^${family}_(\\d+)\$" [get_name $lib_cell] -> size] && $size > $drive} {
        lappend stronger $size
      }
    }
    if {[llength $stronger]} {
      set size [lindex [lsort -integer $stronger] 0]
      replace_cell $cell ${family}_$size
      puts "eco: $name from ${family}_$drive to ${family}_$size"
      lappend resized $name
    }
  }
  return $resized
}

# A bus pin of a macro is found by its plain name only, other pins by either form.
proc pin_named {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

# Drivers of the pins over a slew or capacitance limit.
proc electrical_drivers {path} {
  report_check_types -max_slew -max_capacitance -violators > $path
  set names {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  set pins [concat [lmap name $names {pin_named $name}] [macro_slew_misses]]
  set drivers [dict create]
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $pin] == 1} {
      dict set drivers [get_full_name $pin] 1
    }
  }
  return [dict keys $drivers]
}

# Each failing setup path at the slow corner is walked in func mode, and every cell on it whose
# output slews over the given limit gets the next drive strength. Returns the cells resized.
proc upsize_slow_stages {slew_limit} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set path_pins {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      lappend path_pins [get_full_name [get_property $point pin]]
    }
  }
  set slow_cells [dict create]
  foreach name [lsort -unique $path_pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] == 1 && [get_property $pin direction] eq "output" &&
        [get_property $pin slew_max] > $slew_limit} {
      dict set slow_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  if {[info exists ::env(SCAN_INPUTS_FREE)]} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  return [upsize_cells [dict keys $slow_cells]]
}

# A driver over its slew or capacitance limit that can be sized up is, and one that cannot (a
# register, which keeps its size, or a cell that has no larger size) gets a buf_4 beside it that
# takes over its loads.
proc relieve_drivers {report} {
  set drivers [electrical_drivers $report]
  set resized [upsize_cells [lmap pin $drivers {cell_of $pin}]]
  set buffered 0
  foreach pin_name $drivers {
    set name [cell_of $pin_name]
    if {$name in $resized || [dict exists $::clock_cells $name]} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -buffer_name eco_drive \
      -net_name eco_drive -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    puts "eco: $pin_name gets a buffer beside it"
    incr buffered
  }
  puts "eco: [llength $resized] drivers over their limits resized, $buffered buffered"
}

proc cell_of {pin_name} {
  return [get_full_name [get_cells -of_objects [get_pins [string map {[ \\[ ] \\]} $pin_name]]]]
}

# ROUND START
# Reads the extraction of the input database, counts what earlier rounds changed, lists the misses
# at the revision's period, and opens the incremental global route with fill taken out.
proc begin_round {name} {
  open_round $name
  begin_repair
}

# Without ECO_LIMIT_PCT the changes are counted against ECO_BASE_DB and not limited.
proc open_round {name} {
  set ::round_name $name
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_INPUT_SPEF)_$corner.spef
  }

  set ::base_states [base_cell_states $::env(ECO_BASE_DB)]
  set ::change_limit none
  if {[info exists ::env(ECO_LIMIT_PCT)]} {
    set ::change_limit [expr {int(floor($::env(ECO_LIMIT_PCT) / 100.0 * [dict size $::base_states]))}]
  }
  check_budget "the earlier rounds"
  set ::misses_before [timing_misses ${name}_misses_before]
}

# ROUTING WITH THE TRUNK
# The second tree's trunk nets are routed at twice the width and spacing under a non-default rule.
# In r23's first closing round the detailed router ripped up parts of four of them around the
# round's new cells and could not join them again (DRT-0206, checkConnectivity), with the rule
# on the nets and with it taken off. Where the router stops so, the wires of every net with a
# non-default rule are destroyed and the route is run again, so that those nets are routed whole
# under their rule, as the routed repair routes the trunk nets that its trim resized. The round's
# summary says so. The first tree has no such net, and an error there is not caught.
set ::trunk_reroutes {}
proc route_round {route_args} {
  if {![catch {detailed_route {*}$route_args} message]} {
    return
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend nets $net
    }
  }
  if {![llength $nets] || ![string match *DRT-0206* $message]} {
    error $message
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  lappend ::trunk_reroutes "Detailed route stopped ($message); the [llength $nets] trunk nets were routed again whole"
  puts "eco: [lindex $::trunk_reroutes end]"
  detailed_route {*}$route_args
}

proc begin_repair {} {
  remove_fillers
  set ::states_before [cell_states $::block]
  set ::clock_nets [dict create]
  set ::clock_cells [clock_tree_cells]
  set ::frozen [freeze_clock_tree]
  # Registers and clock gates keep their size. Each is a sink or a cell of the frozen tree, and a
  # new master moves its clock pin, so that a clock net would have to be routed again.
  set_dont_use [get_lib_cells $::fixed_size_cells]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
}

# ROUND END
proc end_round {} {
  global block round_name
  check_budget "the repair"
  set macro_diodes_moved [keep_macro_diodes]

  # Nothing changed
  # The input is passed on as it is, without the incremental route, which reruns the router's
  # first passes.
  set round_changes [changed_cells $::states_before [cell_states $block]]
  if {[tcl::mathop::+ {*}[lmap {kind names} $round_changes {llength $names}]] == 0} {
    write_changes [check_budget "routing"]
    file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
    # The copy keeps its input's date, which is older than the input's extraction, so a later make
    # would take the output as out of date and run the round again.
    file mtime $::env(STAGE_OUTPUT) [clock seconds]
    set lines [misses_lines "Input of $round_name" $::misses_before]
    lappend lines "Changed by $round_name: nothing, so the input is passed on without routing" \
      {*}$::repair_stops
    set file [open $::env(REPORT_DIR)/${round_name}_summary.txt w]
    puts $file [join $lines \n]
    close $file
    return
  }

  # Legalization
  # Cells that the round did not add or resize are locked, so that only the new and resized ones
  # move and only their nets need new wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::states_before $name] &&
        [lindex [dict get $::states_before $name] 0] eq [[$inst getMaster] getName]} {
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

  # Wires of the changed nets
  set states_after [cell_states $block]
  set round_changes [changed_cells $::states_before $states_after]
  check_clock_tree $round_changes $states_after
  set nets {}
  foreach kind {added resized moved} {
    foreach name [dict get $round_changes $kind] {
      lappend nets {*}[dict values [lindex [dict get $states_after $name] 3]]
    }
  }
  # A cell that only got a new net on a pin keeps its other wires, clock pins included.
  foreach name [dict get $round_changes rewired] {
    set before [lindex [dict get $::states_before $name] 3]
    dict for {pin net} [lindex [dict get $states_after $name] 3] {
      if {![dict exists $before $pin] || [dict get $before $pin] ne $net} {
        lappend nets $net
        if {[dict exists $before $pin]} {
          lappend nets [dict get $before $pin]
        }
      }
    }
  }
  set rerouted 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: the repair changed the clock net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: [change_summary $round_changes] in this round, $rerouted nets rerouted"
  global_route -end_incremental

  # Detailed route
  set route_args [list -output_drc $::env(REPORT_DIR)/${round_name}_drc.rpt -verbose 1]
  route_round $route_args
  set violations [drt::detailed_route_num_drvs]

  # Antennas
  # Diodes may be needed again on the rerouted nets.
  set antenna_report $::env(REPORT_DIR)/${round_name}_antennas.rpt
  set antenna_nets [check_antennas -report_file $antenna_report]
  for {set pass 1} {$antenna_nets > 0 && $pass <= 3} {incr pass} {
    repair_wire_antennas
    check_placement -verbose
    global_connect
    route_round $route_args
    set violations [drt::detailed_route_num_drvs]
    set antenna_nets [check_antennas -report_file $antenna_report]
  }

  # Fill
  # Rounds before the finishing stage leave it to that stage.
  if {$::round_fill} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
  }
  foreach object $::frozen {
    $object setDoNotTouch 0
  }
  set changes [check_budget "routing"]
  write_changes $changes
  write_db $::env(STAGE_OUTPUT)

  # Summary
  # Read back by the report of the routed round, which times it on its own extraction.
  set lines [misses_lines "Input of $round_name" $::misses_before]
  lappend lines "Changed by $round_name: [change_summary $round_changes],\
    [llength [dict get $round_changes rewired]] rewired" "Nets rerouted $rerouted" \
    "Macro input diodes moved back onto their pins' nets $macro_diodes_moved" \
    "Router violations $violations" "Nets over the antenna ratio $antenna_nets" {*}$::trunk_reroutes \
    {*}$::repair_stops
  set file [open $::env(REPORT_DIR)/${round_name}_summary.txt w]
  puts $file [join $lines \n]
  close $file
}

# Each changed cell against the base, one a line with its kind, for the record of the round.
proc write_changes {changes} {
  set file [open $::env(REPORT_DIR)/${::round_name}_changes.txt w]
  foreach kind {added resized moved removed} {
    foreach name [dict get $changes $kind] {
      puts $file "$kind $name"
    }
  }
  close $file
}
