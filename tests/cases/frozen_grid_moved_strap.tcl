# expect: differs from the base on Metal5
# The first Metal5 strap of the VSS net is moved 2 um north, as a repair that legalized its cells
# under a strap and let the router push it aside would leave it.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# STRAP
set strap ""
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
      set strap $box
      break
    }
  }
  if {$strap ne ""} {
    break
  }
}
if {$strap eq ""} {
  error "frozen_grid_moved_strap: the VSS net has no Metal5 strap"
}

# MOVE
set shift [expr {2 * $dbu}]
set layer [$strap getTechLayer]
set shape [$strap getWireShapeType]
lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] left bottom right top
puts "frozen_grid_moved_strap: Metal5 strap at ($left $bottom) ($right $top) moved 2 um north"
odb::dbSBox_destroy $strap
odb::dbSBox_create $wire $layer $left [expr {$bottom + $shift}] $right [expr {$top + $shift}] $shape
write_db $::env(CASE_OUTPUT)
