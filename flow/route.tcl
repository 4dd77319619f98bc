# ------------------------------------------------------------------------------
# route.tcl
# Global routing, antenna repair, fill and detailed routing
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

# Slow corner only; corner_timing.tcl reports the fast corner
read_db      $build_dir/5_cts.odb
read_liberty $lib_slow
read_liberty $sram_lib_runtime

set_dont_use $resizer_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/parasitics.tcl
set_placement_padding -masters $tie_cell -left 1 -right 1

# ==============================================================================
# Global routing
# ==============================================================================

# Lower layers give up more of their tracks to pin access
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -grid_origin $gcell_origin -congestion_iterations 50 -congestion_report_file $report_dir/6_congestion.rpt -verbose

# ==============================================================================
# Repair on the global routes
# ==============================================================================

# Routed nets run longer than placement's estimate. In run 03 the drain's
# header registers drove 270 fF against 102 fF, and the SRAM outputs 84 fF
# against 27.6 fF. test_mode is held by case analysis, which repair would
# skip (see place.tcl). After a repair to the limit itself, run 05's
# extracted slews at the slow corner reached 1.59 ns against 1.0 on 153
# nets, most of them driven by placement's repair buffers, so the repair
# aims below the limit.
estimate_parasitics -global_routing
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
global_route -start_incremental -grid_origin $gcell_origin
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair.rpt
check_placement -verbose

# ==============================================================================
# Antennas
# ==============================================================================
source flow/route_antennas.tcl
repair_antennas_kept
check_placement -verbose

# ==============================================================================
# Timing at global route
# ==============================================================================
estimate_parasitics -global_routing
source flow/report_timing.tcl
report_stage_timing 6_global_route_slow

# ==============================================================================
# Fill
# ==============================================================================

# Decap and fill go in before detailed routing, so the router sees them
filler_placement $fill_cells
global_connect
check_placement -verbose

# ==============================================================================
# Detailed routing
# ==============================================================================
route_with_antennas route $report_dir/6_route_drc.rpt $report_dir/6_route_antennas.rpt

# Timing of the routed database comes from corner_timing.tcl, in sessions
# that extract it afresh
write_db $build_dir/6_route.odb
