set database $::env(CLOCK_DB)
set parasitics $::env(CLOCK_SPEF)
set constraints $::env(CLOCK_SDC)
set report_path $::env(CLOCK_REPORT)
set corners $::env(CORNERS)
set late_margin 0.25
set deviation_limit 0.3

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
# The constraints count port budgets from the built tree only when this flag is set before them.
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
# Without an extraction the database's global routes are read, with the flow's capacitance factors
# for each corner.
if {$parasitics eq ""} {
  source flow/global_route.tcl
  estimate_parasitics -global_routing
} else {
  foreach corner $corners {
    read_spef -corner $corner ${parasitics}_$corner.spef
  }
}
source flow/stage_report.tcl
source flow/clock_balance.tcl
source flow/clock_layout.tcl
source flow/routed_clock.tcl
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ARRIVALS
set drivers [clock_leaf_drivers]
set arrival [dict create]
foreach corner $corners {
  dict for {driver pins} $drivers {
    set times [clock_pin_arrivals $pins $corner]
    if {[llength $times] != [llength $pins]} {
      error "clock_leaves: pins of $driver without an arrival at $corner"
    }
    foreach pin $pins time $times {
      dict set arrival $corner [get_full_name $pin] $time
    }
  }
}

# CLOCK PATH OF EACH LEAF
# The path is followed up from the leaf driver to the region root. Levels count every cell below
# the root, the leaf driver and the balance buffers included. The upper driver is the nearest
# cell above the leaf driver that drives registers of its own, since a delay put ahead of it for
# those registers moves this leaf too.
proc leaf_path {driver} {
  set cell [get_cells $driver]
  set gate ""
  set levels 0
  set balance 0
  set upper -
  while {![string match clock_root_* [get_full_name $cell]]} {
    incr levels
    if {[string match *lgcp* [get_property $cell ref_name]] && $gate eq ""} {
      set gate [get_full_name $cell]
    }
    if {[string match clkbuf_balance_* [get_full_name $cell]]} {
      incr balance
    }
    if {$levels > 1 && $upper eq "-" && [dict exists $::drivers [get_full_name $cell]]} {
      set upper [get_full_name $cell]
    }
    set upstream [get_pins -quiet -of_objects [get_nets -of_objects [clock_leaf_input $cell]] \
      -filter "direction == output"]
    if {![llength $upstream]} {
      return [list $gate $levels $balance $upper port]
    }
    set cell [get_cells -of_objects $upstream]
  }
  return [list $gate $levels $balance $upper [string range [get_full_name $cell] 11 end]]
}

