# ==============================================================================
# clock_fixups.tcl
# Repeaters to the SRAM clock, delay on early port registers
# ==============================================================================

# The SRAM's clock pins hang below the top group's gate at the die centre,
# about a millimetre away, so a chain of repeaters along the spine holds their
# slew. The chain is built from the pins back towards the branch's driver.
foreach inst [lsort -unique [lmap iterm $sram_pins {$iterm getInst}]] {
  set loads {}
  foreach iterm $sram_pins {
    if {[$iterm getInst] eq $inst} {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set pin [$inst findITerm [lindex $sram_clock_pins 0]]
  set driver [[$pin getNet] getFirstOutput]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
  set count [expr {max(1, int(ceil($distance / $sram_repeater_spacing)))}]
  for {set k 0} {$k < $count} {incr k} {
    set x [ord::dbu_to_microns [expr {$pin_x + ($driver_x - $pin_x) * $k / $count}]]
    set y [ord::dbu_to_microns [expr {$pin_y + ($driver_y - $pin_y) * $k / $count}]]
    set buffer [insert_buffer -buffer_cell $sram_repeater_cell -load_pins [get_pins $loads] \
                  -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
    set loads [list "[$buffer getName]/A"]
  }
  puts [format "cts: %s clock over %d repeaters, %.0f um" [$inst getName] $count $distance]
}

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
