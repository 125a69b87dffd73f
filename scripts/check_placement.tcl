# TARGETS
set target_utilization 56.0
set utilization_tolerance 1.0
set target_aspect 1.5
set aspect_tolerance 0.05
set target_orientations {R0 MX R0 MX}
set target_chains 16
set target_chain_length 700
set allowed_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_sides {
  ing* west egr_* east cfg_* north clk_cfg north rst_cfg_n north
  clk_core south rst_core_n south scan_* south
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_placement: FAIL $message"
}

proc note {message} {
  puts "check_placement: $message"
}

# SETTINGS
# Later files override earlier ones, so a test case only needs the lines it changes.
set settings [dict create]
foreach path $::env(CHECK_SETTINGS) {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $file
}

proc setting {key} {
  if {![dict exists $::settings $key]} {
    fail "setting $key is missing"
    return ""
  }
  return [dict get $::settings $key]
}

if {[setting CORE_UTILIZATION] != $target_utilization} {
  fail "CORE_UTILIZATION is [setting CORE_UTILIZATION], the floorplan target is $target_utilization"
}
set ratio [setting CORE_ASPECT_RATIO]
if {$ratio eq "" || abs(1.0 / $ratio - $target_aspect) > $aspect_tolerance} {
  fail "CORE_ASPECT_RATIO $ratio is not near 2/3 (an outline of 3:2)"
}
if {[setting BANK_ORIENTATIONS] ne $target_orientations} {
  fail "BANK_ORIENTATIONS is {[setting BANK_ORIENTATIONS]}, bank rows 0 to 3 must be {$target_orientations}"
}
set halo [setting MACRO_HALO]
if {![string is double -strict $halo] || $halo <= 0} {
  fail "MACRO_HALO is {$halo}, not a positive distance"
  set halo 0
}
if {[setting SCAN_CHAINS] != $target_chains} {
  fail "SCAN_CHAINS is [setting SCAN_CHAINS], the plan has $target_chains"
}
if {![string is integer -strict [setting SCAN_MAX_LENGTH]]
    || [setting SCAN_MAX_LENGTH] > $target_chain_length} {
  fail "SCAN_MAX_LENGTH is [setting SCAN_MAX_LENGTH], over $target_chain_length"
}
set planned 0
foreach {clock count} [setting SCAN_CHAIN_CLOCKS] {
  incr planned $count
}
if {$planned != $target_chains} {
  fail "SCAN_CHAIN_CLOCKS gives $planned chains, not $target_chains"
}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {[setting $key] ni $allowed_layers} {
    fail "$key is [setting $key], signals stay on Metal1 to Metal5"
  }
}

# DESIGN
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# UTILIZATION
# The plan counts the cells entering placement, so it is taken from the database before it.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start_block [[$start_db getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $area / (double([$start_core dx]) * [$start_core dy])}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization entering placement is %.2f %%, target %.0f %% within %.1f" \
    $utilization $target_utilization $utilization_tolerance]
} else {
  note [format "utilization entering placement %.2f %%" $utilization]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  fail [format "core is %.3f wide for each unit of height, not near 3:2" $aspect]
}

# MACROS
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set halo_dbu [expr {round($halo * $dbu)}]
set macros {}
set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set keepout [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  lappend macros [list $name $outline $keepout]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is [$inst getPlacementStatus], not FIRM"
  }
  lassign $outline x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    fail "macro $name lies outside the core"
  }
  set instance_halo [$inst getHalo]
  if {$instance_halo eq "NULL"} {
    fail "macro $name has no halo"
  } elseif {min([$instance_halo xMin], [$instance_halo yMin], [$instance_halo xMax],
      [$instance_halo yMax]) < $halo_dbu} {
    fail "macro $name has a halo below MACRO_HALO"
  }
  if {![regexp {bank[^/]*?(\d+)} $name -> bank]} {
    fail "macro $name has no bank index in its name"
    continue
  }
  dict lappend rows $bank [list $name [$inst getOrient] $y0]
}

if {[llength $macros] != 16} {
  fail "[llength $macros] macros, the plan has 16"
}
foreach first $macros {
  foreach second $macros {
    if {[lindex $first 0] ne [lindex $second 0]
        && [overlaps [lindex $first 2] [lindex $second 1]]} {
      fail "macro [lindex $second 0] lies in the halo of [lindex $first 0]"
    }
  }
}

set previous_y ""
foreach bank {0 1 2 3} {
  if {![dict exists $rows $bank]} {
    fail "bank $bank has no macros"
    continue
  }
  set ys [lsort -unique [lmap macro [dict get $rows $bank] {lindex $macro 2}]]
  if {[llength $ys] != 1 || [llength [dict get $rows $bank]] != 4} {
    fail "bank $bank is not one row of four macros"
  }
  foreach macro [dict get $rows $bank] {
    if {[lindex $macro 1] ne [lindex $target_orientations $bank]} {
      fail "macro [lindex $macro 0] of bank $bank is [lindex $macro 1], its row must be [lindex $target_orientations $bank]"
    }
  }
  if {$previous_y ne "" && [lindex $ys 0] >= $previous_y} {
    fail "bank $bank is not south of bank [expr {$bank - 1}]"
  }
  set previous_y [lindex $ys 0]
}

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach macro $macros {
    if {[overlaps $cell [lindex $macro 2]]} {
      if {[incr intruders] <= 5} {
        fail "cell [$inst getName] lies in the halo of [lindex $macro 0]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie in macro halos"
}

# PINS
set north_y {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern expected} $pin_sides {
    if {[string match $pattern $name]} {
      set side $expected
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni $allowed_layers} {
    fail "port $name is on $layer"
  }
  set die [$block getDieArea]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set found [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$side eq ""} {
    fail "port $name has no planned side"
  } elseif {$found ne $side} {
    fail "port $name is on the $found edge, planned $side"
  }
  if {[regexp {^ing(\d)_} $name -> port]} {
    dict lappend north_y $port [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set previous ""
foreach port {0 1 2 3} {
  if {![dict exists $north_y $port]} {
    fail "ingress port $port has no pins"
    continue
  }
  set ys [dict get $north_y $port]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  if {$previous ne "" && $high >= $previous} {
    fail "ingress port $port is not south of port [expr {$port - 1}] on the west edge"
  }
  set previous $low
}

# SCAN CHAINS
proc driver_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_buf_} $master]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
    if {[driver_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      fail "scan enable of [$inst getName] does not come from scan_en"
    }
  }
}

# Follows a net through buffers to the next scan input, or to the chain's scan_out port.
proc next_in_chain {net out} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[lsearch [$net getBTerms] $out] >= 0} {
      return [list port $out]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return {}
}

set chained 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain has no connected scan_in or scan_out port"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set ended 0
  while {$length <= $scan_flops} {
    lassign [next_in_chain $net $out] kind object
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind ne "flop"} {
      break
    }
    incr length
    lappend clocks [driver_port [[$object findITerm CLK] getNet]]
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\] from scan_in\[$chain\]"
  }
  if {$length > $target_chain_length} {
    fail "chain $chain has $length flops, over $target_chain_length"
  }
  set domains [lsort -unique $clocks]
  if {[llength $domains] > 1} {
    fail "chain $chain mixes the clocks $domains"
  }
  note "chain $chain: $length flops on [join $domains]"
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on the chains"
}

# VERDICT
if {[llength $failures]} {
  puts "check_placement: [llength $failures] failures in $::env(CHECK_DB)"
  exit 1
}
puts "check_placement: PASS $::env(CHECK_DB)"
