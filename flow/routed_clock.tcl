# CLOCK TREE PINS AND REGIONS ON A ROUTED DATABASE
# Shared by the routed repair (flow/eco.tcl), its check (flow/eco_check.tcl) and the report of
# failing paths between regions (scripts/region_paths.tcl). Needs flow/stage_report.tcl and
# flow/clock_balance.tcl for arrivals and slews.

# Every load pin of the clock network, found from the clock ports down through each cell whose
# output drives a clock net, as {pin kind region}. The region is the name of the region root
# above the pin (clock_root_REGION), and empty above the roots and off the register tree (the
# macro branch, clk_cfg).
proc clock_tree_pins {} {
  set found {}
  set queue {}
  foreach port {clk_core clk_cfg} {
    lappend queue [list [get_nets $port] ""]
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net region
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [$pin instance]
      # Antenna diodes on clock nets are no clock pins.
      if {[string match *antenna* [get_property $cell ref_name]]} {
        continue
      }
      set name [get_full_name $cell]
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      set next ""
      if {[llength $output] == 1} {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] && [[sta::sta_to_db_net $next] getSigType] ne "CLOCK"} {
          set next ""
        }
      }
      lappend found [list $pin [clock_pin_kind $cell $name [expr {$next ne ""}]] $region]
      if {$next ne ""} {
        set below $region
        if {[string match clock_root_* $name]} {
          set below [string range $name 11 end]
        }
        lappend queue [list $next $below]
      }
    }
  }
  return $found
}

