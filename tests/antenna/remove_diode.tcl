# ==============================================================================
# remove_diode.tcl
# Routed top without the diodes of one partition input net
# ==============================================================================

read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Victim pin and its diode
# ------------------------------------------------------------------------------

lassign $::env(ANTENNA_PIN) part_name pin_name
set part [$block findInst $part_name]
if {$part eq "NULL"} {
  error "remove_diode: no instance $part_name"
}
set pin [$part findITerm $pin_name]
if {$pin eq "NULL" || ![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
  error "remove_diode: $part_name/$pin_name is no connected input"
}
set net [$pin getNet]
lassign [$pin getAvgXY] found pin_x pin_y

# A net that feeds several partitions has a diode at each of their pins, and
# any one of them protects the whole net, so every one of them goes.
set diodes {}
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[string match partition_antenna_* [$inst getName]]} {
    lappend diodes $inst
  }
}
if {$diodes eq {}} {
  error "remove_diode: no partition diode on [$net getName]"
}

# ------------------------------------------------------------------------------
# Extent of the net, its pins included
# ------------------------------------------------------------------------------

set box [[$net getWire] getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
foreach iterm [$net getITerms] {
  set pin_box [$iterm getBBox]
  set x0 [expr {min($x0, [$pin_box xMin])}]
  set y0 [expr {min($y0, [$pin_box yMin])}]
  set x1 [expr {max($x1, [$pin_box xMax])}]
  set y1 [expr {max($y1, [$pin_box yMax])}]
}
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Removal
# ------------------------------------------------------------------------------

set diode_names [lmap diode $diodes {$diode getName}]
foreach diode $diodes {
  odb::dbInst_destroy $diode
}
write_def $::env(ANTENNA_DEF)
puts "remove_diode: removed $diode_names from [$net getName] at $part_name/$pin_name, [llength [$net getITerms]] pins left"
puts [format "remove_diode: net extent %.3f %.3f %.3f %.3f" \
  [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] \
  [expr {double($x1) / $micron}] [expr {double($y1) / $micron}]]
