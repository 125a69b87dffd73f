source flow/load.tcl

# STARTING UTILIZATION
# The plan counts the cells entering placement, so they are read from the power grid database.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start_block [[$start_db getChip] getBlock]
set start_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set start_utilization [expr {100.0 * $start_area / (double([$core dx]) * [$core dy])}]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

estimate_parasitics -placement
set report [open $::env(STAGE_OUTPUT) w]

# TIMING
puts $report "Func mode, slow corner, placement parasitics, ideal clocks"
puts $report [format "WNS %8.3f ns" [sta::worst_slack -max -corner slow]]
puts $report [format "TNS %8.3f ns" [sta::total_negative_slack -max -corner slow]]
puts $report ""
puts $report [format "%-58s %-58s %7s %6s %6s %6s %5s" start end slack launch cells wires stages]
set worst [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -corner slow]
foreach path [lrange $worst 0 9] {
  set points [get_property $path points]
  set cells 0.0
  set wires 0.0
  set stages 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_full_name [$pin instance]]
    if {$previous ne ""} {
      lassign $previous previous_cell previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      if {$cell ne "" && $cell eq $previous_cell} {
        set cells [expr {$cells + $delay}]
        incr stages
      } else {
        set wires [expr {$wires + $delay}]
      }
    }
    set previous [list $cell $arrival]
  }
  set launch [get_property [lindex $points 0] arrival]
  puts $report [format "%-58s %-58s %7.3f %6.2f %6.2f %6.2f %5d" \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] $launch $cells $wires $stages]
}
puts $report ""

# CELLS BY UNIT
set units [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [string map {\\ {}} [$inst getName]]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  dict incr units $unit
}
set placed 0
puts $report "Placed cells by unit"
foreach unit [lsort [dict keys $units]] {
  puts $report [format "  %-40s %7d" $unit [dict get $units $unit]]
  incr placed [dict get $units $unit]
}
puts $report [format "  %-40s %7d" total $placed]
puts $report ""

# UTILIZATION
puts $report [format "Utilization entering placement %6.2f %%" $start_utilization]
puts $report [format "Utilization after placement    %6.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -corner slow \
  -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORT_DIR)/place_electrical.rpt
puts [exec cat $::env(STAGE_OUTPUT)]

# PICTURE
# Cells are drawn only at about a micron a pixel, so the picture is taken at that scale with the
# grid hidden, then shrunk.
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(REPORT_DIR)/place_full.png
exec convert $::env(REPORT_DIR)/place_full.png -resize 900x $::env(REPORT_DIR)/place.png
