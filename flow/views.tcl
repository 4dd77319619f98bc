# ------------------------------------------------------------------------------
# views.tcl
# Hand-off abstract, netlist, constraints, timing views and parasitics
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

set view_dir $build_dir/views
set corner   $::env(VIEW_CORNER)
file mkdir $view_dir

# ==============================================================================
# Corner-free views
# ==============================================================================
if {$corner eq "none"} {
    read_db $build_dir/final.odb
    read_liberty $lib_slow
    read_liberty $sram_lib_runtime

    # The written constraints name the reference register that the port
    # budgets count from, which is chosen from the arrivals at reading
    extract_parasitics -ext_model_file [dict get $extraction_rules slow]
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
    write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $view_dir/$design_name.v
    write_sdc $view_dir/$design_name.sdc
    exit
}

# ==============================================================================
# Timing view and parasitics of one corner
# ==============================================================================

# One corner a session: with several loaded, a fast view takes the slow
# corner's clock-to-output times and hides hold misses at the next level.
set corner_libs [dict create slow $lib_slow fast $lib_fast typical $lib_typical]
if {![dict exists $corner_libs $corner]} {
    error "VIEW_CORNER is '$corner', not none, slow, fast or typical"
}
read_db $build_dir/final.odb
read_liberty [dict get $corner_libs $corner]
read_liberty $sram_lib_runtime

extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
set ::clock_tree_built   1
set ::timing_model_view  1
read_sdc constraints/func.sdc
write_spef $view_dir/${design_name}_$corner.spef
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $view_dir/${design_name}_$corner.lib
