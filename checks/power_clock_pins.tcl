# ==============================================================================
# power_clock_pins.tcl
# Clock pin share of every register's internal power
# ==============================================================================

set level    $::env(POWER_LEVEL)
set out      $::env(POWER_OUT)
set lefs     $::env(POWER_LEFS)
set libs     $::env(POWER_LIBS)
set def      $::env(POWER_DEF)
set spef     $::env(POWER_SPEF)
set ports    $::env(POWER_PORTS)
set activity $::env(POWER_ACTIVITY)
set started  [clock milliseconds]
file mkdir $out

set inputs [concat $lefs $libs [list $def $spef $ports $activity]]
foreach file $inputs {
  if {![file isfile $file]} {
    puts "power clock pins: $file is missing"
    exit 1
  }
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# ------------------------------------------------------------------------------
# Design as the sign-off power run loads it
# ------------------------------------------------------------------------------

# The sign-off run reads its database, which this tool cannot open. The DEF
# beside it was written from that database and holds the same instances,
# nets and placement.
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def

set handle [open $spef]
while {[gets $handle line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $handle
if {![info exists divider] || $divider ne "/"} {
  puts "power clock pins: $spef does not divide its names with /"
  exit 1
}
read_spef $spef

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports

# The activity file fills an array in the namespace so and sets every pin
# through two setters of the sign-off timer, in transitions a second. This
# tool lacks them, so they are defined here on set_power_activity, which
# takes transitions a time unit.
set per_time_unit [sta::time_ui_sta 1.0]
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * $::per_time_unit}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * $::per_time_unit}] -duty $duty
}
namespace eval ::so {}
source $activity

set scene [sta::cmd_scene]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Every instance and every driven net as loaded
# ------------------------------------------------------------------------------

array set loaded {}
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set loaded($inst) [sta::instance_power $inst $scene]
  puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}$loaded($inst)] \t]
}
close $table

set table [open $out/nets.tsv w]
puts $table "instance\tpin\tnet\tpin_cap_f\twire_cap_f\tdensity_per_s"
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    puts $table [join [list [plain $inst] [get_property $pin lib_pin_name] [plain $net] \
      [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}] \
      [lindex [get_property $pin activity] 0]] \t]
  }
}
close $table

# ------------------------------------------------------------------------------
# Registers with their data pins stopped
# ------------------------------------------------------------------------------

set registers {}
foreach inst [all_registers -cells] {
  set db_inst [$block findInst [plain $inst]]
  if {$db_inst eq "NULL"} {
    set db_inst [$block findInst [get_full_name $inst]]
  }
  if {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]} continue
  lappend registers $inst
}
if {![llength $registers]} {
  puts "power clock pins: $level has no registers"
  exit 1
}

# Every pin but the clock keeps its duty and loses its transitions, so the
# state conditions of the clock pin's tables weigh as in the full run. The
# duties are all read before the first pin is set, because each setting has
# the next read propagate the design's activity anew.
set data_pins {}
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_register_clock] || [$pin net] eq "NULL"} continue
    lappend data_pins $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $data_pins {
  set_power_activity -pins $pin -density 0 -duty $duty
}

set table [open $out/registers.tsv w]
puts $table "# level $level"
foreach file $inputs {
  puts $table "# input $file [file size $file]"
}
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
set internal_total 0.0
set clock_total 0.0
foreach inst $registers {
  lassign $loaded($inst) internal switching leakage
  set clock_pin [lindex [sta::instance_power $inst $scene] 0]
  set internal_total [expr {$internal_total + $internal}]
  set clock_total [expr {$clock_total + $clock_pin}]
  puts $table [join [list [plain $inst] [get_property $inst ref_name] $internal $switching $leakage $clock_pin] \t]
}

# ------------------------------------------------------------------------------
# Run figures
# ------------------------------------------------------------------------------

set peak_kb 0
set handle [open /proc/[pid]/status]
foreach line [split [read $handle] \n] {
  regexp {^VmHWM:\s+(\d+)} $line -> peak_kb
}
close $handle
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts $table [format "# run %.1f s, peak %.0f MB" $seconds [expr {$peak_kb / 1024.0}]]
close $table

puts [format "power clock pins: %s, %d registers, %d data pins stopped, internal %.3f mW, clock pins %.3f mW" \
  $level [llength $registers] [expr {[llength $data_pins] / 2}] [expr {$internal_total * 1e3}] \
  [expr {$clock_total * 1e3}]]
puts [format "power clock pins: %s, %.1f s, peak %.0f MB" $level $seconds [expr {$peak_kb / 1024.0}]]
