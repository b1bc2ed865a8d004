# ==============================================================================
# clock_fixups.tcl
# SRAM clock repeaters and port register delays
# ==============================================================================

# The SRAM's clock pins hang below the top group's gate at the die centre,
# about a millimetre away, so a chain of repeaters along the spine holds their
# slew. Its first repeater, a small one, stands at the branch's driver, so
# that the branch and every register below it see one input pin and not the
# chain's first wire. The chain adds its own delay to the SRAM's arrival, so
# its input is hung on the branch that meets the lead with that delay.
proc place_chain {chain from_x from_y to_x to_y} {
  set count [llength $chain]
  set k 0
  foreach buffer $chain {
    set x [expr {round($to_x + ($from_x - $to_x) * $k / ($count - 1.0))}]
    set y [expr {round($to_y + ($from_y - $to_y) * $k / ($count - 1.0))}]
    $buffer setLocation $x $y
    incr k
  }
}

set saved_roots $sram_roots
foreach inst [lsort -unique [lmap iterm $sram_pins {$iterm getInst}]] {
  set loads {}
  set root ""
  foreach iterm $sram_pins sram_root $saved_roots {
    if {[$iterm getInst] eq $inst} {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      set root $sram_root
    }
  }
  set pin [$inst findITerm [lindex $sram_clock_pins 0]]
  set driver [[$pin getNet] getFirstOutput]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
  set count [expr {max(2, int(ceil($distance / $sram_repeater_spacing)) + 1)}]
  set chain {}
  for {set k 0} {$k < $count} {incr k} {
    set cell [expr {$k == $count - 1 ? $sram_repeater_head_cell : $sram_repeater_cell}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
                  -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
                  -buffer_name sram_clock -net_name sram_clock]
    lappend chain $buffer
    set loads [list "[$buffer getName]/A"]
  }
  set input [[lindex $chain end] findITerm A]

  # Chain delay with the chain laid out from the branch's driver, then the
  # branch that meets the target with it
  place_chain $chain $driver_x $driver_y $pin_x $pin_y
  estimate_parasitics -placement
  set input_pin [get_pins "[[lindex $chain end] getName]/A"]
  set chain_delay [expr {[lindex [sram_pin_arrivals [list $pin]] 0] - [get_property $input_pin arrival_max_rise]}]
  set ::sram_roots [list $root]
  hang_sram_pins [list $input] $branches [expr {$target - $chain_delay}] $wire_delay
  set driver [[$input getNet] getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  place_chain $chain $driver_x $driver_y $pin_x $pin_y
  estimate_parasitics -placement
  puts [format "cts: %s clock over %d repeaters from %s, %.0f um, %.3f ns in the chain" [$inst getName] \
    $count [[$input getNet] getName] $distance $chain_delay]
}
set sram_roots $saved_roots

# Registers of the test clock controller sit on the ungated clock at the die
# centre, ahead of the other port registers. Those that drive a port get
# buffers on their clock pin, so that they stay within the port skew bound.
foreach {pattern count} $port_register_delays {
  foreach cell [get_cells -filter "is_sequential" $pattern] {
    set loads [list "[get_full_name $cell]/CLK"]
    for {set k 0} {$k < $count} {incr k} {
      set buffer [insert_buffer -buffer_cell $port_delay_cell -load_pins [get_pins $loads] \
                    -buffer_name port_clock_delay -net_name port_clock_delay]
      set loads [list "[$buffer getName]/A"]
    }
    puts [format "cts: %s clock behind %d buffers" [get_full_name $cell] $count]
  }
}
