# MACRO INPUT DIODES
# The kit's antenna rule Ant.b limits the metal joined to a gate, summed over the layers up to
# each one, to 200 times the gate's area, where a layer counts only while no diffusion (a driver
# or a diode) is joined to the gate by it or a lower one. An SRAM input's gate already carries
# the macro's own wire, up to 41% of that limit (ANTENNAMAXAREACAR in the SRAM's LEF), and
# check_antennas counts only the wire outside the macro, so a route to the pin that joins its
# driver on a high layer can break the rule in the GDS while the check passes. Every macro input
# whose net a tie cell does not drive therefore gets an sg13g2_antennanp of its own, placed
# before the global routes in the row beyond the halo, facing the pin, so that the router joins
# the diode to the pin over a short wire. Tie-driven inputs have a tie cell in the same place,
# whose diffusion protects them in the same way (the placement stage's tie cells).

set ::macro_diode_master sg13g2_antennanp

proc macro_diode_is_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] &&
        [regexp {^sg13g2_tie(hi|lo)$} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Each macro input that gets a diode, as a list of the pin and its diode's name. A diode is
# named after its macro's place in the sorted list of macros and the pin's name, so that every
# stage finds the same pairs.
proc macro_diode_pins {} {
  set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$::block getInsts] {
      expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
    }]]
  set pairs {}
  set index 0
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [macro_diode_is_tie $net]} {
        continue
      }
      lappend pairs [list $iterm [format "macro_diode_%d_%s" $index \
        [string map {[ _ ] {}} [$mterm getName]]]]
    }
    incr index
  }
  return $pairs
}

# Adds the diodes, unplaced into the row beside each pin, for detailed_placement to legalize.
proc place_macro_diodes {} {
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set halo [expr {round($::env(MACRO_HALO) * $::dbu)}]
  set added 0
  foreach pair [macro_diode_pins] {
    lassign $pair iterm name
    if {[$::block findInst $name] ne "NULL"} {
      error "antenna: the diode $name exists already"
    }
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "antenna: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set diode_y [expr {[$box yMin] - $halo - [$master getHeight]}]
    } else {
      set diode_y [expr {[$box yMax] + $halo}]
    }
    set diode [odb::dbInst_create $::block $master $name]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] $diode_y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr added
  }
  return $added
}

# A repair that buffers a macro's net can leave the pin and its diode on different nets. Each
# diode is moved back onto its pin's net, and the count is returned. A missing diode stops the
# stage.
proc keep_macro_diodes {} {
  set moved 0
  foreach pair [macro_diode_pins] {
    lassign $pair iterm name
    set diode [$::block findInst $name]
    if {$diode eq "NULL"} {
      error "antenna: the diode $name of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is missing"
    }
    set input [$diode findITerm A]
    set net [$iterm getNet]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
      incr moved
    }
  }
  return $moved
}
