# ==============================================================================
# mbist.tcl
# Memory BIST simulation of fbc_top under traffic
# ==============================================================================

source [file join [file dirname [info script]] .. sim_run.tcl]

set usage "usage: tclsh checks/mbist/mbist.tcl \[-out DIR\] \[-seed N\]\
\[-swap_model KIT_FILE PATH\] \[SOURCE...\]"

set out_dir build/checks/mbist/rtl
set seed    1
set swaps   {}
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -glob -- $word {
    -out        { set out_dir [lindex $argv [incr i]] }
    -seed       { set seed    [lindex $argv [incr i]] }
    -swap_model { lappend swaps [lindex $argv [incr i]] [lindex $argv [incr i]] }
    -*          { puts $usage; exit 2 }
    default     { lappend sources $word }
  }
}

# Without sources the RTL of the top runs. A netlist list names both levels.
if {[llength $sources] == 0} {
  set sources [design_files fbc_top]
}

set status [catch {
  # A kit model may be replaced by a copy, for the check's own bad-input test.
  set models [kit_models]
  foreach {name path} $swaps {
    set index [lsearch -glob $models */$name]
    if {$index < 0} { error "no kit model $name to replace" }
    lset models $index $path
    puts "mbist: kit model $name replaced by $path"
  }

  file mkdir $out_dir
  set here [file dirname [info script]]
  set file_list $out_dir/files.f
  write_file_list $file_list [concat $models $sources \
    [list $here/fbc_mbist_pkg.sv $here/fbc_mbist_monitor.sv $here/fbc_mbist_tb.sv]]
  set command [concat [command_from SIM_CHECK [list TOP fbc_mbist_tb FILES $file_list]] \
    +seed=$seed]
  run_judged $command $out_dir/sim.log MBIST
} passed]

if {$status} {
  puts "MBIST FAIL: $passed"
  exit 1
}
exit [expr {$passed ? 0 : 1}]