proc location {cell} {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set paths [dict create]
set gate_pins [dict create]
set region_pins [dict create]
dict for {driver pins} $drivers {
  set path [leaf_path $driver]
  dict set paths $driver $path
  dict lappend region_pins [lindex $path 4] {*}$pins
  set gate [lindex $path 0]
  if {$gate ne ""} {
    dict lappend gate_pins $gate {*}$pins
  }
}

proc pin_arrivals {pins corner} {
  return [lmap pin $pins {dict get $::arrival $corner [get_full_name $pin]}]
}

proc pin_means {pins} {
  return [join [lmap corner $::corners {format %.3f [mean [pin_arrivals $pins $corner]]}] /]
}

# One line for a leaf driver: its load, slews, depth and the arrivals at its registers.
proc leaf_line {driver corner late} {
  set pins [dict get $::drivers $driver]
  lassign [dict get $::paths $driver] gate levels balance upper region
  set output [get_pins -of_objects [get_cells $driver] -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set scene [sta::find_scene $corner]
  set pin_slew [tcl::mathfunc::max {*}[lmap pin $pins {clock_pin_slew $pin $corner}]]
  set lows [join [lmap other $::corners {format %.3f [tcl::mathfunc::min {*}[pin_arrivals $pins $other]]}] /]
  set highs [join [lmap other $::corners {format %.3f [tcl::mathfunc::max {*}[pin_arrivals $pins $other]]}] /]
  return [format "  %-44s %-14s %-5s %-52s %4s %4d %6.1f %6.1f %6.3f %6.3f %4d %4d %-38s %13s %13s %13s" \
    $driver [get_property [get_cells $driver] ref_name] $region [expr {$gate eq "" ? "-" : $gate}] $late \
    [llength $pins] [expr {[$net pin_capacitance $scene max] * 1e15}] \
    [expr {[$net wire_capacitance $scene max] * 1e15}] [clock_pin_slew $output $corner] $pin_slew \
    $levels $balance $upper $lows [pin_means $pins] $highs]
}

# One line for a clock gate: its place against its registers, and arrivals at its clock pin
# and, on average, at its registers.
proc gate_line {gate} {
  set pins [dict get $::gate_pins $gate]
  set places [lmap pin $pins {location [get_cells -of_objects $pin]}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set centre [list [mean $xs] [mean $ys]]
  set here [location [get_cells $gate]]
  set farthest [tcl::mathfunc::max {*}[lmap place $places {distance $here $place}]]
  set clock_pin [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == CLK"]
  set gate_arrivals [join [lmap corner $::corners {format %.3f [lindex [clock_pin_arrivals $clock_pin $corner] 0]}] /]
  return [format "  %-52s %4d %11s %11s %23s %6.0f %6.0f %13s %13s" $gate [llength $pins] \
    [format "%.0f,%.0f" {*}$here] [format "%.0f,%.0f" {*}$centre] \
    [format "%.0f,%.0f-%.0f,%.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] \
    [distance $here $centre] $farthest $gate_arrivals [pin_means $pins]]
}

# REPORT
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Database     $database"
puts $report "Parasitics   [expr {$parasitics eq "" ? "global routes of the database" : "${parasitics}_CORNER.spef"}]"
puts $report "Constraints  $constraints"
puts $report "Arrivals in ns (mid-point of early and late, given as [join $corners /]), places in um"
puts $report ""

foreach corner $corners {
  set times [dict values [dict get $arrival $corner]]
  set centre [mean $times]
  set over_limit 0
  foreach time $times {
    if {$time - $centre > $deviation_limit} {
      incr over_limit
    }
  }

  set late_drivers {}
  set late_count 0
  dict for {driver pins} $drivers {
    set late 0
    foreach time [pin_arrivals $pins $corner] {
      if {$time - $centre > $late_margin} {
        incr late
      }
    }
    if {$late} {
      lappend late_drivers [list $driver $late]
      incr late_count $late
    }
  }
  puts $report [format "%s: %d clk_core registers, mean %.3f ns, %d over %.2f ns above it, %d over %.2f ns" \
    $corner [llength $times] $centre $late_count $late_margin $over_limit $deviation_limit]
  puts $report ""

  # ARRIVALS BY REGION
  # Levels count every cell from the region root down to the register, the root left out.
  set region_times [dict create]
  set region_levels [dict create]
  dict for {driver pins} $drivers {
    lassign [dict get $paths $driver] gate levels balance upper region
    dict lappend region_times $region {*}[pin_arrivals $pins $corner]
    dict lappend region_levels $region $levels
  }
  puts $report [format "  %-6s %9s %7s %7s %7s %7s %7s" region registers min mean max root levels]
  foreach region [lsort [dict keys $region_times]] {
    set region_arrivals [dict get $region_times $region]
    set root [get_pins -quiet clock_root_$region/A]
    set root_arrival [expr {[llength $root] ? [format %.3f [lindex [clock_pin_arrivals $root $corner] 0]] : "-"}]
    set levels [lsort -integer -unique [dict get $region_levels $region]]
    puts $report [format "  %-6s %9d %7.3f %7.3f %7.3f %7s %7s" $region [llength $region_arrivals] \
      [tcl::mathfunc::min {*}$region_arrivals] [mean $region_arrivals] \
      [tcl::mathfunc::max {*}$region_arrivals] $root_arrival [join $levels ,]]
  }
  puts $report ""

  # LATE LEAVES
  # Each region and kind of leaf (gated or not) that has late leaves is followed by the on-time
  # leaf of the same kind whose registers lie nearest the mean.
  puts $report "Leaf drivers with registers over $late_margin ns above the mean at $corner"
  set columns "  %-44s %-14s %-5s %-52s %4s %4s %6s %6s %6s %6s %4s %4s %-38s %13s %13s %13s"
  puts $report [format $columns driver cell root gate late pins pin wire slew slew "" bal. "upper driver" \
    "" "" ""]
  puts $report [format $columns "" "" "" "" "" "" fF fF out pins lev. bufs "" min mean max]
  set late_gates {}
  set kinds {}
  foreach entry [lsort -integer -decreasing -index 1 $late_drivers] {
    lassign $entry driver late
    puts $report [leaf_line $driver $corner $late]
    lassign [dict get $paths $driver] gate levels balance upper region
    if {$gate ne "" && $gate ni $late_gates} {
      lappend late_gates $gate
    }
    set kind [list $region [expr {$gate ne ""}]]
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
  }
  foreach kind $kinds {
    set nearest ""
    set best 1e9
    dict for {driver pins} $drivers {
      lassign [dict get $paths $driver] gate levels balance upper region
      if {[list $region [expr {$gate ne ""}]] ne $kind || [llength $pins] < 4 || $upper ne "-"} {
        continue
      }
      set times [pin_arrivals $pins $corner]
      if {[tcl::mathfunc::max {*}$times] - $centre > $late_margin} {
        continue
      }
      set offset [expr {abs([mean $times] - $centre)}]
      if {$offset < $best} {
        set best $offset
        set nearest $driver
      }
    }
    if {$nearest ne ""} {
      puts $report "[leaf_line $nearest $corner 0] (on time)"
    }
  }
  puts $report ""

  # CLOCK GATES ABOVE THEM
  if {[llength $late_gates]} {
    puts $report "Clock gates above them"
    puts $report [format "  %-52s %4s %11s %11s %23s %6s %6s %13s %13s" gate regs "gate at" centroid \
      "register box" "to centroid" farthest "gate CLK" registers]
    foreach gate $late_gates {
      puts $report [gate_line $gate]
    }
    puts $report ""
  }
}
# COMMON PART
# Cells from the port down to a register. The last cell on the chains of one register of each
# region is common to the whole tree, and so is the arrival at its output.
proc clock_chain {pin} {
  set chain {}
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return $chain
    }
    set cell [get_cells -of_objects $driver]
    set chain [linsert $chain 0 [get_full_name $cell]]
    set pin [clock_leaf_input $cell]
  }
}

set chains {}
foreach region [dict keys $region_pins] {
  lappend chains [clock_chain [lindex [dict get $region_pins $region] 0]]
}
set common {}
foreach cell [lindex $chains 0] {
  set shared 1
  foreach chain $chains {
    if {[lindex $chain [llength $common]] ne $cell} {
      set shared 0
    }
  }
  if {!$shared} {
    break
  }
  lappend common $cell
}
if {[llength $common]} {
  set output [get_pins -of_objects [get_cells [lindex $common end]] -filter "direction == output"]
  puts $report "Common to every clk_core register: [join $common {, }]"
  set arrivals [lmap corner $corners {format %.3f [lindex [clock_pin_arrivals $output $corner] 0]}]
  puts $report "  arrival at its output (ns, [join $corners /]): [join $arrivals /]"
} else {
  puts $report "Common to every clk_core register: the port alone"
}
puts $report ""

# CLOCK PIN SLEW
# The largest slew of either edge at every clock pin of a kind, and the pins over 150 ps.
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ *lgcp*"] -filter "lib_pin_name == CLK"]
puts $report "Clock pin slew (ns, larger edge)"
puts $report [format "  %-22s %6s %8s %8s %8s" pins count [join $corners " /"] "" ""]
foreach line [clock_slew_table [list "register clock" [concat [register_clock_pins clk_core] \
    [register_clock_pins clk_cfg]] "clock gate CLK" $gate_pins "macro clock" [sram_clock_pins]] $corners] {
  puts $report $line
}
puts $report ""

# Every load pin of the clock network by kind, found from the clock ports down (flow/routed_clock.tcl).
# The walk follows the second tree's clock nets, which its stages make at the top of the design;
# the first tree's cross module boundaries, so its table is not made.
if {[llength [get_cells -quiet clock_trunk_*]]} {
  puts $report "Clock tree pin slew by kind (ns, larger edge, [join $corners /])"
  foreach line [clock_slew_lines [clock_tree_pins] $corners] {
    puts $report $line
  }
} else {
  puts $report "Clock tree pin slew by kind: not made, since the tree has no trunk (first tree)"
}
puts $report ""

# MACROS
# Each macro against the registers of its own channel: offset of the mean arrivals, and the worst
# hold slack on its write data and both addresses.
puts $report "Macros against the clk_core registers of their channel (ns, [join $corners /])"
puts $report [format "  %-44s %-6s %20s %20s %20s %20s" macro region offset B_DIN B_ADDR A_ADDR]
set channel_means [dict create]
foreach corner $corners {
  dict for {driver pins} $drivers {
    foreach pin $pins time [pin_arrivals $pins $corner] {
      dict lappend channel_means $corner,[clock_region [sta::sta_to_db_inst [$pin instance]]] $time
    }
  }
}
foreach macro [sram_instances] {
  set region [clock_region [sta::sta_to_db_inst $macro]]
  set clock_pins [get_pins -of_objects $macro -filter "lib_pin_name =~ *_CLK"]
  set offsets [lmap corner $corners {
    set macro_mean [mean [clock_pin_arrivals $clock_pins $corner]]
    format %.3f [expr {[mean [dict get $channel_means $corner,$region]] - $macro_mean}]
  }]
  set row [list [get_full_name $macro] $region [join $offsets /]]
  foreach name {B_DIN B_ADDR A_ADDR} {
    set pins [get_pins -of_objects $macro -filter "lib_pin_name =~ $name*"]
    lappend row [join [lmap corner $corners {worst_path_slack $pins min $corner}] /]
  }
  puts $report [format "  %-44s %-6s %20s %20s %20s %20s" {*}$row]
}
puts $report ""

# CLOCK CELLS
# Every cell that drives a clock net, by the name that its step gives it.
set kinds {
  "gate copies" {*_copy*}
  "clock gates" {*}
  "leaf buffers" clock_leaf_[0-9]*
  "leaf inputs" clock_leaf_input_*
  "first buffers" clock_first_*
  "group drivers" clock_group_*
  "upper buffers" clock_tree_*
  "region roots" clock_root_*
  "trunk" {clock_port clock_trunk_*}
  "macro branch" {sram_clock_* clkbuf_*sram_clk*}
  "delay cells" clock_delay*
  "balance buffers" clkbuf_balance_*
  "slew buffers" clkbuf_slew*
}
set counts [dict create]
set clock_cells 0
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_cells
  set name [$inst getName]
  set found other
  foreach {kind patterns} $kinds {
    if {$kind eq "clock gates" && ![string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $kind
        break
      }
    }
    if {$found ne "other"} {
      break
    }
  }
  dict incr counts $found
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    incr hold_buffers
  }
}
puts $report "Cells that drive clock nets: $clock_cells"
foreach {kind patterns} [concat $kinds {other {}}] {
  if {[dict exists $counts $kind]} {
    puts $report [format "  %-16s %6d" $kind [dict get $counts $kind]]
  }
}
puts $report "Hold buffers (named hold*): $hold_buffers"
close $report
puts [exec cat $report_path]
