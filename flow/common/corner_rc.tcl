# ==============================================================================
# corner_rc.tcl
# Corner scaling of the extracted capacitance
# ==============================================================================

# The flow platform gives one set of extraction rules, at nominal RC, for
# every corner. Sign-off scales its capacitance by 1.12 at the slow corner
# (maximum RC) and by 0.88 at the fast corner (minimum RC), and the views and
# reports follow it.
array set corner_cap_scale {
  slow 1.12
  typ  1.00
  fast 0.88
}

# Copy of a SPEF with its capacitance unit scaled to the corner
proc scale_spef {source target corner} {
  set file [open $source]
  set text [read $file]
  close $file
  set scale $::corner_cap_scale($corner)
  if {![regsub {\n\*C_UNIT 1 PF} $text "\n*C_UNIT $scale PF" text]} {
    error "scale_spef: $source has no capacitance unit of 1 PF"
  }
  set file [open $target w]
  puts -nonewline $file $text
  close $file
}
