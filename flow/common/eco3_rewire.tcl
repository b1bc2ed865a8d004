# ==============================================================================
# eco3_rewire.tcl
# Spare cells rewired by the fix plan
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl

read_db $::env(ECO3_START)

set block [ord::get_db_block]
set report [open $build_dir/reports/eco3_rewire.rpt w]

proc fail {message} {
  puts "eco3: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

set file [open $::env(ECO3_PLAN)]
set rows {}
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "instance\t*" $line]} { continue }
  set fields [split $line "\t"]
  if {[llength $fields] != 3} { fail "plan line not read: $line" }
  lappend rows $fields
}
close $file

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Old and new nets of every changed pin are kept for the router.
set touched {}
set created 0
set released 0
foreach row $rows {
  lassign $row inst_name pin_name net_name

  # A neighbour released to the router keeps its pins.
  if {$inst_name eq "-"} {
    if {[$block findNet $net_name] eq "NULL"} { fail "no net $net_name to reroute" }
    lappend touched $net_name
    incr released
    puts $report "reroute\t$net_name"
    continue
  }

  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { fail "no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { fail "no pin $pin_name on $inst_name" }

  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  if {$net_name eq "-"} {
    puts $report "open\t$inst_name/$pin_name\t[expr {$old eq "NULL" ? "-" : [$old getName]}]"
    continue
  }

  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match "eco3_*" $net_name]} { fail "no net $net_name" }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  $iterm connect $net
  lappend touched $net_name
  puts $report "connect\t$inst_name/$pin_name\t[expr {$old eq "NULL" ? "-" : [$old getName]}]\t$net_name"
}

# Nets left without a pin are removed with their wires.
set removed 0
set changed {}
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed
    puts $report "removed\t$net_name"
    continue
  }
  lappend changed $net_name
}

set file [open $build_dir/eco3_nets.txt w]
puts $file [join $changed "\n"]
close $file
close $report

puts "eco3: [expr {[llength $rows] - $released}] connections, $created nets created, $removed removed, $released neighbours released, [llength $changed] nets to route"
write_db      $build_dir/6_rewire.odb
write_def     $build_dir/6_rewire.def
write_verilog $build_dir/6_rewire.v
