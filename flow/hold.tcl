# ------------------------------------------------------------------------------
# hold.tcl
# Hold repair at the fast corner after the clock tree
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

# The fast corner alone, so that the divided clocks take its own latency
read_db      $build_dir/5_cts.odb
read_liberty $lib_fast
read_liberty $sram_lib_runtime

set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set_dont_use $resizer_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer {met3 met4} {
    set_layer_rc -layer $layer \
        -resistance  [dict get $clock_wire_resistance $layer] \
        -capacitance [dict get $clock_wire_capacitance $layer]
}
set_wire_rc -signal -layer met2
set_wire_rc -clock  -layers {met3 met4}
set_placement_padding -masters $tie_cell -left 1 -right 1

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03 -allow_setup_violations
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report_timing.tcl
report_stage_timing 5_cts_fast

write_db $build_dir/5_cts.odb
