# CLOCK LEAF BALANCE
# The tree balances its leaves by construction, and what is left comes from wire lengths that
# placement and routing decide. A leaf driver whose registers arrive early gets a chain of small
# buffers ahead of it, so that its registers move towards the common target. Late leaves are left
# as they are, and nothing is added while every register lies within the goal.

proc clock_leaf_drivers {} {
  set drivers [dict create]
  foreach pin [register_clock_pins clk_core] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $pin
  }
  return $drivers
}

proc clock_leaf_input {cell} {
  if {[string match *lgcp* [get_property $cell ref_name]]} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  return [get_pins -of_objects $cell -filter "direction == input"]
}

proc clock_leaf_means {drivers corner} {
  set means [dict create]
  dict for {driver pins} $drivers {
    dict set means $driver [mean [clock_pin_arrivals $pins $corner]]
  }
  return $means
}

# Mean arrival of every leaf driver's registers at one corner, in ns.
proc clock_register_mean {drivers corner} {
  set all {}
  dict for {driver pins} $drivers {
    lappend all {*}[clock_pin_arrivals $pins $corner]
  }
  return [mean $all]
}

# Register arrivals after each leaf moves by its shift: deviation from the mean, in ns.
proc clock_leaf_deviation {drivers arrivals shifts} {
  set moved {}
  dict for {driver pins} $drivers {
    set shift [dict get $shifts $driver]
    foreach arrival [dict get $arrivals $driver] {
      lappend moved [expr {$arrival + $shift}]
    }
  }
  set centre [mean $moved]
  return [expr {max([tcl::mathfunc::max {*}$moved] - $centre, $centre - [tcl::mathfunc::min {*}$moved])}]
}

# The buffer is put together in the database, since the resizer's insert_buffer legalizes it at
# once and stopped there (floating point exception in the detailed placer, r08). The stage
# legalizes the new cells and connects their supplies afterwards.
proc insert_clock_delay {driver buffer_cell} {
  set inst [sta::sta_to_db_inst [get_cells $driver]]
  set input [sta::sta_to_db_pin [clock_leaf_input [get_cells $driver]]]
  set upstream [$input getNet]
  while {[$::block findInst clkbuf_balance_$::clock_balance_count] ne "NULL" ||
         [info exists ::clock_removed(clkbuf_balance_$::clock_balance_count)]} {
    incr ::clock_balance_count
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $buffer_cell] \
    clkbuf_balance_$::clock_balance_count]
  set net [odb::dbNet_create $::block clknet_balance_$::clock_balance_count]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}
set clock_balance_count 0
# Names of cells removed in this session. A new cell that took one would look unchanged to a
# stage that compares masters by name (the routed repair locks such cells while it legalizes).
array set clock_removed {}

