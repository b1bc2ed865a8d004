# ==============================================================================
# eco_patch.tcl
# Functional patch on the routed released top
# ==============================================================================

source flow/common/kit.tcl
source flow/fbc_top.cfg.tcl
source flow/common/corner_rc.tcl

# The released top's final database is the start. Everything this stage
# writes goes to the ECO's own folder.
set eco_name   $::env(ECO_NAME)
set eco_dir    $::env(ECO_DIR)
set patch_file $::env(ECO_PATCH)
set ::env(SIGNOFF_MODE) func
open_stage 7_final {slow fast} 1
set release_dir $build_dir
set build_dir   $eco_dir
file mkdir $build_dir/reports
set report $build_dir/reports/eco_patch

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Sinks a net may drive, from the cells' fanout limit
set fanout_limit 8

proc fail {message} {
  puts "eco: $message"
  exit 1
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Antenna diodes do not count against the fanout limit.
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr count }
  }
  expr {$count + [llength [$net getBTerms]]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Released state
# ------------------------------------------------------------------------------

# Places, cells and wires of the release, for the record at the end
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before [llength [$block getNets]]

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Patch file
# ------------------------------------------------------------------------------

set new_registers {}
set changed_registers {}
set new_cells {}
set swept_expected {}
set connections {}
set file [open $patch_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
  set words [split [regsub -all {\s+} [string trim $line] " "] " "]
  switch [lindex $words 0] {
    register {
      lassign $words - kind name master
      if {$kind eq "new"} { lappend new_registers $name $master } else { lappend changed_registers $name }
    }
    cell    { lappend new_cells [lindex $words 1] [lindex $words 2] }
    sweep   { lappend swept_expected [lindex $words 1] }
    pin     { lappend connections [lrange $words 1 end] }
    default { fail "unread patch line: $line" }
  }
}
close $file

# Bus brackets in a flat name are escaped, as in the released database.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Gate and net names of the new netlist clash with released ones, so the
# copies take the ECO's name; registers keep theirs.
proc copy_name {name} {
  set parts [split $name .]
  set last [lindex $parts end]
  set last "${::eco_name}[string trimleft $last _]"
  db_name [join [lreplace $parts end end $last] .]
}

# ------------------------------------------------------------------------------
# Changed registers lose their released inputs; the dead gates are swept
# ------------------------------------------------------------------------------

set sweep_roots {}
foreach name $changed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "changed register $name is not in the database" }
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  $iterm disconnect
  if {$net ne "NULL"} { lappend sweep_roots $net }
}

# A gate is swept when nothing reads its outputs any more. The walk goes
# back through the inputs of each swept gate.
set swept {}
while {[llength $sweep_roots] > 0} {
  set net [lindex $sweep_roots 0]
  set sweep_roots [lrange $sweep_roots 1 end]
  if {[$net isSpecial] || [sinks $net] > 0} { continue }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} { continue }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks [$iterm getNet]] > 0} { set used 1 }
  }
  if {$used} { continue }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend swept [list [$inst getName] [$master getName]]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {![$output isSpecial] && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lappend sweep_roots {*}$inputs
}
set swept_names [lmap item $swept { lindex $item 0 }]
foreach name $swept_expected {
  if {$name ni $swept_names} {
    puts "eco: $name, swept in the netlist, still drives other logic in the database"
  }
}

# ------------------------------------------------------------------------------
# New cells and their nets
# ------------------------------------------------------------------------------

