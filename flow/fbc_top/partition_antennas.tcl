# ==============================================================================
# partition_antennas.tcl
# Diodes at the partitions' inputs and the gates they drive
# ==============================================================================

# The partition's abstract gives its inputs no gate area that the router's
# antenna check can see whole, and its outputs reach gates of the top across
# long wires. A diode beside each input pin and beside each gate that a
# partition drives covers both before global routing. The clock tree stage
# sources this after its repairs, and legal placement follows.

set diode_master [[ord::get_db] findMaster $antenna_cell]
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_input [$mterm getName]
  }
}

proc add_diode {net x y} {
  set name partition_antenna_[incr ::diode_count]
  set diode [odb::dbInst_create $::block $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm $::diode_input] connect $net
}

set diode_count 0
foreach {name corner orient} $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}

global_connect
puts "cts: $diode_count antenna diodes at the partitions' pins"
