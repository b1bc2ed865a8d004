# ==============================================================================
# sram_clock.tcl
# SRAM clock pins behind tap buffers, ahead of their registers
# ==============================================================================

# The clock tree stage sources this with the tree built, propagated clocks and
# the SRAM clock pins in $sram_pins. Each SRAM gets a tap buffer of its own
# that drives both of its clock pins. The tap's input goes on the tree branch
# that brings the pins closest to the lead, and the tap stands beside the
# branch's nearest sink, so that the branch carries only one more short load.

set block       [ord::get_db_block]
set tap_masters [lmap cell $sram_tap_cells {[ord::get_db] findMaster $cell}]
set tap_master  [lindex $tap_masters 0]

# ------------------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------------------

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "sram_clock: no clock arrival on [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# Clock pins of the registers that drive the macro's inputs or capture its
# outputs
proc macro_registers {name} {
  set cell    [get_cells $name]
  set inputs  [get_pins -of_objects $cell -filter "direction == input && !is_clock"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set cells   [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                      [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "is_clock"] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Long clock wires come out far slower in the placement estimate than once
# routed (1.41 against 1.16 ns at the registers), so each trial is judged on
# a global route, which came within 45 ps of the extracted arrivals.
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc routed_estimate {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

proc clock_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# ------------------------------------------------------------------------------
# One tap buffer a macro
# ------------------------------------------------------------------------------

# Each tap stays below the ungated root that its pins hang from now, so that
# no macro is clocked through a functional clock gate.
set macro_pins [dict create]
set macro_roots [dict create]
foreach iterm $sram_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
  dict set macro_roots [[$iterm getInst] getName] [[clock_root [$iterm getNet]] getName]
}

set taps [dict create]
dict for {name pins} $macro_pins {
  set base [string map {. _} $name]
  set tap  [odb::dbInst_create $block $tap_master ${base}_clock_tap]
  set net  [odb::dbNet_create $block ${base}_clock]
  $net setSigType CLOCK
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  [$tap findITerm X] connect $net
  lassign [[lindex $pins 0] getAvgXY] found x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  dict set taps $name $tap
}

# ------------------------------------------------------------------------------
# Branch choice, by trial
# ------------------------------------------------------------------------------

# Branches are the tree's nets, with the arrival at their driver and the
# places of their sinks. The clock port's own net counts too, from the port.
routed_estimate
set branches {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {$driver ne "NULL"} {
    if {[string match *_clock_tap [[$driver getInst] getName]]} {
      continue
    }
    set start [clock_arrival $driver]
  } elseif {[llength [$net getBTerms]] == 1} {
    set start [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] arrival_max_rise]
  } else {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points $x $y
    }
  }
  lappend branches [list $net $start $points [[clock_root $net] getName]]
}

# The tap's own delay is first taken as a guess, then as measured.
set tap_delay $sram_tap_delay
dict for {name tap} $taps {
  set registers [macro_registers $name]
  set target    [expr {[mean_arrival $registers] - $sram_clock_lead}]
  set pin       [lindex [dict get $macro_pins $name] 0]
  lassign [$pin getAvgXY] found pin_x pin_y

  set ranked {}
  foreach branch $branches {
    lassign $branch net arrival points root
    if {$root ne [dict get $macro_roots $name]} {
      continue
    }
    lappend ranked [list [expr {abs($arrival + $tap_delay - $target)}] {*}[lrange $branch 0 2]]
  }
  if {$ranked eq ""} {
    error "sram_clock: no branch below [dict get $macro_roots $name] for $name"
  }
  set ranked [lsort -real -index 0 $ranked]

  set trials {}
  foreach candidate [lrange $ranked 0 [expr {$sram_tap_trials - 1}]] {
    foreach master $tap_masters {
      lappend trials [list $master {*}[lrange $candidate 1 end]]
    }
  }

  set best {}
  foreach trial $trials {
    lassign $trial master net arrival points
    set nearest {}
    set distance 1e30
    foreach {x y} $points {
      set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$length < $distance} {
        set distance $length
        set nearest [list $x $y]
      }
    }
    $tap swapMaster $master
    $tap setLocation {*}$nearest
    $tap setPlacementStatus PLACED
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    routed_estimate

    set reached [clock_arrival $pin]
    set miss [expr {$reached - $target}]
    puts [format "sram_clock: %s trial on %s with %s, %.3f ns against %.3f ns" \
      $name [$net getName] [$master getName] $reached $target]
    if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
      set best [list $net $miss $reached $nearest $master]
    }
    if {abs($miss) <= $sram_clock_window / 2} {
      break
    }
  }

  lassign $best net miss reached nearest master
  $tap swapMaster $master
  $tap setLocation {*}$nearest
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $net
  routed_estimate
  set tap_delay [expr {[clock_arrival $pin] - [lindex [lsearch -exact -index 0 -inline $branches $net] 1]}]

  puts [format "sram_clock: %s tap %s on %s, pins at %.3f ns, %d registers at %.3f ns, lead %.3f ns" \
    $name [$master getName] [$net getName] [clock_arrival $pin] [llength $registers] [mean_arrival $registers] \
    [expr {[mean_arrival $registers] - [clock_arrival $pin]}]]
}
