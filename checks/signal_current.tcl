# ==============================================================================
# signal_current.tcl
# Load and narrowest conductor of every signal net
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl

set mode   $::env(OWN_MODE)
set design $::env(OWN_DESIGN)
set spef   $::env(OWN_SPEF)
set out    $::env(OWN_OUT)
file mkdir $out
foreach file [list $design.def $spef constraints/$level.$mode.sdc] {
  if {![file exists $file]} {
    puts "signal current: $file is missing"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design at the slow corner
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_corners slow
read_def $design.def
read_spef $spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max > /dev/null

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Every wire and via of a net as layer, width or cuts, and centre; the
# narrowest against its layer's limit is judged later.
set block [ord::get_db_block]
set handle [open $out/${level}_$mode.tsv w]
puts $handle "net\tcapacitance_pf\tclock_period_ns\tdriver\tconductors"
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set unrouted 0
set written 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  set name [$net getName]
  set sta_net [get_nets -quiet [string map {\\ {}} $name]]
  if {$sta_net eq ""} {
    set sta_net [get_nets -quiet $name]
  }
  if {$sta_net eq ""} {
    puts "signal current: the timer does not know net $name"
    exit 1
  }

  # Conductors of one kind and size are listed once, at their first place.
  array unset seen
  set conductors {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    # Patches only add metal to a wire.
    if {[$iterator isPatch]} {
      continue
    }
    set box [$shape getBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set cuts 0
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        }
      }
      set key "$cut_layer $cuts"
    } else {
      set width [um [expr {min([$box dx], [$box dy])}]]
      set key "[[$shape getTechLayer] getName] $width"
    }
    if {![info exists seen($key)]} {
      set seen($key) 1
      lappend conductors "$key $x $y"
    }
  }

  # Clocks of the net and the shortest of their periods
  set period {}
  set driver {}
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
    }
    foreach clock [get_property $pin clocks] {
      set clock_period [get_property $clock period]
      if {$period eq {} || $clock_period < $period} {
        set period $clock_period
      }
    }
  }
  foreach port [get_ports -quiet -of_objects $sta_net] {
    if {[get_property $port direction] eq "input"} {
      set driver [get_full_name $port]
    }
  }
  puts $handle [join [list [string map {\\ {}} $name] [get_property $sta_net capacitance] $period $driver \
    [join $conductors ,]] \t]
  incr written
}
close $handle
puts "signal current: $level $mode, $written nets written, $unrouted without wires"
