proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the flops into groups of about equal size, cutting each group across its longer side
# until there are as many groups as chains.
proc split_groups {flops groups} {
  if {$groups == 1} {
    return [list $flops]
  }
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[location $inst]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set low_groups [expr {$groups / 2}]
  set cut [expr {round([llength $sorted] * double($low_groups) / $groups)}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $low_groups] \
    [split_groups [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
}

proc pin_location {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {points x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach point $points {
    set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Orders a group from the flop nearest its scan_in pin, by nearest neighbour, to the flop
# nearest its scan_out pin. Both port paths are timed in func mode too, since the scan flops'
# SCD checks carry no condition on SCE.
proc chain_order {flops chain} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[location $inst]]
  }
  set last [nearest $points {*}[pin_location "scan_out\[$chain\]"]]
  set tail [lindex $points $last]
  set points [lreplace $points $last $last]
  set current [lindex $points [nearest $points {*}[pin_location "scan_in\[$chain\]"]]]
  set order {}
  while {[llength $points]} {
    set index [nearest $points [lindex $current 1] [lindex $current 2]]
    set current [lindex $points $index]
    set points [lreplace $points $index $index]
    lappend order [lindex $current 0]
  }
  lappend order [lindex $tail 0]
  return $order
}

proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# SCAN STITCHING
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_clock]
  if {$property ne "NULL"} {
    dict lappend flops_by_clock [$property getValue] $inst
  }
}

set scan_enable [port_net scan_en]
set chain 0
set chains_report [open $::env(REPORT_DIR)/scan_chains.rpt w]
set scan_wire 0
foreach {clock count} $::env(SCAN_CHAIN_CLOCKS) {
  set groups {}
  foreach group [split_groups [dict get $flops_by_clock $clock] $count] {
    set sum 0
    foreach inst $group {
      incr sum [lindex [location $inst] 0]
    }
    lappend groups [list [expr {$sum / [llength $group]}] $group]
  }

  # Chains are numbered from west to east, the order of their ports on the south edge.
  foreach entry [lsort -integer -index 0 $groups] {
    set group [lindex $entry 1]
    set order [chain_order $group $chain]

    # A chain must not end on the first stage of a reset synchronizer, which would then drive a
    # port besides its second stage, so that flop moves one place up the chain.
    if {[first_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    set last_location {}
    foreach inst $order {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
      if {[llength $last_location]} {
        lassign $last_location x y
        lassign [location $inst] next_x next_y
        incr scan_wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
      }
      set last_location [location $inst]
    }

    # The RTL ties scan_out low, so the port leaves its tie cell for the last flop of the chain.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
    $scan_out connect $previous

    puts $chains_report "chain $chain clock $clock length [llength $order]"
    foreach inst $order {
      puts $chains_report "  [$inst getName]"
    }
    puts [format "stitch: chain %2d %-9s %4d flops" $chain $clock [llength $order]]
    incr chain
  }
}
close $chains_report
puts [format "stitch: %d chains, %.0f um of flop-to-flop scan wire" $chain [expr {$scan_wire / double($dbu)}]]
