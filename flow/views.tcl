# ------------------------------------------------------------------------------
# views.tcl
# Hand-off abstract, netlists, constraints, timing views and parasitics
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

set view_dir $build_dir/views
set corner   $::env(VIEW_CORNER)
set mode     [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
file mkdir $view_dir

if {$mode ni {func shift}} {
    error "VIEW_MODE is '$mode', not func or shift"
}

read_db $build_dir/final.odb

# ==============================================================================
# Corner-free views
# ==============================================================================
if {$corner eq "none"} {
    read_liberty $lib_slow
    read_liberty $sram_lib_runtime

    # The written constraints name the reference register that the port
    # budgets count from, which is chosen from the arrivals at reading
    read_spef $view_dir/${design_name}_slow.spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc $view_dir/${design_name}_$mode.sdc
    if {$mode eq "shift"} {
        exit
    }

    # Abstract
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef.full

    # The writer blocks every layer that the block draws on, met5 too, which
    # would close the chip's met5 routing over the block. met5 carries only
    # the supply straps, and those stand as pins, so its obstruction is dropped.
    set source [open $view_dir/$design_name.lef.full]
    set target [open $view_dir/$design_name.lef w]
    set in_obstruction 0
    set skip 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq "met5"}]
        }
        if {!$skip || !$in_obstruction} {
            puts $target $line
        }
    }
    close $source
    close $target
    file delete $view_dir/$design_name.lef.full

    # Netlists without and with supply pins
    set leaf_cells [list $tap_cell {*}$fill_cells]
    write_verilog -remove_cells $leaf_cells $view_dir/$design_name.v
    write_verilog -remove_cells $leaf_cells -include_pwr_gnd $view_dir/${design_name}_power.v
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
read_liberty [dict get $corner_libs $corner]
read_liberty $sram_lib_runtime

# The timer takes the extracted parasitics only when they are read back in.
# Without that step run 07's models were timed without wires: clk_main
# reached the sync register in 2.25 ns at ss, against 3.03 ns with them.
extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
write_spef $view_dir/${design_name}_$corner.spef
read_spef  $view_dir/${design_name}_$corner.spef

set ::clock_tree_built   1
set ::timing_model_view  1
read_sdc constraints/func.sdc

# The model writer hangs each arc on a port of the arc's clock. clk_adc and
# clk_rd are generated on clock-gate outputs inside the block, so every arc of
# their registers (the lane and readout ports) would be dropped. Without them
# those registers take clk_main through their gates, and their arcs hang on
# clk_main's rising edge with the gate and tree delay counted in. The
# forwarded clocks are removed as well: on their own ports they would give
# lane_clk and rd_clk arcs related to themselves, where the launch from
# clk_main is what the chip needs.
delete_generated_clock [get_clocks {clk_adc clk_rd clk_adc_fwd clk_rd_fwd}]

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $view_dir/${design_name}_$corner.lib
