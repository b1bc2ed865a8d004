# ==============================================================================
# floorplan_check.tcl
# Layout against its floorplan and scan settings
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl

set design_file $build_dir/4_place.odb
if {[info exists ::env(FLOORPLAN_DESIGN)]} {
  set design_file $::env(FLOORPLAN_DESIGN)
}

# FLOORPLAN_ONLY=channel_cells judges the cells of the channels alone, for a
# layout after placement.
set only ""
if {[info exists ::env(FLOORPLAN_ONLY)]} {
  set only $::env(FLOORPLAN_ONLY)
}

set faults 0
proc verdict {item ok detail} {
  puts [format "floorplan check: %-22s %-4s %s" $item [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::faults
  }
}
proc finish {} {
  if {$::only eq ""} {
    puts "floorplan check: $::level, $::faults fault(s) in $::design_file"
  } else {
    puts "floorplan check: $::level, $::only only, $::faults fault(s) in $::design_file"
  }
  exit [expr {$::faults > 0}]
}
proc setting {name} {
  if {![info exists ::$name]} {
    verdict settings 0 "flow/$::level.cfg.tcl does not set $name"
    finish
  }
  return [set ::$name]
}

if {$only ni {"" channel_cells}} {
  verdict settings 0 "FLOORPLAN_ONLY=$only, channel_cells or nothing expected"
  finish
}
if {![file exists $design_file]} {
  verdict design 0 "$design_file is missing"
  finish
}
if {[file extension $design_file] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  read_def $design_file
} else {
  read_db $design_file
}

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1))}]
}
proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

set die     [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core    [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $die_box die_lx die_ly die_ux die_uy

# ------------------------------------------------------------------------------
# Instances by kind
# ------------------------------------------------------------------------------

set part_insts {}
set macro_insts {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists part_master] && [$master getName] eq $part_master} {
    lappend part_insts $inst
  } elseif {[$master isBlock]} {
    lappend macro_insts $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}

# ------------------------------------------------------------------------------
# Masters that a plain channel may hold
# ------------------------------------------------------------------------------

# A plain channel holds only cells without logic or state, for the nets that
# pass through it. Each kind gives its master patterns and what Liberty must
# give as the function of the master's output: its one input (value), that
# input's complement, or no output at all (none).
set channel_kinds {
  buffer   {sg13g2_buf_*}      value
  inverter {sg13g2_inv_*}      complement
  delay    {sg13g2_dlygate*}   value
  diode    {sg13g2_antennanp}  none
  fill     {sg13g2_fill_*}     none
  decap    {sg13g2_decap_*}    none
}
if {[info exists ::env(FLOORPLAN_CHANNEL_KINDS)]} {
  set channel_kinds $::env(FLOORPLAN_CHANNEL_KINDS)
}

# No spare cell may stand in a plain channel, spare buffers and inverters
# included, because each is logic for a later fix.
set spare_pattern spare_*

proc channel_kind {master} {
  foreach {kind patterns function} $::channel_kinds {
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        return $kind
      }
    }
  }
  return ""
}

proc liberty_fault {master function} {
  set cell [get_lib_cells -quiet */$master]
  if {[llength $cell] != 1} {
    return "no Liberty cell"
  }
  set inputs {}
  set outputs {}
  foreach pin [get_lib_pins -quiet -of_objects $cell] {
    switch [get_property $pin direction] {
      input   { lappend inputs [get_property $pin name] }
      default { lappend outputs $pin }
    }
  }
  if {$function eq "none"} {
    return [expr {[llength $outputs] == 0 ? "" : "[llength $outputs] outputs, none expected"}]
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return "[llength $inputs] inputs and [llength $outputs] outputs, one of each expected"
  }
  set input [lindex $inputs 0]
  set seen [string map {" " ""} [get_property [lindex $outputs 0] function]]
  if {$function eq "value"} {
    set forms [list $input ($input)]
  } else {
    set forms [list !$input !($input) (!$input) $input']
  }
  if {$seen ni $forms} {
    return "function $seen, [lindex $forms 0] expected"
  }
  return ""
}

read_liberty $cell_lib(typ)
set admitted 0
set unmatched {}
set wrong {}
foreach {kind patterns function} $channel_kinds {
  if {$function ni {value complement none}} {
    lappend wrong "$kind: function $function"
    continue
  }
  foreach pattern $patterns {
    set matched 0
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        if {![string match $pattern $name] || [channel_kind $name] ne $kind} {
          continue
        }
        incr matched
        incr admitted
        set fault [liberty_fault $name $function]
        if {$fault ne ""} {
          lappend wrong "$name ($kind): $fault"
        }
      }
    }
    if {$matched == 0} {
      lappend unmatched $pattern
    }
  }
}
set detail "$admitted masters of [expr {[llength $channel_kinds] / 3}] kinds in [file tail $cell_lib(typ)],\
  [llength $wrong] with another function"
