proc sram_instances {} {
  return [get_cells -hierarchical -filter "ref_name == $::env(SRAM_CELL)"]
}

# Mid-point of the early and late arrival of the rising clock edge at each pin, in ns, at one
# corner. The corner is read from the path tag, since the worst-arrival calls merge the corners.
proc clock_pin_arrivals {pins corner} {
  # The path iterators read the arrivals as they stand, so the timing is brought up to date first.
  sta::worst_slack -max
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> scene] && $scene eq $corner} {
          lappend times [expr {[$path arrival] * 1e9}]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      lappend arrivals [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    }
  }
  return $arrivals
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne $::env(SRAM_CELL)} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sram_clock_pins {} {
  set srams [sram_instances]
  return [concat [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK"] \
    [get_pins -of_objects $srams -filter "lib_pin_name == B_CLK"]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc worst_path_slack {pins side corner} {
  set paths [find_timing_paths -to $pins -path_delay $side -scenes $corner -group_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    return "unconstrained"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

proc clock_report {report} {
  puts $report "Clock arrivals (ns, mid-point of early and late)"
  puts $report [format "  %-8s %-6s %7s %8s %8s %8s %8s" clock corner sinks min mean max spread]
  foreach clock {clk_core clk_cfg} {
    set pins [register_clock_pins $clock]
    foreach corner $::env(CORNERS) {
      set arrivals [clock_pin_arrivals $pins $corner]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      puts $report [format "  %-8s %-6s %7d %8.3f %8.3f %8.3f %8.3f" $clock $corner \
        [llength $arrivals] $low [mean $arrivals] $high [expr {$high - $low}]]
    }
  }
  puts $report ""

  set register_pins [register_clock_pins clk_core]
  set macro_pins [sram_clock_pins]
  puts $report "Macro clock branch against the clk_core registers (ns)"
  puts $report [format "  %-6s %9s %9s %9s %9s" corner macro_min macro_max registers offset]
  foreach corner $::env(CORNERS) {
    set macro [clock_pin_arrivals $macro_pins $corner]
    set registers [mean [clock_pin_arrivals $register_pins $corner]]
    puts $report [format "  %-6s %9.3f %9.3f %9.3f %9.3f" $corner [tcl::mathfunc::min {*}$macro] \
      [tcl::mathfunc::max {*}$macro] $registers [expr {$registers - [mean $macro]}]]
  }
  puts $report ""

  puts $report "Worst slack at the macro pins (ns)"
  puts $report [format "  %-6s %9s %9s %9s %12s" corner B_DIN B_ADDR A_ADDR "A_DOUT setup"]
  set srams [sram_instances]
  set capture [get_pins -of_objects [get_nets -of_objects \
    [get_pins -of_objects $srams -filter "lib_pin_name =~ A_DOUT*"]] -filter "direction == input"]
  foreach corner $::env(CORNERS) {
    set row [list $corner]
    foreach name {B_DIN B_ADDR A_ADDR} {
      lappend row [worst_path_slack [get_pins -of_objects $srams -filter "lib_pin_name =~ $name*"] \
        min $corner]
    }
    lappend row [worst_path_slack $capture max $corner]
    puts $report [format "  %-6s %9s %9s %9s %12s" {*}$row]
  }
  puts $report ""
}

# Writes REPORT_DIR/STAGE.rpt. Func mode is set here because the stages run with scan_en and
# scan_mode free, while sign-off holds both at 0 in func.
proc stage_report {stage parasitics extra} {
  global block dbu
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set report [open $::env(REPORT_DIR)/$stage.rpt w]
  puts $report [format "Stage %s, %.1f min, func mode, %s" $stage \
    [expr {([clock seconds] - $::stage_start) / 60.0}] $parasitics]
  puts $report ""

  puts $report [format "  %-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner $::env(CORNERS) {
    puts $report [format "  %-6s %10.3f %10.3f %10.3f %10.3f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts $report ""

  set cells 0
  set area 0.0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      incr fill
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  puts $report [format "Standard cells %d, area %.0f um2 (fill cells left out: %d)" $cells $area $fill]
  foreach line $extra {
    puts $report $line
  }
  puts $report ""

  clock_report $report
  close $report

  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORT_DIR)/${stage}_electrical.rpt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -scenes slow -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -scenes fast -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/${stage}_hold.rpt
  puts [exec cat $::env(REPORT_DIR)/$stage.rpt]
}
