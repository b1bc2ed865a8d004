# ==============================================================================
# handoff_check.tcl
# Hand-off views read back in a fresh session
# ==============================================================================

source flow/common/kit.tcl
source flow/fbc_top.cfg.tcl

set kind    $::env(CHECK_KIND)
set handoff $::env(CHECK_HANDOFF)
set out     $::env(CHECK_OUT)
set corner  $::env(CHECK_CORNER)
file mkdir $out

set part_sram RM_IHPSG13_1P_512x32_c2_bm_bist
set part_names [lmap {name place orient} $partitions {set name}]

proc need {file} {
  if {![file exists $file]} {
    puts "handoff check: $file is missing"
    exit 1
  }
  return $file
}

proc read_cell_views {corner} {
  global tech_lef cell_lef sram_dir sram_master part_sram cell_lib macro_libs
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_dir/lef/$sram_master.lef
  read_lef $sram_dir/lef/$part_sram.lef
  read_liberty $cell_lib($corner)
  set sram_lib [lindex $macro_libs($corner) 0]
  read_liberty $sram_lib
  read_liberty [string map [list $sram_master $part_sram] $sram_lib]
}

# ------------------------------------------------------------------------------
# Pins of the netlist, the abstract and one corner's model
# ------------------------------------------------------------------------------

