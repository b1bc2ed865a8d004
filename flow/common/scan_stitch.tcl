# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ==============================================================================

set block [ord::get_db_block]
set scan_masters {}
foreach {plain scan} $scan_twins { lappend scan_masters $scan }

# ------------------------------------------------------------------------------
# Chain flops and the enable net
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    set box [$inst getBBox]
    lappend flops [list [$box xCenter] [$box yCenter] $inst]
  }
}
if {[llength $flops] < 2 * [llength $scan_chains]} {
  error "scan stitch: [llength $flops] scan flops for [llength $scan_chains] chains"
}

lassign $scan_enable enable_kind enable_name enable_pin
if {$enable_kind eq "port"} {
  set enable_bterm [$block findBTerm $enable_name]
  set enable_net   [$enable_bterm getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_name]
    $enable_bterm connect $enable_net
  }
} else {
  set sources {}
  foreach inst [$block getInsts] {
    if {[string match $enable_name [string map {\\ {}} [$inst getName]]]} { lappend sources $inst }
  }
  if {[llength $sources] != 1} {
    error "scan stitch: $enable_name matches [llength $sources] instances"
  }
  set enable_net [[[lindex $sources 0] findITerm $enable_pin] getNet]
}

# ------------------------------------------------------------------------------
# Order: equal shares from west to east, each a serpentine of an even number of
# strips, so that every chain starts and ends at the north edge with its ports
# ------------------------------------------------------------------------------

# A flop has a reset when its RESET_B is driven by anything but a tie cell.
# Synthesis buffers the tie net of the flops without reset, so the driver is
# followed back through buffers and inverters.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    set driver "NULL"
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match *tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 1
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 1
}

set chain_count [llength $scan_chains]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $total / $chain_count}]
  set last  [expr {($c + 1) * $total / $chain_count - 1}]
  set share [lrange $flops $first $last]

  set span [ord::dbu_to_microns [expr {[lindex $share end 0] - [lindex $share 0 0]}]]
  set strips [expr {max(2, 2 * round($span / (2.0 * $scan_strip_width)))}]
  set order {}
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $share [expr {$s * [llength $share] / $strips}] \
                             [expr {($s + 1) * [llength $share] / $strips - 1}]]
    set direction [expr {$s % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 1 $strip] {
      lappend order [lindex $flop 2]
    }
  }

  # End the chain on a flop that the reset clears, so that scan_out is known
  # after reset in functional mode. The nearest one to the end is moved there.
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {[has_reset [lindex $order $i]]} {
      break
    }
  }
  if {$i < 0} {
    error "scan stitch: chain $c has no flop with a reset"
  }
  set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  lappend chains $order
}

# ------------------------------------------------------------------------------
# Wiring: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
# ------------------------------------------------------------------------------

set report [open $scan_chain_file w]
puts $report "# chain  scan_in  scan_out  flops, then the flops from scan_in to scan_out"

foreach order $chains ports $scan_chains {
  lassign $ports in_port out_port

  set in_bterm [$block findBTerm $in_port]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_port]
    $in_bterm connect $previous
  }

  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }

  # The RTL ties scan_out low. The port leaves that net, and a tie cell left
  # with no load goes too.
  set out_bterm [$block findBTerm $out_port]
  set tied [$out_bterm getNet]
  if {$tied ne "NULL"} {
    $out_bterm disconnect
    set loads [llength [$tied getBTerms]]
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set in_use 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} { set in_use 1 }
        }
        if {!$in_use} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $tied
    }
  }
  $out_bterm connect $previous

  puts $report "chain $in_port $out_port [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan stitch: $in_port to $out_port, [llength $order] flops"
}
close $report