array set scan_twin $scan_twins
array set created {}
foreach {name master_name} [concat $new_cells $new_registers] {
  if {[info exists scan_twin($master_name)] && $name in [dict keys $new_registers]} {
    set master_name $scan_twin($master_name)
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { fail "no cell $master_name" }
  set inst_name [expr {$name in [dict keys $new_registers] ? [db_name $name] : [copy_name $name]}]
  if {[$block findInst $inst_name] ne "NULL"} { fail "instance $inst_name exists already" }
  set created($name) [odb::dbInst_create $block $master $inst_name]
}

# Internal nets of the patch, and the released nets that it reads
array set new_nets {}
set old_pins {}
foreach connection $connections {
  lassign $connection name pin kind arg1 arg2
  if {[info exists created($name)]} {
    set inst $created($name)
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "register $name is not in the database" }
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "$name has no pin $pin" }
  if {$kind eq "new"} {
    if {![info exists new_nets($arg1)]} {
      set net_name [copy_name $arg1]
      if {[$block findNet $net_name] ne "NULL"} { fail "net $net_name exists already" }
      set new_nets($arg1) [odb::dbNet_create $block $net_name]
    }
    $iterm connect $new_nets($arg1)
  } else {
    if {$arg1 eq "port"} {
      set bterm [$block findBTerm $arg2]
      if {$bterm eq "NULL"} { fail "no port $arg2" }
      set root [$bterm getNet]
    } else {
      set driver [$block findInst $arg1]
      if {$driver eq "NULL"} { fail "released driver $arg1 is not in the database" }
      set root [[$driver findITerm $arg2] getNet]
    }
    if {$root eq "NULL"} { fail "released net of $arg1/$arg2 is not connected" }
    lappend old_pins [list $iterm $root]
  }
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of what it connects to: released drivers,
# changed registers and the other new cells. Clock, reset and scan enable
# reach everywhere and are left out.
array set position {}
array set anchors {}
foreach item $old_pins {
  lassign $item iterm root
  set inst [$iterm getInst]
  set type [$root getSigType]
  if {$type in {CLOCK RESET} || [[$iterm getMTerm] getName] in {CLK RESET_B SCE}} { continue }
  set driver [driver_of $root]
  if {$driver ne "NULL"} {
    lappend anchors([$inst getName]) [center [$driver getInst]]
  }
}
foreach name $changed_registers {
  set inst [$block findInst $name]
  set position($name) [center $inst]
}
set movable {}
foreach name [lsort [array names created]] {
  lappend movable $created($name)
}

# Initial guess from the released anchors alone, then a few rounds that pull
# each new cell to its neighbours on the new nets
foreach inst $movable {
  set name [$inst getName]
  if {[info exists anchors($name)]} {
    set sx 0; set sy 0
    foreach point $anchors($name) { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
    set count [llength $anchors($name)]
    set position($name) [list [expr {$sx / $count}] [expr {$sy / $count}]]
  } else {
    set position($name) {}
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $movable {
    set name [$inst getName]
    set points [expr {[info exists anchors($name)] ? $anchors($name) : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      if {![string match "${eco_name}*" [lindex [split [$net getName] .] end]]} { continue }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} { continue }
        if {[info exists position($other_name)] && $position($other_name) ne {}} {
          lappend points $position($other_name)
        }
      }
    }
    if {[llength $points] == 0} { continue }
    set sx 0; set sy 0
    foreach point $points { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
    set position($name) [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}
foreach inst $movable {
  set name [$inst getName]
  if {$position($name) eq {}} { fail "new cell $name has no neighbour to be placed by" }
  lassign $position($name) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Only the new cells may move: every released cell is locked around the
# legalization and given its status back after it.
array set status {}
foreach inst [$block getInsts] {
  if {$inst in $movable} { continue }
  set status([$inst getName]) [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists status($name)]} { $inst setPlacementStatus $status($name) }
}
check_placement

# ------------------------------------------------------------------------------
# Released nets: the nearest net of each buffer tree
# ------------------------------------------------------------------------------

# A released net reaches the new cell on the net of its buffer tree whose
# driver is nearest and which has a sink to spare. The clock thereby joins
# the nearest leaf of the same branch.
proc tree_nets {root} {
  set nets [list $root]
  set queue [list [list $root 0]]
  set seen [list $root]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set parity $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        set parity [expr {!$inverted}]
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && $next ni $seen} {
          lappend seen $next
          lappend queue [list $next $parity]
          if {!$parity} { lappend nets $next }
        }
      }
    }
  }
  return $nets
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set joined {}
set clock_pins {}
set over_limit {}
foreach item $old_pins {
  lassign $item iterm root
  set here [center [$iterm getInst]]
  set is_clock [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  if {$is_clock} {
    lappend clock_pins $item
    continue
  }
  set best NULL
  set best_distance 0
  foreach net [tree_nets $root] {
    if {[llength [$net getBTerms]] > 0} { continue }
    set spare [expr {[sinks $net] < $::fanout_limit}]
    # A clock leaf drives registers only
    if {$is_clock} {
      set leaf 1
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [[$sink getMTerm] getName] ne "CLK"} { set leaf 0 }
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isSequential]} { set leaf 0 }
      }
      if {!$leaf} { continue }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { continue }
    # A net without a spare sink counts as far away
    set d [distance $here [center [$driver getInst]]]
    if {!$spare} { set d [expr {$d + 1000000000}] }
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} { fail "no net of the tree of [$root getName] can take a sink" }
  if {$best_distance >= 1000000000} {
    puts "eco: [$best getName] takes [[$iterm getInst] getName] beyond the fanout limit, for the repair to buffer"
    lappend over_limit [$best getName]
    set best_distance [expr {$best_distance - 1000000000}]
  }
  $iterm connect $best
  lappend joined [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
                   [format %.1f [expr {double($best_distance) / $::dbu}]]]
}

