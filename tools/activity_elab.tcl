# ==============================================================================
# activity_elab.tcl
# Elaborated RTL of one level for the activity probes
# ==============================================================================

lassign $argv level out_file
set sources [lrange $argv 2 end]

set threads 4
if {[info exists env(THREADS)]} { set threads $env(THREADS) }
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set kit     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell $kit/sg13g2_stdcell
set sram    $kit/sg13g2_sram

set macros {RM_IHPSG13_1P_512x32_c2_bm_bist}
if {$level eq "fbc_top"} { lappend macros RM_IHPSG13_1P_256x32_c2_bm_bist }

read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The register policy of the release synthesis, so that the registers
# written here are those that its register record names.
set_register_policy keep
set_keep_registers

if {$level eq "fbc_top"} {
  read_rtl -top fbc_top -blackbox fbc_part -ignore_assertions {*}$sources
} else {
  read_rtl -top $level -ignore_assertions {*}$sources
}

set_keep_hierarchy -all

# Each register keeps its enable and data as the source writes them, with
# named signals as wires, one module for each unit.
write_elaborated_rtl -plain_holds -names -keep_hier $out_file
