# ==============================================================================
# sim_run.tcl
# Simulator runs shared by the project's own checks
# ==============================================================================

package require json

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

proc kit_models {} {
  if {![info exists ::env(PDK_ROOT)]} {
    error "PDK_ROOT is not set"
  }
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set models [list \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
  foreach macro {RM_IHPSG13_1P_core_behavioral_bm_bist
                 RM_IHPSG13_1P_512x32_c2_bm_bist
                 RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend models $kit/sg13g2_sram/verilog/$macro.v
  }
  return $models
}

proc design_files {level} {
  set channel [open designs/$level.json]
  set design [json::json2dict [read $channel]]
  close $channel
  return [dict get $design files]
}

proc write_file_list {path files} {
  set channel [open $path w]
  foreach file $files {
    if {![file exists $file]} {
      close $channel
      error "missing source $file"
    }
    puts $channel [file normalize $file]
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Command templates
# ------------------------------------------------------------------------------

# The simulator's command lines come from the environment, with %NAME% fields.
proc command_from {variable fields} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    error "$variable is not set; the make include of the tools gives it"
  }
  set map {}
  foreach {name value} $fields {
    lappend map %$name% $value
  }
  set command [string map $map $::env($variable)]
  if {[regexp {%[A-Z]+%} $command field]} {
    error "$variable leaves $field unfilled"
  }
  return $command
}

# ------------------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------------------

# Runs one command into a log and judges it by its exit status and by the
# testbench's verdict line. Returns 1 for a pass.
proc run_judged {command log key} {
  set status 0
  if {[catch {exec {*}$command > $log 2>@1} message options]} {
    set code [lindex [dict get $options -errorcode] 0]
    if {$code eq "CHILDSTATUS"} {
      set status [lindex [dict get $options -errorcode] 2]
    } else {
      set status -1
      set channel [open $log a]
      puts $channel $message
      close $channel
    }
  }

  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel

  set passed [expr {[lsearch -exact $lines "$key PASS"] >= 0}]
  set failed [expr {[lsearch -exact $lines "$key FAIL"] >= 0}]
  set prefix [string tolower $key]:
  foreach line $lines {
    if {[string match "$prefix *" $line]} { puts $line }
  }

  if {$status == 0 && $passed && !$failed} {
    puts "$key PASS ($log)"
    return 1
  }
  foreach line [lrange [lsearch -all -inline -regexp $lines {ERROR|Error|error}] 0 9] {
    puts $line
  }
  if {!$passed && !$failed} {
    puts "$key FAIL: no verdict, exit status $status ($log)"
  } else {
    puts "$key FAIL: exit status $status ($log)"
  }
  return 0
}