# Leaf drivers that lie on the clock path of each leaf driver: an upper buffer of the register
# trees that also drives registers directly is a leaf driver, and so are the leaves below it.
proc clock_leaf_ancestors {drivers} {
  set ancestors [dict create]
  dict for {driver pins} $drivers {
    set above {}
    set cell [get_cells $driver]
    for {set depth 0} {$depth < 100} {incr depth} {
      set input [clock_leaf_input $cell]
      if {[llength $input] != 1} {
        break
      }
      set upstream [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
      if {[llength $upstream] != 1} {
        break
      }
      set cell [get_cells -of_objects $upstream]
      if {[dict exists $drivers [get_full_name $cell]]} {
        lappend above [get_full_name $cell]
      }
    }
    dict set ancestors $driver $above
  }
  return $ancestors
}

# Chain lengths for one target. A chain ahead of a leaf driver delays every leaf driver below it
# as well, so drivers are taken from the top down, each chain counts what the chains above it
# already give, and a driver's chain is no longer than the shortest that any leaf below it wants,
# so that no register is pushed past the target by a chain above it. In r08 to r29 each leaf was
# given its own chain as if alone, and the leaves below a delayed upper buffer came out late: in
# the r29 flow's trial with far registers split at the tree stage, bank 1's registers below two
# such chains lay 0.367 ns after the mean at global route, where the balance had planned 0.219.
# With register_side set, a driver with leaf drivers below it that wants more than that shortest
# chain gets the rest as a chain after it, driving its own registers only (own, below): on r32's
# routed database such drivers of bank 0's input stage held its early registers 0.305 ns before the
# mean, since a chain ahead of them would have delayed the late far-register buffers below them.
# Returns the chain lengths ahead of each driver, the resulting shift of each driver's registers
# in ns, and the chain lengths after each driver.
proc clock_leaf_chains {means ancestors below target step max_buffers {register_side 0}} {
  set wanted [dict map {driver mean} $means {expr {round(($target - $mean) / $step)}}]
  set counts [dict create]
  set shifts [dict create]
  set own [dict create]
  set order [lsort -integer -index 1 [lmap driver [dict keys $means] {
    list $driver [llength [dict get $ancestors $driver]]
  }]]
  foreach driver [lmap item $order {lindex $item 0}] {
    set inherited 0
    foreach above [dict get $ancestors $driver] {
      incr inherited [dict get $counts $above]
    }
    set limit [dict get $wanted $driver]
    foreach leaf [dict get $below $driver] {
      set limit [expr {min($limit, [dict get $wanted $leaf])}]
    }
    set count [expr {min($max_buffers, max(0, $limit - $inherited))}]
    set after 0
    if {$register_side && [llength [dict get $below $driver]]} {
      set after [expr {min($max_buffers, max(0, [dict get $wanted $driver] - $inherited - $count))}]
    }
    dict set counts $driver $count
    dict set own $driver $after
    dict set shifts $driver [expr {($count + $inherited + $after) * $step}]
  }
  return [list $counts $shifts $own]
}

# A chain of count buffer_cell cells after a leaf driver, driving the given register clock pins of
# its net, put together in the database as insert_clock_delay does.
proc insert_register_delay {driver pins buffer_cell count} {
  set inst [sta::sta_to_db_inst [get_cells $driver]]
  set net [[sta::sta_to_db_pin [get_pins -of_objects [get_cells $driver] -filter "direction == output"]] getNet]
  set master [[ord::get_db] findMaster $buffer_cell]
  for {set index 0} {$index < $count} {incr index} {
    while {[$::block findInst clkbuf_balance_$::clock_balance_count] ne "NULL" ||
           [info exists ::clock_removed(clkbuf_balance_$::clock_balance_count)]} {
      incr ::clock_balance_count
    }
    set buffer [odb::dbInst_create $::block $master clkbuf_balance_$::clock_balance_count]
    set next [odb::dbNet_create $::block clknet_balance_$::clock_balance_count]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set net $next
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
}

# LATE LEAVES
# The clock gate above a cell's clock input, the first one up its clock path, or "" if none.
proc clock_gate_above {cell} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set upstream [get_pins -quiet -of_objects [get_nets -quiet -of_objects [clock_leaf_input $cell]] \
      -filter "direction == output"]
    if {[llength $upstream] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $upstream]
    if {[string match *lgcp* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
  }
  return ""
}

# A far-group buffer (split_far_clock_groups, named clkbuf_slew) is fed from its registers' old
# leaf net, and that feed can be long: on r32's routed database the two registers below
# clkbuf_slew22978 lay 0.48 ns after the mean, fed over 680 um, while a leaf driver of the same
# clock gate stood 130 um from them. Such a buffer whose registers the extraction reads more than
# goal ns after the mean hands them to the nearest leaf driver behind the same clock gate that
# arrives at least 0.05 ns earlier, stands within link um of their centre and keeps within
# max_fanout loads. The buffer, and the balance chain cells ahead of it that are then left
# driving nothing, are removed. Registers without a clock gate above them are left alone.
# Returns the number of buffers merged, of register clock pins moved and of cells removed.
proc merge_late_leaves {corner goal link max_fanout} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set drivers [clock_leaf_drivers]
  set means [clock_leaf_means $drivers $corner]
  set centre [clock_register_mean $drivers $corner]
  set gates [dict create]
  dict for {driver pins} $drivers {
    set gate [clock_gate_above [get_cells $driver]]
    dict set gates $driver $gate
  }
  set merged 0
  set moved 0
  set removed 0
  set gone [dict create]
  foreach {driver mean} [lsort -real -decreasing -stride 2 -index 1 $means] {
    if {$mean - $centre <= $goal} {
      break
    }
    set gate [dict get $gates $driver]
    set cell [get_cells $driver]
    set pins [dict get $drivers $driver]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {$gate eq "" || ![string match *clkbuf_slew* $driver] ||
        ![string match sg13g2_buf_* [get_property $cell ref_name]] ||
        [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] != [llength $pins]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $pins]}]
    set centre_y [expr {$sum_y / [llength $pins]}]
    set best ""
    set best_distance [expr {$link * $dbu}]
    dict for {other other_mean} $means {
      if {$other eq $driver || [dict exists $gone $other] || [dict get $gates $other] ne $gate ||
          $other_mean > $mean - 0.05} {
        continue
      }
      set other_output [get_pins -of_objects [get_cells $other] -filter "direction == output"]
      set loads [llength [get_pins -of_objects [get_nets -of_objects $other_output] -filter "direction == input"]]
      if {$loads + [llength $pins] > $max_fanout} {
        continue
      }
      lassign [[sta::sta_to_db_pin $other_output] getAvgXY] found x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance <= $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    set target [[sta::sta_to_db_pin [get_pins -of_objects [get_cells $best] -filter "direction == output"]] getNet]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $target
    }
    incr moved [llength $pins]
    incr merged
    dict set gone $driver 1
    puts [format "clock merge: %d clock pins of %s (%.3f ns at %s) moved to %s (%.3f ns), %.0f um away" \
      [llength $pins] $driver $mean $corner $best [dict get $means $best] [expr {$best_distance / double($dbu)}]]
    # The driver and the chain cells ahead of it that drive nothing else go.
    set inst [sta::sta_to_db_inst $cell]
    while {$inst ne "NULL"} {
      set input [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }] 0]
      set upstream [$input getNet]
      set output_net [[lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
      }] 0] getNet]
      set ::clock_removed([$inst getName]) 1
      odb::dbInst_destroy $inst
      if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
      }
      incr removed
      set inst "NULL"
      if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1} {
        set source [[lindex [$upstream getITerms] 0] getInst]
        if {[string match clkbuf_balance_* [$source getName]]} {
          set inst $source
        }
      }
    }
  }
  puts "clock merge: $merged far-group buffers merged, $moved clock pins moved, $removed cells removed"
  return [list $merged $moved $removed]
}

