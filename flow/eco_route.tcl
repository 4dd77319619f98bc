# ------------------------------------------------------------------------------
# eco_route.tcl
# Route the ECO's edits, with antenna repair and fill
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

read_db      $build_dir/7_eco_placed.odb
read_liberty $lib_slow
read_liberty $sram_lib_runtime
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]

# An incremental detailed route of moved cells stopped on pins whose
# access the new neighbours blocked (DRT-1231), so every signal wire is
# routed again from fresh guides
remove_fillers
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1

# Diodes where the detailed routes still break the antenna rules, which
# global routing only estimates, then the changed nets are routed again
for {set round 0} {$round < 3} {incr round} {
    set antenna_nets [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
    if {![string is integer -strict $antenna_nets]} {
        error "check_antennas returned '$antenna_nets', not a count"
    }
    puts "eco_route: antenna round $round, $antenna_nets nets"
    if {$antenna_nets == 0} break
    remove_fillers
    repair_antennas $diode_cell -iterations 5 -ratio_margin 30
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
}

write_db $build_dir/7_eco.odb
