# ==============================================================================
# current_density.tcl
# Wire and via currents of one level's grid
# ==============================================================================

set grid_check "current density"
source checks/grid_model.tcl

# ------------------------------------------------------------------------------
# Feed of the partition
# ------------------------------------------------------------------------------

# In the drop analysis the partition is fed at all its TopMetal1 pins, which
# leaves those straps without current. Here it is fed where the top's vias
# land on its pins, one instance at a time, as the top's session lists them.
set feed {}
if {[info exists ::env(OWN_FEED)]} {
  if {$level ne "fbc_part"} {
    puts "$grid_check: a feed file is for the partition only"
    exit 1
  }
  set handle [open $::env(OWN_FEED)]
  set feed [split [string trim [read $handle]] \n]
  close $handle
  if {[llength $feed] == 0} {
    puts "$grid_check: $::env(OWN_FEED) lists no feed"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Currents of each rail
# ------------------------------------------------------------------------------

set drops {}
foreach net {VDD VSS} {
  set options [list -enable_em -em_outfile $out/${level}_${net}_$workload.em.csv]
  if {$feed ne {}} {
    set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set vsrc $out/${net}_$workload.vsrc
    set handle [open $vsrc w]
    set count 0
    foreach line $feed {
      lassign $line feed_net x y size
      if {$feed_net eq $net} {
        puts $handle "$x, $y, $size, $volts"
        incr count
      }
    }
    close $handle
    if {$count == 0} {
      puts "$grid_check: $::env(OWN_FEED) has no feed of $net"
      exit 1
    }
    lappend options -vsrc $vsrc
  }
  dict set drops $net [solve_rail $net {*}$options]
}

# The top's session reads the partition's power from here.
if {$level eq "fbc_part"} {
  set handle [open $out/fbc_part_$workload.tsv w]
  puts $handle [join [list $own_power [lindex [dict get $drops VDD] 0] [lindex [dict get $drops VSS] 0] \
    [limit_share $level]] \t]
  close $handle
}

# ------------------------------------------------------------------------------
# Shapes of the grid
# ------------------------------------------------------------------------------

# Every wire, via and macro pin of both rails, in microns, so that each piece
# of the solution can be given its layer, width or cut count.
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Box of a master's shape in the design, for the orientations in use
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0   { set b [list $x1 $y1 $x2 $y2] }
    MY   { set b [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
    MX   { set b [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
    R180 { set b [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
    default {
      puts "$::grid_check: [$inst getName] stands in [$inst getOrient], which the shape list cannot place"
      exit 1
    }
  }
  lassign $b x1 y1 x2 y2
  return [list [um [expr {$x0 + $x1}]] [um [expr {$y0 + $y1}]] [um [expr {$x0 + $x2}]] [um [expr {$y0 + $y2}]]]
}

set block [ord::get_db_block]
set shapes [open $out/${level}_shapes.tsv w]
puts $shapes "kind\tnet\tlayer\tx1\ty1\tx2\ty2\tcuts\towner"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] vx vy
        set cuts 0
        set layers {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$layer getName]
          } else {
            puts $shapes [join [list wire $net_name [$layer getName] [um [expr {$vx + [$box xMin]}]] \
              [um [expr {$vy + [$box yMin]}]] [um [expr {$vx + [$box xMax]}]] [um [expr {$vy + [$box yMax]}]] 0 via] \t]
          }
        }
        set box [$sbox getBox]
        puts $shapes [join [list via $net_name $cut_layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
          [um [$box yMax]] $cuts -] \t]
      } else {
        puts $shapes [join [list wire $net_name [[$sbox getTechLayer] getName] [um [$sbox xMin]] [um [$sbox yMin]] \
          [um [$sbox xMax]] [um [$sbox yMax]] 0 -] \t]
      }
    }
  }

  # Supply pins of macros and partitions carry current in their own metal,
  # which is judged where that metal is drawn.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        puts $shapes [join [concat pin $net_name [$layer getName] [placed_box $inst $box] 0 \
          [string map {\\ {}} [$inst getName]]] \t]
      }
    }
  }
}
close $shapes

# ------------------------------------------------------------------------------
# Feed of the partitions, from the top
# ------------------------------------------------------------------------------

# Each partition instance gets the top's vias onto its TopMetal1 pins, in its
# own frame.
if {$level eq "fbc_top"} {
  foreach {name corner orient} $partitions {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width  [um [$master getWidth]]
    set height [um [$master getHeight]]
    lassign [$inst getLocation] x0 y0
    set x0 [um $x0]
    set y0 [um $y0]
    set handle [open $out/feed_$name.txt w]
    set count 0
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "TopMetal1"} {
            continue
          }
          set box [$sbox getBox]
          set cx [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0 - $x0}]
          set cy [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0 - $y0}]
          if {$cx <= 0 || $cy <= 0 || $cx >= $width || $cy >= $height} {
            continue
          }
          switch $orient {
            MY   { set cx [expr {$width - $cx}] }
            MX   { set cy [expr {$height - $cy}] }
            R180 { set cx [expr {$width - $cx}]; set cy [expr {$height - $cy}] }
          }
          set size [um [expr {min([$box getDX], [$box getDY])}]]
          puts $handle [format "%s %.3f %.3f %.3f" $net_name $cx $cy $size]
          incr count
        }
      }
    }
    close $handle
    puts "$grid_check: $count feeds of $name from the top"
  }
}

puts "$grid_check: $level $workload solved, both rails"
