source flow/load.tcl

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc unit_of {name} {
  set top [lindex [split $name /] 0]
  return [expr {$top eq $name ? "top" : [string map {\\ {}} $top]}]
}

proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

# CELL COUNT AT SYNTHESIS
set synth_cells 0
set logic_cells 0
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr synth_cells
  if {![regexp {^sg13g2_(buf|tiehi|tielo)} [$master getName]]} {
    incr logic_cells
    dict incr unit_cells [unit_of [$inst getName]]
  }
}
set report [open $::env(REPORT_DIR)/synth_cells.rpt w]
puts $report [format "%-40s %8d" "all cells" $synth_cells]
puts $report [format "%-40s %8d" "logic cells (no buffers or ties)" $logic_cells]
foreach unit [lsort [dict keys $unit_cells]] {
  puts $report [format "  %-38s %8d" $unit [dict get $unit_cells $unit]]
}
close $report

# NETLIST CLEAN-UP
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

source flow/scan.tcl

# OUTLINE
# Utilization counts the cells that enter placement (scan flops in) and the macros over the
# core area, so the core is sized from that sum.
set cell_area 0.0
set macro_area 0.0
set macros {}
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    set unit [unit_of [$inst getName]]
    if {![dict exists $unit_area $unit]} {
      dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set ratio $::env(CORE_ASPECT_RATIO)
set core_width [expr {round(sqrt($core_target / $ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_width * $ratio / $row_height) * $row_height}]
set core_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set core_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set die_width [expr {$core_right + $core_x}]
set die_height [expr {$core_top + $core_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]

# TRACKS
# Metal1 to Metal5 follow the cells' 0.48 x 0.42 grid in both directions, which the platform's
# own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# BANK ROWS
# Each macro sits in the row of its bank and the column of its 32-bit slice, both read from its
# instance path (bank b, slice k holds bits 32k+31 to 32k).
set sram_width 0.0
set sram_height 0.0
set placement [dict create]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {bank\D*?(\d+)(.*)$} $name -> bank tail]} {
    error "floorplan: no bank index in $name"
  }
  if {![regexp {(\d+)\D*$} $tail -> slice]} {
    error "floorplan: no slice index in $name"
  }
  if {[dict exists $placement $bank,$slice]} {
    error "floorplan: bank $bank slice $slice twice ($name)"
  }
  dict set placement $bank,$slice $inst
  set sram_width [microns [[$inst getMaster] getWidth]]
  set sram_height [microns [[$inst getMaster] getHeight]]
}
if {[dict size $placement] != 16} {
  error "floorplan: expected 16 macros, found [dict size $placement]"
}

# From north to south: bank 0 facing down, channel of banks 0 and 1, bank 1 facing up, the backs
# of banks 1 and 2, bank 2 facing down, channel of banks 2 and 3, bank 3 facing up. Only the
# halos separate the macros of a row and the two backs.
set halo $::env(MACRO_HALO)
set row_length [expr {4 * $sram_width + 3 * $halo}]
set back_gap [expr {2 * $halo}]
set channel [expr {($core_height - 4 * $sram_height - $back_gap) / 2.0}]
if {$channel < 2 * $halo + 60} {
  error "floorplan: channels of $channel um leave no room between the bank rows"
}

# The strips beside the rows share the remaining width in proportion to the cells they hold:
# egress in the east strip, the other units except the banks in the west strip.
set east_area 0.0
set west_area 0.0
dict for {unit area} $unit_area {
  if {[string match -nocase *egress* $unit]} {
    set east_area [expr {$east_area + $area}]
  } elseif {![string match -nocase *bank* $unit]} {
    set west_area [expr {$west_area + $area}]
  }
}
if {$east_area == 0.0} {
  error "floorplan: no egress cells found to size the east strip"
}
set spare [expr {$core_width - $row_length}]
set strip_min [expr {2 * $halo + 60}]
set east_strip [expr {max($strip_min, $spare * $east_area / ($east_area + $west_area))}]
set west_strip [expr {$spare - $east_strip}]
if {$west_strip < $strip_min} {
  error "floorplan: a west strip of $west_strip um is too narrow"
}
set row_x [snap_down [expr {$core_x + $west_strip}] $core_x $site_width]

set row_y [list \
  [expr {$core_top - $sram_height}] \
  [expr {$core_top - 2 * $sram_height - $channel}] \
  [expr {$core_y + $sram_height + $channel}] \
  $core_y]
