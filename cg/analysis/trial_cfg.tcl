# ==============================================================================
# trial_cfg.tcl
# Partition settings with a placement trial on top
# ==============================================================================

# Stands for flow/fbc_part.cfg.tcl in a scratch working folder, so that the
# flow's own stage scripts run unchanged on scratch copies.
source $::env(PROJECT_DIR)/flow/fbc_part.cfg.tcl

set threads 4

if {[info exists ::env(PLACE_TRIAL)] && $::env(PLACE_TRIAL) ne ""} {
  source $::env(PLACE_TRIAL)
}
