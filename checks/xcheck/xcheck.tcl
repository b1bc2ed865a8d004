# ==============================================================================
# xcheck.tcl
# Four-state reset check of fbc_top's control outputs
# ==============================================================================

source [file join [file dirname [info script]] .. sim_run.tcl]

set usage "usage: tclsh checks/xcheck/xcheck.tcl \[-out DIR\] \[-revision N\] \[SOURCE...\]"
set out_dir build/checks/xcheck/rtl
set revision 0
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -glob -- $word {
    -out      { set out_dir [lindex $argv [incr i]] }
    -revision { set revision [lindex $argv [incr i]] }
    -*      { puts $usage; exit 2 }
    default { lappend sources $word }
  }
}

# Without sources the RTL of the top runs. A netlist list names both levels.
if {[llength $sources] == 0} {
  set sources [design_files fbc_top]
}

set status [catch {
  file mkdir $out_dir
  set testbench [file join [file dirname [info script]] fbc_xcheck_tb.sv]
  set file_list $out_dir/files.f
  write_file_list $file_list [concat [kit_models] $sources [list $testbench]]
  set command "[command_from SIM_CHECK [list TOP fbc_xcheck_tb FILES $file_list]] +revision=$revision"
  run_judged $command $out_dir/sim.log XCHECK
} passed]

if {$status} {
  puts "XCHECK FAIL: $passed"
  exit 1
}
exit [expr {$passed ? 0 : 1}]
