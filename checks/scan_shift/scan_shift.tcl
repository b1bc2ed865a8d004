# ==============================================================================
# scan_shift.tcl
# Scan shift simulation of a stitched netlist
# ==============================================================================

source [file join [file dirname [info script]] .. sim_run.tcl]

set usage "usage: tclsh checks/scan_shift/scan_shift.tcl \[-out DIR\] \[-seed N\]\
\[-part_chains FILE\] \[-top_chains FILE\] fbc_part|fbc_top NETLIST..."

set out_dir     ""
set seed        1
set part_chains build/fbc_part/scan_chains.txt
set top_chains  build/fbc_top/scan_chains.txt
set words       {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -glob -- $word {
    -out         { set out_dir     [lindex $argv [incr i]] }
    -seed        { set seed        [lindex $argv [incr i]] }
    -part_chains { set part_chains [lindex $argv [incr i]] }
    -top_chains  { set top_chains  [lindex $argv [incr i]] }
    -*           { puts $usage; exit 2 }
    default      { lappend words $word }
  }
}
set netlists [lassign $words level]
if {$level ni {fbc_part fbc_top} || [llength $netlists] == 0} {
  puts $usage
  exit 2
}
if {$out_dir eq ""} { set out_dir build/checks/scan_shift/$level }

# ------------------------------------------------------------------------------
# Chain lists of the stitch step
# ------------------------------------------------------------------------------

# Returns the flop count of each chain in order, after checking that every
# header's count matches the names listed under it.
proc chain_lengths {path} {
  if {![file exists $path]} { error "missing chain list $path" }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set lengths {}
  set names   {}
  foreach line $lines {
    if {[regexp {^chain\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> scan_in scan_out count]} {
      set c [llength $lengths]
      if {$scan_in ne "scan_in\[$c\]" || $scan_out ne "scan_out\[$c\]"} {
        error "$path: chain $c runs from $scan_in to $scan_out"
      }
      lappend lengths $count
      lappend names 0
    } elseif {[regexp {^\s+\S} $line] && [llength $names] > 0} {
      lset names end [expr {[lindex $names end] + 1}]
    }
  }
  for {set c 0} {$c < [llength $lengths]} {incr c} {
    if {[lindex $lengths $c] != [lindex $names $c]} {
      error "$path: chain $c counts [lindex $lengths $c] flops and lists [lindex $names $c]"
    }
  }
  if {[llength $lengths] != 2} {
    error "$path: [llength $lengths] chains, the level has two"
  }
  return $lengths
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

set status [catch {
  set lengths [chain_lengths $part_chains]
  set module  fbc_part
  if {$level eq "fbc_top"} {
    set module  fbc_top
    set lengths [concat [chain_lengths $top_chains] [lrepeat 4 {*}$lengths]]
  }
  set plusargs [list +seed=$seed]
  for {set c 0} {$c < [llength $lengths]} {incr c} {
    lappend plusargs +length$c=[lindex $lengths $c]
  }

  file mkdir $out_dir
  set here [file dirname [info script]]
  set testbench fbc_scan_[string range $level 4 end]_tb
  set file_list $out_dir/files.f
  write_file_list $file_list [concat [kit_models] $netlists \
    [list $here/fbc_scan_pkg.sv $here/$testbench.sv]]

  set command [concat \
    [command_from SIM_CHECK [list TOP $testbench FILES $file_list]] \
    [command_from SIM_RANDOM_START [list SEED $seed MODULE $module]] \
    $plusargs]
  run_judged $command $out_dir/sim.log "SCAN SHIFT"
} passed]

if {$status} {
  puts "SCAN SHIFT FAIL: $passed"
  exit 1
}
exit [expr {$passed ? 0 : 1}]
