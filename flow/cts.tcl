set stage_start [clock seconds]
source flow/load.tcl
source flow/clock_layout.tcl
source flow/clock_balance.tcl

# MACRO CLOCK PINS
# The 32 SRAM clock pins are taken off clk_core, so that the tree builder balances the registers
# and clock gates alone. The next step gives the pins an early branch of their own.
set core_clock [[$block findBTerm clk_core] getNet]
take_macro_clock_pins $core_clock

# CLOCK GATES
# The tree builder puts the first buffer of a gate's subtree at the centre of its registers'
# bounding box, so a gate far from that point drives a long wire from its weak output. A gate more
# than 600 um from it is moved there, and its enable wire takes the distance instead.
set gate_limit [expr {round(600 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {abs($gate_x - $centre_x) + abs($gate_y - $centre_y)}]
  if {$distance <= $gate_limit} {
    continue
  }
  $inst setLocation $centre_x $centre_y
  puts [format "cts: gate %s moved %.0f um to the centre of its registers" [$inst getName] \
    [expr {$distance / double($dbu)}]]
}

# REGION ROOTS
# Each region's registers and clock gates move to a root buffer of its own, at their centre in
# the west strip and at the channel's mouth otherwise. The tree builder then balances the
# regions as it balances the gated branches, and its top level stays in the west strip. One tree
# over the whole core put branch points on the macros, and r05 had leaf buffers 1 mm from their
# parents across a macro row.
set region_sinks [dict create west {} south {} north {}]
foreach iterm [$core_clock getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend region_sinks [clock_region [$iterm getInst]] $iterm
  }
}
set mouth_x [expr {[dict get $clock_region_bounds left] - round(30 * $dbu)}]
foreach region {west south north} {
  set sinks [dict get $region_sinks $region]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)] clock_root_$region]
  set net [odb::dbNet_create $block clk_core_$region]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$root findITerm A] connect $core_clock
  [$root findITerm X] connect $net
  set root_x [expr {$region eq "west" ? $sum_x / [llength $sinks] : $mouth_x}]
  $root setLocation $root_x [expr {$sum_y / [llength $sinks]}]
  $root setPlacementStatus PLACED
  puts "cts: region $region has [llength $sinks] clock sinks"
}
global_connect
detailed_placement

# REGISTER TREE
# Liberty's fanout limit of 8 binds the tree too, so leaves are clustered by 8. The tree avoids
# the macros, because buffers dropped on them are legalized hundreds of microns away.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -obstruction_aware -repair_clock_nets \
  -apply_ndr none

# FANOUT LIMIT
# On a compact gated subtree the builder drives all leaf buffers straight from the root, up to 32
# of them. Their loads are split into groups of 8 by position, each behind a copy of the root.
foreach cell [get_cells clkbuf_*] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  set placed {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend placed [list $pin $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set groups [expr {int(ceil([llength $placed] / double($::env(CTS_CLUSTER_SIZE))))}]
  set size [expr {int(ceil([llength $placed] / double($groups)))}]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    insert_buffer -buffer_cell [get_property $cell ref_name] -load_pins [lmap load $group {lindex $load 0}] \
      -buffer_name clkbuf_split -net_name clknet_split -location [list \
      [expr {$sum_x / double([llength $group]) / $dbu}] [expr {$sum_y / double([llength $group]) / $dbu}]]
  }
  puts "cts: [get_full_name $cell] drove [llength $loads] loads, now $groups buffers"
}

detailed_placement

# FAR REGISTERS
# A leaf buffer that legalization left far from its registers is moved to them, or its far
# registers get a buffer of their own (split_far_clock_groups), here, ahead of the leaf balance,
# which then times the new drivers as leaves. Placement decides the distance; there are no
# parasitics yet to judge slew by, and the routed repair judges it.
lassign [split_far_clock_groups 200 300 "" 0 $::env(CTS_ROOT_BUF)] split_groups split_moves split_pins
puts "cts: far register groups: $split_groups given a buffer, $split_moves leaf drivers moved, $split_pins register clock pins"
detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
puts [format "cts: register tree built in %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
