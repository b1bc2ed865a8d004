# ==============================================================================
# test_clock.tcl
# Test clock assertions in both simulators
# ==============================================================================

source [file join [file dirname [info script]] .. sim_run.tcl]

set usage "usage: tclsh checks/test_clock/test_clock.tcl \[-out DIR\] \[-seed N\] \[-source FILE\]"
set out_dir build/checks/test_clock
set seed    1
set source  rtl/fbc_test_clock.sv
for {set i 0} {$i < [llength $argv]} {incr i} {
  switch -- [lindex $argv $i] {
    -out    { set out_dir [lindex $argv [incr i]] }
    -seed   { set seed    [lindex $argv [incr i]] }
    -source { set source  [lindex $argv [incr i]] }
    default { puts $usage; exit 2 }
  }
}

set verilator verilator
if {[info exists ::env(VERILATOR)]} { set verilator $::env(VERILATOR) }

set status [catch {
  file mkdir $out_dir
  set testbench [file join [file dirname [info script]] fbc_test_clock_tb.sv]
  set file_list $out_dir/files.f
  write_file_list $file_list [concat [lrange [kit_models] 0 1] \
    [list rtl/fbc_clock_gate.sv $source $testbench]]

  # Four-state simulator
  set command [concat [command_from SIM_CHECK [list TOP fbc_test_clock_tb FILES $file_list]] \
    +seed=$seed]
  set passed [run_judged $command $out_dir/sim.log "TEST CLOCK"]

  # Verilator, as sign-off builds the testbench
  set build_dir $out_dir/verilator
  file delete -force $build_dir
  set build [list $verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module fbc_test_clock_tb -Mdir $build_dir -f $file_list]
  if {[catch {exec {*}$build > $out_dir/verilator_build.log 2>@1}]} {
    puts "TEST CLOCK FAIL: Verilator build ($out_dir/verilator_build.log)"
    set passed 0
  } else {
    set run [list $build_dir/Vfbc_test_clock_tb +seed=$seed]
    set passed [expr {[run_judged $run $out_dir/verilator.log "TEST CLOCK"] && $passed}]
  }
  set passed
} passed]

if {$status} {
  puts "TEST CLOCK FAIL: $passed"
  exit 1
}
exit [expr {$passed ? 0 : 1}]