# ------------------------------------------------------------------------------
# Clock: the nearest leaf of the register's branch
# ------------------------------------------------------------------------------

# The tree builder filled its leaves to the fanout limit. A new register
# takes the nearest leaf with a sink to spare within reach; where there is
# none, a copy of the nearest leaf buffer, on the same parent net and beside
# it, becomes a leaf of its own for the new registers near it.
set leaf_reach [expr {60 * $dbu}]
set leaf_copies {}
foreach item $clock_pins {
  lassign $item iterm root
  set here [center [$iterm getInst]]
  set leaves {}
  foreach net [tree_nets $root] {
    set leaf 1
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} { continue }
      if {[[$sink getMTerm] getName] ne "CLK" || ![[[$sink getInst] getMaster] isSequential]} { set leaf 0 }
    }
    set driver [driver_of $net]
    if {!$leaf || $driver eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
    lappend leaves [list [distance $here [center [$driver getInst]]] $net]
  }
  set leaves [lsort -integer -index 0 $leaves]
  set chosen NULL
  foreach leaf $leaves {
    lassign $leaf d net
    if {$d > $leaf_reach} { break }
    if {[sinks $net] < $fanout_limit} { set chosen $net; break }
  }
  if {$chosen eq "NULL"} {
    foreach leaf $leaves {
      lassign $leaf d net
      set buffer [[driver_of $net] getInst]
      set parent [[$buffer findITerm A] getNet]
      if {$parent eq "NULL" || [sinks $parent] >= $fanout_limit} { continue }
      set name "[$buffer getName]_${eco_name}"
      set copy [$block findInst $name]
      if {$copy eq "NULL"} {
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        set out [odb::dbNet_create $block "[$net getName]_${eco_name}"]
        $out setSigType CLOCK
        [$copy findITerm A] connect $parent
        [$copy findITerm X] connect $out
        lassign [$buffer getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend leaf_copies $copy
        lappend movable $copy
      }
      set chosen [[$copy findITerm X] getNet]
      if {[sinks $chosen] >= $fanout_limit} { set chosen NULL; continue }
      set d [distance $here [center $buffer]]
      break
    }
  }
  if {$chosen eq "NULL"} { fail "no clock leaf can take [[$iterm getInst] getName]" }
  $iterm connect $chosen
  lappend joined [list [[$iterm getInst] getName] CLK [$chosen getName] [format %.1f [expr {double($d) / $dbu}]]]
}

# The leaf copies stand beside their originals once legalized.
if {[llength $leaf_copies] > 0} {
  foreach inst [$block getInsts] {
    if {$inst in $leaf_copies} { continue }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists status($name)]} {
      $inst setPlacementStatus $status($name)
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
}

set file [open $build_dir/eco_over_limit.txt w]
foreach name [lsort -unique $over_limit] { puts $file $name }
close $file

# ------------------------------------------------------------------------------
# Scan: each new register joins the top's chain at its nearest chain register
# ------------------------------------------------------------------------------

# The chain file of the release, as the scan stage wrote it
set chains {}
set chain_heads {}
set file [open $release_dir/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} { continue }
  if {[string match "chain *" $line]} {
    lassign $line - scan_in scan_out
    lappend chain_heads [list $scan_in $scan_out]
    lappend chains {}
    continue
  }
  set name [string trim $line]
  if {$name ne ""} {
    lset chains end [concat [lindex $chains end] [list $name]]
  }
}
close $file