if {[llength $wrong] > 0} {
  append detail " ([join $wrong {; }])"
}
if {[llength $unmatched] > 0} {
  append detail ", no master for $unmatched"
}
verdict channel_masters [expr {[llength $wrong] == 0 && [llength $unmatched] == 0}] $detail

# ------------------------------------------------------------------------------
# Channels between partition columns
# ------------------------------------------------------------------------------

# Every instance whose box overlaps a channel counts, whatever its class.
set channels {}
if {[llength $part_insts] > 1} {
  foreach a $part_insts {
    lassign [box_of $a] ax1 ay1 ax2 ay2
    set right {}
    foreach b $part_insts {
      lassign [box_of $b] bx1 by1 bx2 by2
      if {$bx1 >= $ax2 && $by1 < $ay2 && $by2 > $ay1 && ($right eq {} || $bx1 < [lindex $right 0])} {
        set right [list $bx1 $by1 $by2 [$b getName]]
      }
    }
    if {$right eq {}} {
      continue
    }
    lassign $right bx1 by1 by2 b_name
    set width [expr {$bx1 - $ax2}]
    if {$only eq ""} {
      verdict channel [expr {$width > 0 && $width <= [setting channel_width] + 1e-6}] \
        [format "%s to %s %.2f um, at most %.1f" [$a getName] $b_name $width [setting channel_width]]
    }
    lappend channels "[$a getName] to $b_name" [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
  }
}

array set in_channel {}
array set breaches {}
foreach {name box} $channels {
  foreach {kind patterns function} $channel_kinds {
    set in_channel($name,$kind) 0
  }
  set in_channel($name) 0
  set breaches($name) {}
}
if {[llength $channels] > 0} {
  foreach inst [$block getInsts] {
    set inst_box [box_of $inst]
    foreach {name box} $channels {
      if {[overlap $box $inst_box] <= 0} {
        continue
      }
      incr in_channel($name)
      set master [[$inst getMaster] getName]
      set kind [channel_kind $master]
      if {$kind ne "" && ![string match $spare_pattern [plain_name $inst]]} {
        incr in_channel($name,$kind)
      } else {
        lappend breaches($name) [list [plain_name $inst] $master {*}[lrange $inst_box 0 1]]
      }
    }
  }
}
foreach {name box} $channels {
  set counts {}
  foreach {kind patterns function} $channel_kinds {
    lappend counts "$kind $in_channel($name,$kind)"
  }
  verdict channel_cells [expr {[llength $breaches($name)] == 0}] \
    "$name: $in_channel($name) cells ([join $counts {, }]), [llength $breaches($name)] against the rule"
  foreach breach $breaches($name) {
    lassign $breach inst master x y
    puts [format "floorplan check: channel_breach         %s: %s %s at %.2f %.2f" $name $inst $master $x $y]
  }
}

if {$only eq "channel_cells"} {
  finish
}

# ------------------------------------------------------------------------------
# Orientation of partitions and macros
# ------------------------------------------------------------------------------

if {[info exists partitions]} {
  set die_cx [expr {($die_lx + $die_ux) / 2}]
  set die_cy [expr {($die_ly + $die_uy) / 2}]
  foreach {name corner orient} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      verdict orientation 0 "partition $name is missing"
      continue
    }
    lassign [box_of $inst] x1 y1 x2 y2
    set seen [expr {($y1 + $y2) / 2 < $die_cy ? "S" : "N"}][expr {($x1 + $x2) / 2 < $die_cx ? "W" : "E"}]
    verdict orientation [expr {[$inst getOrient] eq $orient && $seen eq $corner}] \
      "$name [$inst getOrient] in $seen, planned $orient in $corner"
  }
}
if {[info exists macro_orients]} {
  foreach inst $macro_insts {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_orients $master]} {
      set orient [dict get $macro_orients $master]
      verdict orientation [expr {[$inst getOrient] eq $orient}] \
        "[plain_name $inst] [$inst getOrient], planned $orient"
    }
  }
}
if {[info exists macro_rows]} {
  foreach row $macro_rows {
    lassign $row edge orient patterns
    foreach pattern $patterns {
      foreach inst $macro_insts {
        if {[string match $pattern [$inst getName]]} {
          verdict orientation [expr {[$inst getOrient] eq $orient}] \
            "[plain_name $inst] [$inst getOrient], planned $orient"
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Utilization of the spine, or of the core where there are no partitions
# ------------------------------------------------------------------------------

set region $core_box
set region_name core
if {[llength $part_insts] > 0} {
  lassign $core_box region_lx region_ly region_ux region_uy
  set die_cy [expr {($die_ly + $die_uy) / 2}]
  foreach inst $part_insts {
    lassign [box_of $inst] x1 y1 x2 y2
    if {$y1 < $die_cy} {
      set region_ly [expr {max($region_ly, $y2)}]
    } else {
      set region_uy [expr {min($region_uy, $y1)}]
    }
  }
  set region [list $region_lx $region_ly $region_ux $region_uy]
  set region_name spine
}

set halo [setting macro_halo]

# Macros count as used area, as in the plan and in the sign-off's utilization.
# Spare and decoupling cells are summed apart and are not in the figure.
set free [overlap $region $region]
set used 0.0
set spare_used 0.0
set decap_used 0.0
foreach inst $macro_insts {
  set used [expr {$used + [overlap $region [box_of $inst]]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [box_of $inst] x1 y1 x2 y2
  if {![inside [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $region]} {
    continue
  }
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  if {[string match sg13g2_decap_* [$master getName]]} {
    set decap_used [expr {$decap_used + $area}]
  } elseif {[string match $spare_pattern [plain_name $inst]]} {
    set spare_used [expr {$spare_used + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set used [expr {$used + $area}]
  }
}
set target    [setting core_utilization]
set tolerance [setting utilization_tolerance]
set measured  [expr {100.0 * $used / $free}]
verdict utilization [expr {abs($measured - $target) <= $tolerance}] \
  [format "%s %.1f%% (%.0f of %.0f um2), planned %.1f +- %.1f%%, %s" $region_name $measured $used $free \
     $target $tolerance [format "spare cells %.0f um2 and decoupling cells %.0f um2 apart" $spare_used $decap_used]]

# ------------------------------------------------------------------------------
# Keep-outs around macros and partitions
# ------------------------------------------------------------------------------

foreach inst [concat $macro_insts $part_insts] {
  set margin [expr {$inst in $part_insts ? 0.0 : $halo}]
  lassign [box_of $inst] x1 y1 x2 y2
  set keepout [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  set intruders {}
  foreach cell $cells {
    if {[overlap $keepout [box_of $cell]] > 0} {
      lappend intruders [plain_name $cell]
    }
  }
  verdict keepout [expr {[llength $intruders] == 0}] \
    [format "%s %.0f um: %d cells %s" [plain_name $inst] $margin [llength $intruders] [lrange $intruders 0 4]]
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
  lassign $::die_box lx ly ux uy
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    if {$y1 <= $ly + 1e-3} { return [list south $x1 $y1] }
    if {$y2 >= $uy - 1e-3} { return [list north $x1 $y1] }
    if {$x1 <= $lx + 1e-3} { return [list west $x1 $y1] }
    if {$x2 >= $ux - 1e-3} { return [list east $x1 $y1] }
    return [list inside $x1 $y1]
  }
  return [list none 0 0]
}

if {[info exists pin_sides]} {
  set plan $pin_sides
} else {
  set edge_names {top north bottom south left west right east}
  set plan [list * [dict get $edge_names [setting pin_edge]]]
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side} $plan {
    if {![string match $pattern $name]} {
      continue
    }
    incr counted
    lassign [pin_side $bterm] seen x y
    if {$side eq "southwest"} {
      set reach [setting corner_pin_reach]
      set ok [expr {($seen eq "south" && $x - $die_lx <= $reach) || ($seen eq "west" && $y - $die_ly <= $reach)}]
    } else {
      set ok [expr {$seen eq $side}]
    }
    if {!$ok} {
      lappend misplaced "$name ($seen, planned $side)"
    }
    break
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && $counted > 0}] \
  "$counted ports, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# ------------------------------------------------------------------------------
# Routing layers within the level's limit
# ------------------------------------------------------------------------------

set limits_file signoff/$level.limits.toml
set top_layer ""
set supply_layer ""
if {[file exists $limits_file]} {
  set handle [open $limits_file]
  set limits [read $handle]
  close $handle
  regexp {\[routing\][^\[]*?\mtop_layer\s*=\s*"([^"]+)"} $limits -> top_layer
  regexp {\[routing\][^\[]*?\mtop_supply_layer\s*=\s*"([^"]+)"} $limits -> supply_layer
}
if {$supply_layer eq ""} {
  set supply_layer $top_layer
}
set limit_layer  [$tech findLayer $top_layer]
set supply_limit [$tech findLayer $supply_layer]
if {$top_layer eq "" || $limit_layer eq "NULL" || $supply_limit eq "NULL"} {
  verdict routing_layers 0 "no top_layer in $limits_file"
} else {
  set limit_level  [$limit_layer getRoutingLevel]
  set supply_level [$supply_limit getRoutingLevel]
  set above {}
  foreach {kind range} [list signal [setting signal_layers] clock [setting clock_layers]] {
    set highest [$tech findLayer [lindex [split $range -] end]]
    if {$highest eq "NULL" || [$highest getRoutingLevel] > $limit_level} {
      lappend above "$kind $range"
    }
  }
  set block_max [$block getMaxRoutingLayer]
  if {$block_max > $limit_level} {
    lappend above "design's routing layers up to level $block_max"
  }
  foreach bterm [$block getBTerms] {
    set level_limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $limit_level}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $level_limit} {
          lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  verdict routing_layers [expr {[llength $above] == 0}] \
    "signals up to $top_layer, supplies up to $supply_layer [lrange [lsort -unique $above] 0 4]"
}

# ------------------------------------------------------------------------------
# Scan chains: two a stagger group, none across groups
# ------------------------------------------------------------------------------

# A flop's group is the group root that its clock reaches back through
# buffers, inverters, clock muxes and functional clock gates. A mux is
# followed on every input, a gate on its clock input alone, and roots that
# are not groups, such as the register clock port, are passed over.
proc clock_roots {net depth} {
  if {[info exists ::root_cache($net)]} {
    return $::root_cache($net)
  }
  set found {}
  foreach bterm [$net getBTerms] {
    foreach {group pattern} $::scan_groups {
      if {[string match $pattern [$bterm getName]]} { lappend found $group }
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $depth < 32} {
    set inst [$driver getInst]
    set matched 0
    foreach {group pattern} $::scan_groups {
      if {[string match $pattern [plain_name $inst]]} {
        lappend found $group
        set matched 1
      }
    }
    set master [[$inst getMaster] getName]
    if {!$matched && [regexp {^sg13g2_(buf|inv|mux2)_} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[clock_roots [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {!$matched && [regexp {^sg13g2_s?lgcp_} $master]} {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lappend found {*}[clock_roots [$clock getNet] [expr {$depth + 1}]]
      }
    }
  }
  set ::root_cache($net) [lsort -unique $found]
  return $::root_cache($net)
}

set chain_file [setting scan_chain_file]
setting scan_groups
if {![file exists $chain_file]} {
  verdict scan_chains 0 "$chain_file is missing"
} else {
  set handle [open $chain_file]
  set chains {}
  set chain {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain\s+(\S+)\s+(\S+)\s+(\d+)} $line -> in_port out_port count]} {
      set chain [list $in_port $count]
      lappend chains $chain
    } elseif {[regexp {^\s+(\S+)} $line -> member] && [llength $chains] > 0} {
      lset chains end [concat [lindex $chains end] [list $member]]
    }
  }
  close $handle

  array set per_group {}
  foreach {group pattern} $scan_groups {
    set per_group($group) 0
  }
  foreach chain $chains {
    set in_port [lindex $chain 0]
    set count   [lindex $chain 1]
    set members [lrange $chain 2 end]
    set groups {}
    set missing 0
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst eq "NULL"} {
        incr missing
        continue
      }
      set reached {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
          set reached [clock_roots [$iterm getNet] 0]
        }
      }
      if {[llength $reached] != 1} {
        lappend groups "none"
      } else {
        lappend groups [lindex $reached 0]
      }
    }
    set groups [lsort -unique $groups]
    set ok [expr {$missing == 0 && [llength $members] == $count && [llength $groups] == 1 && $groups ne "none"}]
    verdict scan_chain $ok "$in_port: $count flops, group [join $groups {, }], $missing not in the design"
    if {$ok} {
      incr per_group($groups)
    }
  }
  foreach group [lsort [array names per_group]] {
    verdict scan_groups [expr {$per_group($group) == 2}] "group $group has $per_group($group) chains, two planned"
  }
}

finish
