source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# MACRO GRIDS
# The macros take their supply on Metal4 pins: VDD! only in the 47 um band at the pin edge,
# VDDARRAY! above it and VSS! over the full height. Metal5 straps cross them, one VDD and one
# VSS pair inside the band and narrower pairs over the array, and TopMetal1 joins the straps.
# Offsets are strap centres from the macro's lower edge. A mirrored macro has its band at the
# top, so its pattern is mirrored and starts with VSS.
set sram_master [[ord::get_db] findMaster $::env(SRAM_CELL)]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set band {offset 8.0 width 6.0 spacing 6.0 pitch 400.0 count 1}
set array {offset 64.0 width 4.0 spacing 4.0 pitch 80.0 count 4}
foreach orient {R0 MX} {
  define_pdn_grid -name sram_$orient -macro -cells $::env(SRAM_CELL) -orient $orient \
    -voltage_domains CORE -grid_over_boundary -halo $::env(MACRO_HALO)
  foreach pattern [list $band $array] {
    set offset [dict get $pattern offset]
    set first POWER
    if {$orient eq "MX"} {
      set span [expr {([dict get $pattern count] - 1) * [dict get $pattern pitch] \
        + [dict get $pattern width] + [dict get $pattern spacing]}]
      set offset [expr {$sram_height - $offset - $span}]
      set first GROUND
    }
    add_pdn_stripe -grid sram_$orient -layer Metal5 -offset $offset -starts_with $first \
      -width [dict get $pattern width] -spacing [dict get $pattern spacing] \
      -pitch [dict get $pattern pitch] -number_of_straps [dict get $pattern count]
  }
  add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}

pdngen

# CONNECTIVITY
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(STAGE_OUTPUT)