# The kind of a clock pin, by its cell's master and by the name that the tree's stage gives it.
proc clock_pin_kind {cell name drives_clock} {
  set master [get_property $cell ref_name]
  if {$master eq $::env(SRAM_CELL)} {
    return "macro clock"
  }
  if {[string match *lgcp* $master]} {
    return "gate CLK"
  }
  if {!$drives_clock} {
    return "register clock"
  }
  foreach {kind pattern} {
    "port buffer input" clock_port
    "trunk input" clock_trunk_*
    "root input" clock_root_*
    "upper buffer input" clock_tree_*
    "group driver input" clock_group_*
    "leaf input" clock_leaf_input_*
    "leaf buffer input" clock_leaf_*
    "first buffer input" clock_first_*
    "balance buffer input" clkbuf_balance_*
    "slew buffer input" clkbuf_slew*
    "delay cell input" clock_delay*
    "macro branch input" sram_clock_*
    "macro branch input" clkbuf_*sram_clk*
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return "other clock cell input"
}

# Largest slew and the count of pins over 150 ps at each corner for each kind of pin, from a
# list of kinds and their pins, as report lines.
proc clock_slew_table {kind_pins corners} {
  set lines {}
  foreach {kind pins} $kind_pins {
    set worst {}
    set over {}
    foreach corner $corners {
      set slews [lmap pin $pins {clock_pin_slew $pin $corner}]
      lappend worst [format %.3f [tcl::mathfunc::max {*}$slews]]
      set count 0
      foreach slew $slews {
        if {$slew > 0.15} {
          incr count
        }
      }
      lappend over $count
    }
    lappend lines [format "  %-22s %6d %s, over 0.150: %s" $kind [llength $pins] [join $worst " / "] \
      [join $over " / "]]
  }
  return $lines
}

# The same for every kind of clock tree pin, from clock_tree_pins.
proc clock_slew_lines {tree_pins corners} {
  set kinds [dict create]
  foreach item $tree_pins {
    dict lappend kinds [lindex $item 1] [lindex $item 0]
  }
  return [clock_slew_table [concat {*}[lmap kind [lsort [dict keys $kinds]] {list $kind [dict get $kinds $kind]}]] \
    $corners]
}

# Registers of the register tree by region: a dict of region to a list of register cells.
proc region_registers {tree_pins} {
  set regions [dict create]
  foreach item $tree_pins {
    lassign $item pin kind region
    if {$kind eq "register clock" && $region ne ""} {
      dict lappend regions $region [$pin instance]
    }
  }
  return $regions
}

# Largest deviation of clk_core register arrivals from their mean at one corner, in ns, with
# the register that lies furthest, as the project's own clock check measures it.
proc register_deviation {corner} {
  set pins [register_clock_pins clk_core]
  set arrivals [clock_pin_arrivals $pins $corner]
  if {[llength $arrivals] != [llength $pins]} {
    error "routed clock: [expr {[llength $pins] - [llength $arrivals]}] clk_core register clock pins have no arrival at $corner"
  }
  set centre [mean $arrivals]
  set deviation 0.0
  set furthest ""
  foreach pin $pins arrival $arrivals {
    if {abs($arrival - $centre) > $deviation} {
      set deviation [expr {abs($arrival - $centre)}]
      set furthest [get_full_name $pin]
    }
  }
  return [list $deviation $centre $furthest]
}

# Arrival at each region root's input at one corner, as a dict of region to ns.
proc region_root_arrivals {corner} {
  set arrivals [dict create]
  foreach pin [get_pins -quiet clock_root_*/A] {
    set region [string range [get_full_name [$pin instance]] 11 end]
    dict set arrivals $region [lindex [clock_pin_arrivals [list $pin] $corner] 0]
  }
  return $arrivals
}

# Paths launched by registers of one region and captured by registers of another (or the same),
# as a dict keyed "launch capture" of lists of {slack startpoint endpoint}, worst first; pairs
# without a constrained path are left out. The figures are read at once, since the next search
# frees the path ends of the one before.
proc region_pair_paths {regions side corner count} {
  set pairs [dict create]
  dict for {launch from} $regions {
    dict for {capture to} $regions {
      set paths [find_timing_paths -from $from -to $to -path_delay $side -scenes $corner \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
      set rows [lmap path $paths {list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]}]
      if {[llength $rows]} {
        dict set pairs "$launch $capture" $rows
      }
    }
  }
  return $pairs
}

# Worst slack between regions and within one region, from region_pair_paths.
proc region_worst {pairs} {
  set between ""
  set within ""
  dict for {pair rows} $pairs {
    lassign $pair launch capture
    set slack [lindex $rows 0 0]
    if {$launch eq $capture} {
      if {$within eq "" || $slack < $within} {
        set within $slack
      }
    } elseif {$between eq "" || $slack < $between} {
      set between $slack
    }
  }
  return [list $between $within]
}

# CLOCK SLEW REPAIR BY UPSIZING
# Each clock tree pin over the limit at the corner gets its driver one size larger, and the pins
# are timed again, up to the given number of passes. A driver that is the port, is dont_touch or
# has no larger size is left, and its pins are returned as left over.
set clock_upsize {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
  sg13g2_buf_8 sg13g2_buf_16}

proc clock_pins_over {tree_pins corner limit} {
  sta::worst_slack -max
  set over {}
  foreach item $tree_pins {
    set pin [lindex $item 0]
    if {[clock_pin_slew $pin $corner] > $limit} {
      lappend over $pin
    }
  }
  return $over
}

proc repair_clock_slew {tree_pins corner limit passes} {
  set first [llength [clock_pins_over $tree_pins $corner $limit]]
  set upsized [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set over [clock_pins_over $tree_pins $corner $limit]
    set drivers [dict create]
    foreach pin $over {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver]} {
        dict set drivers [get_full_name [$driver instance]] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {[[sta::sta_to_db_inst $cell] isDoNotTouch] || ![dict exists $::clock_upsize $master]} {
        continue
      }
      replace_cell $cell [dict get $::clock_upsize $master]
      dict incr upsized "$master [dict get $::clock_upsize $master]"
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  set left {}
  foreach pin [clock_pins_over $tree_pins $corner $limit] {
    lappend left [format "%s %.3f" [get_full_name $pin] [clock_pin_slew $pin $corner]]
  }
  return [list $first $upsized $left]
}
