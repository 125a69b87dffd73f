# Special wires of each supply net, one line a shape: net, layer (or the two layers of a via),
# corners and shape type, grouped by layer.
proc grid_shapes {path} {
  if {![file exists $path]} {
    puts "frozen_grid: FAIL the database $path is missing"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set shapes [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer "via [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        } else {
          set layer [[$box getTechLayer] getName]
        }
        dict lappend shapes $layer [list [$net getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $shapes
}

set base [grid_shapes $::env(FROZEN_GRID_BASE)]
set revision [grid_shapes $::env(FROZEN_GRID_REVISION)]
if {![dict size $base]} {
  puts "frozen_grid: FAIL the base $::env(FROZEN_GRID_BASE) has no supply wiring to compare"
  exit 1
}

# COMPARISON BY LAYER
set report [open $::env(FROZEN_GRID_REPORT) w]
puts $report [format "%-24s %9s %9s %8s %8s" layer base revision missing extra]
set changed {}
foreach layer [lsort -unique [concat [dict keys $base] [dict keys $revision]]] {
  set before [expr {[dict exists $base $layer] ? [lsort [dict get $base $layer]] : {}}]
  set after [expr {[dict exists $revision $layer] ? [lsort [dict get $revision $layer]] : {}}]
  set missing 0
  set extra 0
  if {$before ne $after} {
    set kept [dict create]
    foreach shape $after {
      dict incr kept $shape
    }
    foreach shape $before {
      if {[dict exists $kept $shape] && [dict get $kept $shape] > 0} {
        dict incr kept $shape -1
      } else {
        incr missing
      }
    }
    foreach count [dict values $kept] {
      incr extra $count
    }
    lappend changed $layer
  }
  puts $report [format "%-24s %9d %9d %8d %8d" $layer [llength $before] [llength $after] $missing \
    $extra]
}
close $report
puts [exec cat $::env(FROZEN_GRID_REPORT)]

if {[llength $changed]} {
  puts "frozen_grid: FAIL the supply wiring differs from the base on [join $changed {, }]"
  exit 1
}
puts "frozen_grid: PASS the supply wiring equals the base's on [dict size $base] layers"
