# ------------------------------------------------------------------------------
# patch_repair.tcl
# Timing repair of the patch, one mode and corner
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

set mode   $::env(REPAIR_MODE)
set corner $::env(REPAIR_CORNER)
set input  $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
set spef   $::env(REPAIR_SPEF)
set libraries [dict create slow $lib_slow fast $lib_fast]
if {$mode ni {func shift} || ![dict exists $libraries $corner]} {
    error "patch_repair: no mode '$mode' or corner '$corner'"
}

# One corner a session, so that the divided clocks take its own latency
read_db      $build_dir/$input.odb
read_liberty [dict get $libraries $corner]
read_liberty $sram_lib_runtime
set block [ord::get_db_block]

set_dont_use $resizer_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [dict get $layer_capacitance $layer]
}
set_wire_rc -signal -layer met2
set_wire_rc -clock  -layers {met3 met4}
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics are the patched layout's, extracted, and come before the
# constraints, whose port budgets take their reference register from the
# arrivals at reading (see hold.tcl). The few nets that an earlier session
# made or changed have pin loads only: with placement estimates read first,
# repair stopped at EST-0104 (inconsistent parasitics state).
read_spef $build_dir/$spef
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

proc slack_line {} {
    return [format "setup %.3f ns, hold %.3f ns" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts "patch_repair: $mode $corner on $input, [slack_line]"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Cells that the patch and this stage's sessions added, which repair may
# size and place anew
set own_cells [dict create]
set handle [open $build_dir/${input}_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set own_cells $name 1
}
close $handle
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}
global_route -start_incremental

# ==============================================================================
# Ring clock balance
# ==============================================================================
if {$mode eq "func" && $corner eq "slow"} {
    source flow/ring_balance.tcl
}

# ==============================================================================
# Repair
# ==============================================================================

# Slew and load at the slow corner, setup, then hold with the ECO's margin.
# Repair may size a cell only to one of the same footprint and may remove
# no buffer, so that no cell of the base moves or goes. test_mode is held by
# case analysis, which repair would skip (see place.tcl).
unset_case_analysis [get_ports test_mode]
if {$corner eq "slow"} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -match_cell_footprint
}
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -match_cell_footprint
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal -match_cell_footprint
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 1 [get_ports test_mode]
}

# ==============================================================================
# Placement
# ==============================================================================

# New cells go into the fill beside the place that repair gave them. A
# resized cell leaves fill in its old place and goes into the fill nearby.
source flow/patch_place.tcl
index_fill_rows
set added   0
set resized {}
set moved   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
        lappend moved $inst
    }
}

# Placing a cell destroys fill cells, so the cells to place are listed first
foreach inst $moved {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master_name
        # A base cell keeps its place, and so its size unless the new one
        # has the same width. Holding the base cells dont_touch instead
        # would stop hold repair, which reconnects their input pins.
        if {![dict exists $own_cells $name]} {
            set old_master [[ord::get_db] findMaster $master_name]
            if {[$old_master getWidth] != [[$inst getMaster] getWidth]} {
                puts "patch_repair: base cell $name kept at $master_name, not [[$inst getMaster] getName]"
                $inst swapMaster $old_master
                continue
            }
            lappend resized $name
            continue
        }
        lappend resized $name
        lassign $location x y
        set old_width [[[ord::get_db] findMaster $master_name] getWidth]
        set orient [$inst getOrient]
        $inst setPlacementStatus NONE
        fill_gap $y $x [expr {$x + $old_width}] $orient
    } else {
        dict set own_cells $name 1
        incr added
    }
    lassign [$inst getLocation] x y
    place_in_fill $inst $x $y
}
puts "patch_repair: $added cells added, [llength $resized] resized: $resized"
check_placement -verbose

set handle [open $build_dir/${output}_cells.txt w]
puts $handle [join [lsort [dict keys $own_cells]] "\n"]
close $handle

# ==============================================================================
# Reroute
# ==============================================================================
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {![dict exists $before $inst_name] || $inst_name in $resized} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "patch_repair: $changed nets to route"
global_route -end_incremental -congestion_report_file $report_dir/${output}_congestion.rpt
global_connect

# Timing straight after hold repair stopped OpenROAD (signal 11 in
# Search::arrivalsChanged). With the parasitics read again, as eco.tcl does
# after legalization, it holds.
estimate_parasitics -placement
read_spef $build_dir/$spef
puts "patch_repair: $mode $corner at the end, [slack_line]"
write_db $build_dir/$output.odb