# Each corner's Liberty is read in a session of its own, because a second
# Liberty of the same cell takes its pins from the first.
if {$kind eq "pins"} {
  set check_level $::env(CHECK_LEVEL)
  set dir $handoff/$check_level
  read_cell_views $corner
  if {$check_level eq "fbc_top"} {
    read_lef [need $handoff/fbc_part/fbc_part.lef]
  }
  read_lef [need $dir/$check_level.lef]
  read_verilog [need $dir/$check_level.v]
  link_design $check_level

  set rows {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend rows [list netlist [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]]
  }
  set master [[ord::get_db] findMaster $check_level]
  foreach mterm [$master getMTerms] {
    lappend rows [list lef [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]]
  }
  read_liberty [need $dir/${check_level}_$corner.lib]
  set cell [get_lib_cells ${check_level}_$corner/$check_level]
  if {$cell eq ""} {
    puts "handoff check: $dir/${check_level}_$corner.lib has no cell $check_level"
    exit 1
  }
  foreach pin [get_lib_pins -of_objects $cell] {
    lappend rows [list lib_$corner [get_name $pin] [get_property $pin direction] signal]
  }

  set file [open $out/pins_${check_level}_$corner.tsv w]
  puts $file "source\tpin\tdirection\tuse"
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  close $file
  puts "handoff check: $check_level $corner, [llength $rows] pins in $out/pins_${check_level}_$corner.tsv"
  exit
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# The top is linked with the partition's abstract and model, as sign-off
# times it.
if {$kind eq "mode"} {
  set check_level $::env(CHECK_LEVEL)
  set mode $::env(CHECK_MODE)
  set dir $handoff/$check_level
  read_cell_views $corner
  if {$check_level eq "fbc_top"} {
    read_lef [need $handoff/fbc_part/fbc_part.lef]
    read_liberty [need $handoff/fbc_part/fbc_part_$corner.lib]
  }
  read_verilog [need $dir/$check_level.v]
  link_design $check_level
  read_spef [need $dir/${check_level}_$corner.spef]
  read_sdc [need $dir/$check_level.$mode.sdc]

  set file [open $out/mode_${check_level}_$mode.tsv w]
  puts $file "clock\tperiod_ns\tsources"
  foreach clock [all_clocks] {
    puts $file "[get_name $clock]\t[get_property $clock period]\t[llength [get_property $clock sources]]"
  }
  close $file
  puts "handoff check: $check_level $mode, [llength [all_clocks]] clocks in $out/mode_${check_level}_$mode.tsv"
  exit
}

# ------------------------------------------------------------------------------
# Flat timing at the named ports of the top
# ------------------------------------------------------------------------------

# The design is read as checks/flat_timing.tcl reads it, with the four
# partitions flat, but from the hand-off folders: both netlists, the
# corner's SPEF of each level and the functional SDC as sign-off reads it.
# Three things that the model leaves to its user are taken out: the SDC's
# driving cells, the derates and (by the sums below) the uncertainty.
if {$kind eq "arcs"} {
  set top_dir  $handoff/fbc_top
  set part_dir $handoff/fbc_part
  read_cell_views $corner
  read_verilog [need $top_dir/fbc_top.v]
  read_verilog [need $part_dir/fbc_part.v]
  link_design -hier fbc_top

  proc read_parasitics {} {
    global top_dir part_dir corner part_names
    read_spef [need $top_dir/fbc_top_$corner.spef]
    foreach name $part_names {
      read_spef -path $name [need $part_dir/fbc_part_$corner.spef]
    }
  }

  set file [open [need $top_dir/fbc_top.func.sdc]]
  set text [read $file]
  close $file
  if {![regsub -all -line {^set_driving_cell .*$} $text {} text]} {
    puts "handoff check: $top_dir/fbc_top.func.sdc names no driving cell"
    exit 1
  }
  set sdc $out/arcs_$corner.sdc
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file

  # Output loads as the SDC sets them
  array set port_load {}
  foreach {- value objects} [regexp -all -inline -line {^set_load -pin_load (\S+) (\[get_ports .*\])$} $text] {
    foreach port [subst $objects] {
      set port_load([get_name $port]) $value
    }
  }

  read_parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  set_propagated_clock [all_clocks]
  read_parasitics

  # One row a port, check or delay, and data edge. Setup and hold are the
  # model's sums: data delay from the port, less the capture clock's delay,
  # plus the library check (hold turns the sign of the first two). A delay
  # is the arrival at the port from the launching clock edge.
  set file [open $out/arcs_$corner.tsv w]
  puts $file "port\tcheck\tedge\tclock\tflat_ns\tendpoint\tload_pf"
  set ports [split $::env(CHECK_PORTS)]
  set found 0
  foreach name $ports {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      puts "handoff check: fbc_top has no port $name"
      exit 1
    }
    set direction [get_property $port direction]
    set before $found
    foreach rf {rise fall} {
      if {$direction eq "input"} {
        foreach {check delay} {setup max hold min} {
          set best ""
          foreach path_end [find_timing_paths -${rf}_from $port -path_delay $delay \
                              -group_path_count 1000 -endpoint_path_count 1] {
            if {![$path_end is_check]} {
              continue
            }
            set points [get_property $path_end points]
            set start  [get_property [lindex $points 0] arrival]
            set data   [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $start}]
            set clock  [sta::time_sta_ui [$path_end target_clk_delay]]
            set margin [sta::time_sta_ui [$path_end margin]]
            set value  [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
            if {$best eq "" || $value > [lindex $best 0]} {
              set best [list $value [get_full_name [get_property $path_end endpoint]] \
                          [get_name [get_property $path_end endpoint_clock]]]
            }
          }
          if {$best eq ""} {
            continue
          }
          lassign $best value endpoint clock
          puts $file [format "%s\t%s\t%s\t%s\t%.6f\t%s\t-" $name $check $rf $clock $value $endpoint]
          incr found
        }
      } else {
        foreach {check delay} {late max early min} {
          set path_end [lindex [find_timing_paths -${rf}_to $port -path_delay $delay] 0]
          if {$path_end eq ""} {
            continue
          }
          set clock [get_property $path_end startpoint_clock]
          set edge  [sta::time_sta_ui [lindex [$clock waveform] 0]]
          set value [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $edge}]
          set load  [expr {[info exists port_load($name)] ? $port_load($name) : 0.0}]
          puts $file [format "%s\t%s\t%s\t%s\t%.6f\t%s\t%s" $name $check $rf [get_name $clock] $value \
                        [get_full_name [get_property $path_end startpoint]] $load]
          incr found
        }
      }
    }
    if {$found == $before} {
      puts "handoff check: no timed path at $name"
      exit 1
    }
  }
  close $file
  puts "handoff check: $corner, $found flat figures at [llength $ports] ports in $out/arcs_$corner.tsv"
  exit
}

puts "handoff check: unknown kind $kind"
exit 1
