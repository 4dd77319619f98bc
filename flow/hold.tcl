# ------------------------------------------------------------------------------
# hold.tcl
# Hold repair after the clock tree, one mode and corner
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

set mode   [expr {[info exists ::env(HOLD_MODE)]   ? $::env(HOLD_MODE)   : "func"}]
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set libraries [dict create slow $lib_slow typical $lib_typical fast $lib_fast]
if {$mode ni {func shift} || ![dict exists $libraries $corner]} {
    error "hold.tcl: no mode '$mode' or corner '$corner'"
}

# One corner a session, so that the divided clocks take its own latency
read_db      $build_dir/5_cts.odb
read_liberty [dict get $libraries $corner]
read_liberty $sram_lib_runtime

set_dont_use $resizer_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/parasitics.tcl
set_placement_padding -masters $tie_cell -left 1 -right 1

# Parasitics come before the constraints: the port budgets take their
# reference register from the clock arrivals at reading. Read with ideal
# wires, the shift budgets in run 05 counted from a ring register 1.5 ns
# after the mean, and hold from scan_in missed by 0.47 ns at sign-off.
estimate_parasitics -placement
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# The margin covers the change from placement estimates to routed
# parasitics, which took 57 ps from scan paths at typical in run 03
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report_timing.tcl
report_stage_timing 5_cts_${mode}_$corner

write_db $build_dir/5_cts.odb
