# ==============================================================================
# port_buffers.tcl
# Buffers back on ports that timing repair stripped
# ==============================================================================

# Timing repair removes the buffers of inputs whose paths have room, such as
# the asynchronous inputs into the synchronizers. Every switching port must
# meet a buffer, so such a port gets a new one beside it. The clock tree stage
# sources this after its repairs, and legal placement follows.

proc is_buffer {iterm} {
  string match $::port_buffer_pattern [[[$iterm getInst] getMaster] getName]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $port_buffer_skip} {
    continue
  }
  set cells [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    set ok [expr {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]}]
  } else {
    set driver [$net getFirstOutput]
    set ok [expr {$driver eq "NULL" || [is_buffer $driver]}]
  }
  if {$ok || [llength $cells] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location $location \
    -buffer_name port_buffer -net_name port_buffer
  incr port_buffers
  puts "cts: buffer put back on port [$bterm getName]"
}
puts "cts: $port_buffers port buffers put back"
