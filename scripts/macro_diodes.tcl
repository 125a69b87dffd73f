# MACRO INPUT DIODES
# Every input of a hardened macro whose net a tie cell does not drive must share its net with an
# sg13g2_antennanp whose centre lies within DIODE_DISTANCE_UM of the pin, measured along x plus
# along y (the shortest wire), so that the router joins the diode to the pin over a short wire.
# Reads the database alone; the wires themselves are judged on the GDS by the antenna deck
# (scripts/antenna_gds.py).
set database $::env(DIODE_DB)
set limit $::env(DIODE_DISTANCE_UM)
set report_path $::env(DIODE_REPORT)

proc verdict {passed message} {
  set line "macro_diodes: [expr {$passed ? {PASS} : {FAIL}}] $message"
  puts $line
  set report [open $::report_path a]
  puts $report $line
  close $report
  exit [expr {$passed ? 0 : 1}]
}

file mkdir [file dirname $report_path]
close [open $report_path w]
if {![file exists $database]} {
  verdict 0 "input $database is missing"
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set macros 0
set inputs 0
set tied 0
set misses {}
set farthest 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin "[$inst getName]/[$mterm getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend misses "$pin is not connected"
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set diodes {}
    set tie 0
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} {
        lappend diodes [$other getInst]
      } elseif {[$other isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
        set tie 1
      }
    }
    if {$tie} {
      incr tied
      continue
    }
    incr inputs
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lappend misses "$pin has no pin shape"
      continue
    }
    set nearest {}
    foreach diode $diodes {
      lassign [centre $diode] dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / $dbu}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq {}} {
      lappend misses "$pin (net [$net getName]) has no diode on its net"
    } elseif {$nearest > $limit} {
      lappend misses [format "%s (net %s): nearest diode %.1f um away, limit %.1f" $pin [$net getName] $nearest $limit]
    } else {
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
}

set report [open $report_path a]
puts $report "Database        $database"
puts $report "Macros          $macros"
puts $report "Inputs judged   $inputs (tie-driven, not judged: $tied)"
puts $report [format "Farthest nearest diode among passing inputs %.1f um (limit %.1f)" $farthest $limit]
foreach miss $misses {
  puts $report "Miss: $miss"
}
close $report
puts [exec cat $report_path]
if {$macros == 0 || $inputs == 0} {
  verdict 0 "$database holds $macros macros with $inputs inputs to judge"
}
if {[llength $misses]} {
  verdict 0 "[llength $misses] of $inputs macro inputs lack a diode within $limit um"
}
verdict 1 "$inputs macro inputs each have a diode within $limit um"
