# ==============================================================================
# eco3_slack.tcl
# Slack at the pins of the fix, one corner
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl

# One corner a session, as sign-off times it
set corner $::env(SLACK_CORNER)
set ::env(SIGNOFF_MODE) func
read_corners $corner
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

set out [open $::env(SLACK_OUT) w]
puts $out "pin\tsetup_ns\thold_ns"
foreach name [split [string trim [read [open $::env(SLACK_PINS)]]] "\n"] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $out "$name\t-\t-"
    continue
  }
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  puts $out [format "%s\t%.3f\t%.3f" $name $setup $hold]
}
close $out
puts "eco3 slack: $corner, [llength [split [string trim [read [open $::env(SLACK_PINS)]]] "\n"]] pins"