# LATE CHAINS
# A chain that the global route balance put ahead of a leaf driver whose registers the routed
# extraction reads more than goal ns after the mean makes them later still. Each chain cell
# directly ahead of such a driver is made a cell_name, which takes less of the delay and keeps
# its place; removing the cells instead (trial r34) let the balance plan on a lower target and
# merged the late registers' feed, which routing made slower. Returns the number of cells resized.
proc upsize_late_chains {corner goal cell_name} {
  set drivers [clock_leaf_drivers]
  set means [clock_leaf_means $drivers $corner]
  set centre [clock_register_mean $drivers $corner]
  set resized 0
  dict for {driver mean} $means {
    if {$mean - $centre <= $goal} {
      continue
    }
    set cell [get_cells $driver]
    for {set depth 0} {$depth < 100} {incr depth} {
      set upstream [get_pins -quiet -of_objects [get_nets -quiet -of_objects [clock_leaf_input $cell]] \
        -filter "direction == output"]
      if {[llength $upstream] != 1} {
        break
      }
      set cell [get_cells -of_objects $upstream]
      if {![string match clkbuf_balance_* [get_full_name $cell]]} {
        break
      }
      if {[get_property $cell ref_name] ne $cell_name} {
        replace_cell $cell $cell_name
        incr resized
      }
    }
  }
  puts [format "clock balance: %d chain cells ahead of leaves over %.2f ns after the mean at %s made %s" \
    $resized $goal $corner $cell_name]
  return $resized
}

