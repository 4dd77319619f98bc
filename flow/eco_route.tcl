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
set input  [expr {[info exists ::env(ECO_ROUTE_INPUT)]  ? $::env(ECO_ROUTE_INPUT)  : "7_eco_placed"}]
set output [expr {[info exists ::env(ECO_ROUTE_OUTPUT)] ? $::env(ECO_ROUTE_OUTPUT) : "7_eco"}]
read_db      $build_dir/$input.odb
read_liberty $lib_slow
read_liberty $sram_lib_runtime
set block [ord::get_db_block]

# ==============================================================================
# Detailed routing and antennas
# ==============================================================================
source flow/route_antennas.tcl
utl::teeStringBegin
set stopped [catch {route_with_antennas eco_route $report_dir/${output}_drc.rpt $report_dir/${output}_antennas.rpt} message]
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
    write_db $build_dir/${output}_retry.odb
    puts "eco_route: retry"
    exit 3
}

write_db $build_dir/$output.odb