set orientations $::env(BANK_ORIENTATIONS)
foreach bank {0 1 2 3} {
  set y [snap_down [lindex $row_y $bank] $core_y $row_height]
  foreach slice {0 1 2 3} {
    set inst [dict get $placement $bank,$slice]
    set x [expr {$row_x + $slice * ($sram_width + $halo)}]
    $inst setOrient [lindex $orientations $bank]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set halo_dbu [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# The global placer does not read halos, so each one is also a placement blockage.
foreach inst $macros {
  set box [$inst getBBox]
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# ROWS
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Pins sit on the tracks of their layer, spread evenly over their stretch of edge.
proc place_side {side names from to} {
  global die_width die_height
  set count [llength $names]
  if {$side in {west east}} {
    set layer $::env(IO_PLACER_H)
    set pitch 0.42
  } else {
    set layer $::env(IO_PLACER_V)
    set pitch 0.48
  }
  set step [expr {($to - $from) / double(max($count, 1))}]
  if {$step < 2 * $pitch} {
    error "floorplan: $count pins do not fit between $from and $to on the $side edge"
  }
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
    switch $side {
      west {set location [list 0.5 $along]; set size {1.0 0.2}}
      east {set location [list [expr {$die_width - 0.5}] $along]; set size {1.0 0.2}}
      north {set location [list $along [expr {$die_height - 0.5}]]; set size {0.2 1.0}}
      south {set location [list $along 0.5]; set size {0.2 1.0}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

proc bus {name width {order down}} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return [expr {$order eq "down" ? [lreverse $bits] : $bits}]
}

# Ingress ports take a quarter of the west edge each, port 0 at the north end, listed from
# south to north.
set quarter [expr {$core_height / 4.0}]
foreach port {0 1 2 3} {
  set names [concat [bus ing${port}_tdata 128 up] [bus ing${port}_tuser 13 up] \
    [bus ing${port}_tdest 5 up] ing${port}_tlast ing${port}_tready ing${port}_tvalid]
  set top [expr {$core_top - $port * $quarter}]
  place_side west $names [expr {$top - 0.95 * $quarter}] [expr {$top - 0.05 * $quarter}]
}

# Egress spans the east edge between the two channel centres, where the flush data arrives.
set egress_names [concat [bus egr_tdata 128 up] [bus egr_tuser 16 up] egr_tlast egr_tready egr_tvalid]
set upper_channel [expr {$core_top - $sram_height - $channel / 2.0}]
set lower_channel [expr {$core_y + $sram_height + $channel / 2.0}]
place_side east $egress_names $lower_channel $upper_channel

# AXI4-Lite, its clock and reset run along the north edge of the west strip.
set cfg_names [concat clk_cfg rst_cfg_n [bus cfg_awaddr 12] cfg_awvalid cfg_awready \
  [bus cfg_wdata 32] [bus cfg_wstrb 4] cfg_wvalid cfg_wready [bus cfg_bresp 2] cfg_bvalid \
  cfg_bready [bus cfg_araddr 12] cfg_arvalid cfg_arready [bus cfg_rdata 32] [bus cfg_rresp 2] \
  cfg_rvalid cfg_rready cfg_irq]
place_side north $cfg_names [expr {$core_x + $halo}] [expr {$row_x - 2 * $halo}]

# Scan, the core reset and the core clock run along the south edge of the west strip, each chain's
# ports side by side and the clock nearest the bank rows.
set south_names {scan_en scan_mode}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_names rst_core_n clk_core
place_side south $south_names [expr {$core_x + $halo}] [expr {$row_x - 2 * $halo}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place on the edges"
  }
}

# REPORT
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report [format "cell area      %12.0f um2 (scan flops in, buffers removed)" $cell_area]
puts $report [format "macro area     %12.0f um2" $macro_area]
puts $report [format "core           %8.2f x %8.2f um" $core_width $core_height]
puts $report [format "die            %8.2f x %8.2f um" $die_width $die_height]
puts $report [format "utilization    %8.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "bank row       %8.2f um long, from x = %.2f um" $row_length $row_x]
puts $report [format "channels       %8.2f um between rows, halo %.1f um" $channel $halo]
puts $report [format "west strip     %8.2f um" [expr {$row_x - $core_x}]]
puts $report [format "east strip     %8.2f um" [expr {$core_right - $row_x - $row_length}]]
close $report
puts [exec cat $::env(REPORT_DIR)/floorplan.rpt]

write_db $::env(STAGE_OUTPUT)
