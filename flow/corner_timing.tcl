# ------------------------------------------------------------------------------
# corner_timing.tcl
# Stage timing at one corner from a SPEF
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

set stage  $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set mode   [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
set corner_libs [dict create slow $lib_slow typical $lib_typical fast $lib_fast]
if {![dict exists $corner_libs $corner]} {
    error "TIMING_CORNER is '$corner', not slow, typical or fast"
}

read_db      $build_dir/$stage.odb
source flow/net_names.tcl
read_liberty [dict get $corner_libs $corner]
read_liberty $sram_lib_runtime

# Parasitics from extract.tcl's SPEF, as sign-off reads them. An extraction
# in this session is kept in the database and never reaches the timer: on
# run 07's ECO database 51,589 drivers stayed unannotated and hold at ff read
# -0.205 ns on pin loads alone, against +0.013 ns from the SPEF.
read_spef $build_dir/${stage}_$corner.spef

# The mode's constraints as sign-off reads them, after the parasitics,
# since the port budgets take their reference register from the arrivals
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source flow/report_timing.tcl
report_stage_timing ${stage}_${mode}_$corner
