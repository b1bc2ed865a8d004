# ==============================================================================
# dump_layout.tcl
# Cells, nets, supply shapes and rows as tables
# ==============================================================================

# Reads one database (DUMP_DB) and writes tab-separated tables under the
# prefix DUMP_OUT, in microns, for the overflow survey.
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out   $::env(DUMP_OUT)
file mkdir [file dirname $out]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------

set file [open $out.outline.tsv w]
puts $file [join [list die {*}[box_um [$block getDieArea]]] "\t"]
puts $file [join [list core {*}[box_um [$block getCoreArea]]] "\t"]
foreach row [$block getRows] {
  puts $file [join [list row {*}[box_um [$row getBBox]]] "\t"]
}
foreach blockage [$block getBlockages] {
  puts $file [join [list placement_blockage {*}[box_um [$blockage getBBox]] \
    [$blockage isSoft] [$blockage getMaxDensity]] "\t"]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $file [join [list routing_blockage {*}[box_um $box] [[$box getTechLayer] getName]] "\t"]
}
close $file

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

# Kind: macro, gate (integrated clock gate), clock_buffer (drives a clock
# net), flop (has a clock pin) or logic.
set file [open $out.insts.tsv w]
puts $file [join {name master kind x_um y_um width_um height_um signal_pins} "\t"]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set kind logic
  set pins 0
  set drives_clock 0
  set has_clock_pin 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK}} {
      set has_clock_pin 1
    }
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *lgcp* $master_name]} {
    set kind gate
  } elseif {$drives_clock && ([string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name])} {
    set kind clock_buffer
  } elseif {$has_clock_pin} {
    set kind flop
  }
  set box [$inst getBBox]
  puts $file [join [list [$inst getName] $master_name $kind [um [$box xMin]] [um [$box yMin]] \
    [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]] $pins] "\t"]
}
close $file

# ------------------------------------------------------------------------------
# Macro pins
# ------------------------------------------------------------------------------

set file [open $out.macro_pins.tsv w]
puts $file [join {inst pin layer x1_um y1_um x2_um y2_um} "\t"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      puts $file [join [list [$inst getName] [[$iterm getMTerm] getName] \
        [$layer getName] {*}[box_um $shape]] "\t"]
    }
  }
}
close $file

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

set file [open $out.nets.tsv w]
puts $file [join {name sig_type rule pins driver} "\t"]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  set driver [$net getFirstOutput]
  puts $file [join [list [$net getName] [$net getSigType] \
    [expr {$rule eq "NULL" ? "-" : [$rule getName]}] [llength [$net getITerms]] \
    [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]] "\t"]
}
close $file

# ------------------------------------------------------------------------------
# Supply shapes
# ------------------------------------------------------------------------------

# A via is written once with its own bounding box on each layer it spans.
set file [open $out.supply.tsv w]
puts $file [join {net layer x1_um y1_um x2_um y2_um} "\t"]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set shapes {}
        if {[$sbox getTechVia] ne "NULL"} {
          foreach shape [[$sbox getTechVia] getBoxes] { lappend shapes $shape }
        } elseif {[$sbox getBlockVia] ne "NULL"} {
          foreach shape [[$sbox getBlockVia] getBoxes] { lappend shapes $shape }
        }
        lassign [$sbox getViaXY] via_x via_y
        foreach shape $shapes {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          puts $file [join [list [$net getName] [$layer getName] \
            [um [expr {$via_x + [$shape xMin]}]] [um [expr {$via_y + [$shape yMin]}]] \
            [um [expr {$via_x + [$shape xMax]}]] [um [expr {$via_y + [$shape yMax]}]]] "\t"]
        }
      } else {
        puts $file [join [list [$net getName] [[$sbox getTechLayer] getName] {*}[box_um $sbox]] "\t"]
      }
    }
  }
}
close $file
puts "dump: [llength [$block getInsts]] instances, [llength [$block getNets]] nets written to $out.*"
