# ------------------------------------------------------------------------------
# route_antennas.tcl
# Detailed routing with antenna repair rounds
# ------------------------------------------------------------------------------

# Diodes where the detailed routes still break the antenna rules, which
# global routing only estimates, then the changed nets are routed again.
# Fill makes way for the diodes and goes back after them.
proc route_with_antennas {label drc_report antenna_report} {
    global diode_cell fill_cells
    detailed_route -output_drc $drc_report -verbose 1
    for {set round 0} {$round < 3} {incr round} {
        set antenna_nets [check_antennas -report_file $antenna_report]
        if {![string is integer -strict $antenna_nets]} {
            error "check_antennas returned '$antenna_nets', not a count"
        }
        puts "$label: antenna round $round, $antenna_nets nets"
        if {$antenna_nets == 0} break
        remove_fillers
        repair_antennas $diode_cell -iterations 5 -ratio_margin 30
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $drc_report -verbose 1
    }
}
