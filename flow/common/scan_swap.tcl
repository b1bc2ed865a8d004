# ==============================================================================
# scan_swap.tcl
# Functional flops replaced by their scan twins
# ==============================================================================

# The cell is replaced by a new instance of the same name, because swapMaster
# wants equal pin lists and the twin has SCD and SCE besides.

set db    [ord::get_db]
set block [ord::get_db_block]
array set twin $scan_twins

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_skip {
    if {[string match $pattern [string map {\\ {}} $name]]} { set skip 1 }
  }
  if {$skip} {
    lappend kept $name
    continue
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced, [llength $kept] kept plain"
foreach name $kept {
  puts "  kept $name"
}
if {$swapped == 0} {
  error "scan swap: no flop of [array names twin] found"
}
