# ------------------------------------------------------------------------------
# eco_route.tcl
# Detailed routing and antenna repair of the ECO
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

# The router can stop on a pin that it finds without access (DRT-1231), on
# a net that the ECO did not touch. That pin's nets then lose their wires,
# the database is saved, and the Makefile runs this script again in a new
# session. In run 05, routing again in the stopped session stalled at 1,932
# violations, and at 3,955 in a trial on the same database.
set input [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "7_eco_placed"}]
read_db      $build_dir/$input.odb
read_liberty $lib_slow
read_liberty $sram_lib_runtime
set block [ord::get_db_block]

# ==============================================================================
# Detailed routing
# ==============================================================================
utl::teeStringBegin
set stopped [catch {detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1} message]
set route_log [utl::teeStringEnd]

if {$stopped} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0} {
        error "eco_route: detailed route stopped: $message"
    }
    foreach {match pin_name} $pins {
        set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco_route: no cell $inst_name for DRT-1231"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco_route: stopped at $pin_name, its cell's nets lose their wires"
    }
    write_db $build_dir/7_eco_retry.odb
    puts "eco_route: retry"
    exit 3
}

# ==============================================================================
# Antennas
# ==============================================================================

# Diodes where the new routes break the antenna rules, then those nets again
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