set enable_root NULL
foreach inst [$block getInsts] {
  if {[string match [lindex $scan_enable 1] [$inst getName]]} {
    set enable_root [[$inst findITerm [lindex $scan_enable 2]] getNet]
  }
}
if {$enable_root eq "NULL"} { fail "no scan enable register" }
set inserted {}
foreach {name master_name} $new_registers {
  set inst $created($name)
  set here [center $inst]

  # Scan enable from the nearest net of its tree
  set best NULL
  foreach net [tree_nets $enable_root] {
    if {[sinks $net] >= $fanout_limit || [llength [$net getBTerms]] > 0} { continue }
    set d [distance $here [center [[driver_of $net] getInst]]]
    if {$best eq "NULL" || $d < $best_distance} { set best $net; set best_distance $d }
  }
  if {$best eq "NULL"} { fail "no scan enable net can take $name" }
  [$inst findITerm SCE] connect $best

  # Nearest register of the chains, which the new one is put ahead of
  set best {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    for {set index 0} {$index < [llength $members]} {incr index} {
      set member [$block findInst [lindex $members $index]]
      if {$member eq "NULL"} { fail "chain register [lindex $members $index] is not in the database" }
      set d [distance $here [center $member]]
      if {$best eq {} || $d < [lindex $best 2]} { set best [list $chain $index $d] }
    }
  }
  lassign $best chain index d
  set next [$block findInst [lindex $chains $chain $index]]
  set next_in [$next findITerm SCD]
  set from [$next_in getNet]
  $next_in disconnect
  [$inst findITerm SCD] connect $from
  $next_in connect [[$inst findITerm Q] getNet]
  lset chains $chain [linsert [lindex $chains $chain] $index [$inst getName]]
  lappend inserted [list $name [lindex $chain_heads $chain 0] [$next getName]]
}

set file [open $build_dir/scan_chains.txt w]
puts $file "# chain  scan_in  scan_out  flops, then the flops from scan_in to scan_out"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chain_heads $chain] scan_in scan_out
  puts $file "chain $scan_in $scan_out [llength [lindex $chains $chain]]"
  foreach name [lindex $chains $chain] {
    puts $file "  $name"
  }
}
close $file

global_connect

# ------------------------------------------------------------------------------
# Routing of the nets whose pins changed or moved
# ------------------------------------------------------------------------------

set touched {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    lassign $before($name) location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} { continue }
    if {$location ne [$inst getLocation]} { incr moved }
    if {$master ne [[$inst getMaster] getName]} { incr resized }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
  }
}
# Nets of the released cells whose pins were rewired
foreach name $changed_registers { lappend touched {*}[lmap i [[$block findInst $name] getITerms] { $i getNet }] }
foreach item $joined { lappend touched [$block findNet [lindex $item 2]] }
foreach item $inserted {
  set next [$block findInst [lindex $item 2]]
  lappend touched [[$next findITerm SCD] getNet]
}
set touched [lsort -unique [lmap net $touched { if {$net eq "NULL" || [$net isSpecial]} continue; set net }]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $report.drc.rpt -verbose 1
check_antennas -report_file $report.antenna.rpt

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set file [open $report.rpt w]
puts $file "Patch $patch_file on $release_dir/7_final.odb"
puts $file ""
puts $file [format "%-28s %8d" "Cells added" $added]
puts $file [format "%-28s %8d" "Cells swept" [llength $swept]]
puts $file [format "%-28s %8d" "Released cells moved" $moved]
puts $file [format "%-28s %8d" "Released cells resized" $resized]
puts $file [format "%-28s %8d" "Nets routed again" [llength $touched]]
puts $file ""
puts $file "Swept cells"
foreach item $swept { puts $file "  [lindex $item 0] [lindex $item 1]" }
puts $file ""
puts $file "Released nets joined: cell, pin, net, distance to its driver (um)"
foreach item $joined { puts $file "  $item" }
puts $file ""
puts $file "Scan: new register, chain, register it stands ahead of"
foreach item $inserted { puts $file "  $item" }
puts $file ""
puts $file "Clock leaf copies: cell, parent net"
foreach copy $leaf_copies { puts $file "  [$copy getName] [[[$copy findITerm A] getNet] getName]" }
close $file
puts "eco: $added cells added, [llength $swept] swept, $moved released cells moved, $resized resized, [llength $touched] nets routed again"

# The repair stages may size and buffer only these cells and their nets.
set file [open $build_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} { puts $file [$inst getName] }
}
close $file

save_stage 6_patch