# Chains of up to max_buffers cells of buffer_cell, each taken to add step ns at the corner. The
# target is the lowest that leaves the registers within goal ns of their mean, since every cell
# adds insertion delay, or else the one that leaves the smallest deviation. With max_added given,
# only plans that add at most that many cells are taken: the block's size limit (62,000 standard
# cells) leaves the routed balance about 3,000 (r32 had 61,144 cells with 2,891 from it, and the
# 107 MHz revision added 337). With register_side set, chains may also follow a driver
# (clock_leaf_chains). The stage times the result again once the new cells are placed and their
# nets routed.
proc balance_clock_leaves {corner buffer_cell step max_buffers goal {register_side 0} {max_added ""}} {
  set drivers [clock_leaf_drivers]
  set ancestors [clock_leaf_ancestors $drivers]
  set below [dict map {driver pins} $drivers {list}]
  dict for {driver above} $ancestors {
    foreach upper $above {
      dict lappend below $upper $driver
    }
  }
  set arrivals [dict create]
  dict for {driver pins} $drivers {
    dict set arrivals $driver [clock_pin_arrivals $pins $corner]
  }
  set means [dict create]
  set all {}
  dict for {driver values} $arrivals {
    dict set means $driver [mean $values]
    lappend all {*}$values
  }
  set centre [mean $all]
  set zero [dict map {driver mean} $means {expr 0.0}]
  set deviation_before [clock_leaf_deviation $drivers $arrivals $zero]

  set best_target $centre
  set best_deviation $deviation_before
  set best_counts $zero
  set best_own $zero
  if {$deviation_before <= $goal} {
    puts [format "clock balance: largest deviation from the mean %.3f ns at %s, within %.2f ns, no buffer added" \
      $deviation_before $corner $goal]
    return [list $deviation_before $deviation_before 0]
  }
  for {set target [expr {$centre - 0.4}]} {$target <= $centre + 0.4} {set target [expr {$target + 0.01}]} {
    lassign [clock_leaf_chains $means $ancestors $below $target $step $max_buffers $register_side] \
      counts shifts own
    if {$max_added ne "" &&
        [tcl::mathop::+ {*}[dict values $counts] {*}[dict values $own]] > $max_added} {
      continue
    }
    set deviation [clock_leaf_deviation $drivers $arrivals $shifts]
    if {$deviation < $best_deviation} {
      set best_deviation $deviation
      set best_target $target
      set best_counts $counts
      set best_own $own
      if {$deviation <= $goal} {
        break
      }
    }
  }

  set added 0
  set leaves 0
  dict for {driver count} $best_counts {
    if {$count > 0} {
      incr leaves
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_clock_delay $driver $buffer_cell
      incr added
    }
  }
  set after 0
  dict for {driver count} $best_own {
    if {$count > 0} {
      insert_register_delay $driver [dict get $drivers $driver] $buffer_cell $count
      incr after $count
    }
  }
  incr added $after
  puts [format "clock balance: target %.3f ns at %s, %d of %d leaves delayed by %d %s cells, %d of them after a driver" \
    $best_target $corner $leaves [dict size $drivers] $added $buffer_cell $after]
  puts [format "clock balance: largest deviation from the mean %.3f ns before, %.3f ns planned" \
    $deviation_before $best_deviation]
  return [list $deviation_before $best_deviation $added]
}

# Slew of the rising and falling clock edge at a pin at one corner, the larger of the two, in ns.
proc clock_pin_slew {pin corner} {
  set scene [sta::find_scene $corner]
  set slews {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      lappend slews [$vertex slew_scenes_string $edge [list $scene] max false 6]
    }
  }
  return [tcl::mathfunc::max {*}$slews]
}

# CLOCK PIN GROUPS
# A leaf net's register clock pins, grouped by place: two pins within the link distance (database
# units, Manhattan) of each other share a group. Each group is a list of {pin x y}.
proc clock_pin_groups {pins link} {
  set points {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend points [list $pin $x $y]
  }
  set groups {}
  while {[llength $points]} {
    set group [list [lindex $points 0]]
    set points [lrange $points 1 end]
    for {set member 0} {$member < [llength $group]} {incr member} {
      lassign [lindex $group $member] pin x y
      set rest {}
      foreach point $points {
        if {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) <= $link} {
          lappend group $point
        } else {
          lappend rest $point
        }
      }
      set points $rest
    }
    lappend groups $group
  }
  return $groups
}

