proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SCAN CELLS
scan_replace

# CHAIN PLAN
# Each flop's clock port is kept on the instance, so that stitching after placement uses the
# same domains as this plan.
set scan_flops [dict create]
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst findITerm SCE] eq "NULL"} {
    error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan: the clock of [$inst getName] does not trace back to a port"
  }
  odb::dbStringProperty_create $inst scan_clock $clock
  dict lappend scan_flops $clock [$inst getName]
}

set chain_first 0
set plan {}
foreach {clock chains} $::env(SCAN_CHAIN_CLOCKS) {
  if {![dict exists $scan_flops $clock]} {
    error "scan: no flop is clocked by $clock"
  }
  set count [llength [dict get $scan_flops $clock]]
  set length [expr {($count + $chains - 1) / $chains}]
  # Chains over the limit are reported and stitched anyway, and the placement check fails on them.
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    puts "Warning: scan: $count $clock flops need chains of $length, over $::env(SCAN_MAX_LENGTH)"
  }
  lappend plan [format "%-10s %5d flops  chains %2d to %2d  up to %d each" \
    $clock $count $chain_first [expr {$chain_first + $chains - 1}] $length]
  incr chain_first $chains
  dict unset scan_flops $clock
}
if {[dict size $scan_flops]} {
  error "scan: flops on clocks without chains: [dict keys $scan_flops]"
}
if {$chain_first != $::env(SCAN_CHAINS)} {
  error "scan: SCAN_CHAIN_CLOCKS gives $chain_first chains, not $::env(SCAN_CHAINS)"
}

set report [open $::env(REPORT_DIR)/scan_plan.rpt w]
puts $report [join $plan "\n"]
close $report
puts [join $plan "\n"]
