# ------------------------------------------------------------------------------
# route_antennas.tcl
# Detailed routing with antenna repair rounds
# ------------------------------------------------------------------------------

# Global routing writes the database's gcell grid from the die origin,
# whatever its own origin, and detailed routing reads that grid, so it is
# set again before each detailed route (see settings.tcl)
proc set_gcell_grid {} {
    global gcell_origin
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    set step  [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]
    set die   [$block getDieArea]
    lassign $gcell_origin origin_x origin_y
    $grid resetGrid
    $grid addGridPatternX $origin_x [expr {([$die xMax] - $origin_x) / $step + 1}] $step
    $grid addGridPatternY $origin_y [llength $lines_y] $step
    puts "gcell grid: x from $origin_x, [expr {([$die xMax] - $origin_x) / $step + 1}] lines of $step"
    align_guides $origin_x $step
}

# global_route -end_incremental and repair_antennas write every net's guides
# again from the die origin, whatever the origin of the first global route.
# In run 19 the detailed router then read guides a fraction of a gcell off
# its grid, each widened into the gcell beside it, and wires left in the
# SRAM ring columns held met4 shorts to the end. A full global route from
# the origin gives the same guides shifted by the origin, so guides off the
# grid are shifted by it.
proc align_guides {origin_x step} {
    set moved 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {([$box xMin] - $origin_x) % $step == 0} continue
            if {[$box xMin] % $step != 0} {
                error "align_guides: guide of [$net getName] at x [$box xMin] is on neither grid"
            }
            set shifted [odb::Rect]
            $shifted init [expr {[$box xMin] + $origin_x}] [$box yMin] [expr {[$box xMax] + $origin_x}] [$box yMax]
            set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $shifted [$guide isCongested]]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
            $copy setIsJumper [$guide isJumper]
            odb::dbGuide_destroy $guide
            incr moved
        }
    }
    puts "gcell grid: $moved guides shifted by $origin_x onto the grid"
}

# Antenna repair adds diodes to kept nets too. dont_touch keeps the spare
# clusters' tie nets and the revision nets from buffering and resizing, and a
# diode does neither, but the repair stops on such a net (ODB-0373), so the
# mark is lifted around it and set again.
proc repair_antennas_kept {} {
    global diode_cell
    set kept {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept $net
        }
    }
    repair_antennas $diode_cell -iterations 5 -ratio_margin 30
    foreach net $kept {
        $net setDoNotTouch 1
    }
}

# Diodes where the detailed routes still break the antenna rules, which
# global routing only estimates, then the changed nets are routed again.
# Fill makes way for the diodes and goes back after them.
proc route_with_antennas {label drc_report antenna_report} {
    global diode_cell fill_cells
    set_gcell_grid
    detailed_route -output_drc $drc_report -verbose 1
    for {set round 0} {$round < 3} {incr round} {
        set antenna_nets [check_antennas -report_file $antenna_report]
        if {![string is integer -strict $antenna_nets]} {
            error "check_antennas returned '$antenna_nets', not a count"
        }
        puts "$label: antenna round $round, $antenna_nets nets"
        if {$antenna_nets == 0} break
        remove_fillers
        repair_antennas_kept
        filler_placement $fill_cells
        global_connect
        set_gcell_grid
        detailed_route -output_drc $drc_report -verbose 1
    }
}