# FAR REGISTER GROUPS
# Sign-off holds clock pins to 150 ps at the typical corner. A leaf buffer legalized far from its
# registers (400 um in r06, up to 1 mm in r27) misses it, and such registers are given a driver
# near them. Each leaf net's register clock pins are grouped by place (clock_pin_groups, link um
# apart at most), and a group with a pin more than far um from the net's driver, or over
# slew_limit ns at slew_corner where a corner is given, is far. Where one far group holds all the
# net's registers and the driver is a buffer, the driver itself is moved to them, since a buffer
# of their own would only add a stage; otherwise the group gets a buffer_cell of its own. The
# driver or new buffer stands at the group's register nearest the group's centre, since a centre
# may lie on a macro. Distance counts whatever a later routing does to the slew: in r27 two
# egress FIFO leaf nets 0.9 mm long read 118 ps on the routed extraction and 180 ps once routed
# again, with 30 and 60% more wire capacitance; in r28, with one buffer for all pins over 400 um
# of a net, a register 336 um from its driver read 169 ps on the wire that the net kept towards
# the new buffer, and the new buffer of a net whose far registers lay in two places 1.3 mm apart,
# put between them, drove them at 326 ps. The flow runs this ahead of each leaf balance, so that
# the balance times the new drivers as leaves: in r29 the routed repair split 174 groups after
# its balance, and their registers arrived up to 0.506 ns after the mean at slow. The macro
# branch is dont_touch and is left alone. New and moved cells are legalized by the caller.
# Returns the number of groups given a buffer, of drivers moved and of register clock pins
# concerned.
proc split_far_clock_groups {link far slew_corner slew_limit buffer_cell} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set far_limit [expr {$far * $dbu}]
  set leaf_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[[$db_pin getInst] getMaster] isBlock] || [[$db_pin getNet] isDoNotTouch]} {
      continue
    }
    dict lappend leaf_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set late_groups {}
  set moves {}
  dict for {net pins} $leaf_pins {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    set driver_xy {}
    if {[llength $driver] == 1} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
      set driver_xy [list $driver_x $driver_y]
    }
    set groups [clock_pin_groups $pins [expr {$link * $dbu}]]
    set net_late {}
    foreach group $groups {
      set late 0
      foreach point $group {
        lassign $point pin x y
        if {([llength $driver_xy] && abs($x - $driver_x) + abs($y - $driver_y) > $far_limit) ||
            ($slew_corner ne "" && [clock_pin_slew $pin $slew_corner] > $slew_limit)} {
          set late 1
        }
      }
      if {$late} {
        lappend net_late $group
      }
    }
    set driver_cell [expr {[llength $driver] == 1 ? [get_cells -of_objects $driver] : ""}]
    if {[llength $groups] == 1 && [llength $net_late] == 1 && $driver_cell ne "" &&
        [string match sg13g2_buf_* [get_property $driver_cell ref_name]] &&
        [llength [get_nets -quiet -of_objects $driver]] == 1 &&
        [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] == [llength $pins]} {
      lappend moves [list $driver_cell [lindex $net_late 0]]
    } else {
      foreach group $net_late {
        lappend late_groups [list $net $group]
      }
    }
  }
  set pins_concerned 0
  foreach item [concat $late_groups $moves] {
    lassign $item owner group
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set count [llength $group]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set place [lindex [lsort -integer -index 0 [lmap point $group {
      list [expr {abs([lindex $point 1] - $centre_x) + abs([lindex $point 2] - $centre_y)}] {*}[lrange $point 1 2]
    }]] 0]
    incr pins_concerned $count
    if {[lsearch -exact $moves $item] >= 0} {
      set inst [sta::sta_to_db_inst $owner]
      $inst setLocation [lindex $place 1] [lindex $place 2]
      $inst setPlacementStatus PLACED
      puts "clock split: leaf driver [get_full_name $owner] moved to its $count clock pins"
    } else {
      insert_buffer -buffer_cell $buffer_cell -load_pins [lmap point $group {lindex $point 0}] \
        -buffer_name clkbuf_slew -net_name clknet_slew \
        -location [list [expr {[lindex $place 1] / double($dbu)}] [expr {[lindex $place 2] / double($dbu)}]]
      puts "clock split: $count clock pins on $owner get a buffer of their own"
    }
  }
  return [list [llength $late_groups] [llength $moves] $pins_concerned]
}
