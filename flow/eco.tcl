# ------------------------------------------------------------------------------
# eco.tcl
# Slew, load and hold repair on the routed database
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

# The first round repairs the routed database. Each later round reads the
# previous round's routed and extracted result, since rerouting moves the
# slew: in run 07 a net that read 190 fF on the 6_route SPEF read 221 fF at
# sign-off after the ECO's routing, 1.018 ns at ss.
set input      [expr {[info exists ::env(ECO_INPUT)]  ? $::env(ECO_INPUT)  : "6_route"}]
set round      [expr {[info exists ::env(ECO_ROUND)]  ? $::env(ECO_ROUND)  : 1}]
set last_round [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]

# The slow corner alone, where slew and the worst hold misses lie. With all
# three corners in one session a divided clock took the slow latency at the
# fast corner too and showed hold misses of 2 ns that sign-off, one corner
# a run, does not find.
read_db $build_dir/$input.odb
source flow/net_names.tcl
read_liberty $lib_slow
read_liberty $sram_lib_runtime

# Parasitics before the constraints, whose port budgets take their
# reference register from the arrivals at reading (see hold.tcl)
set spef_file $build_dir/${input}_slow.spef
read_spef $spef_file
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set_dont_use $resizer_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/parasitics.tcl
set_placement_padding -masters $tie_cell -left 1 -right 1
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

proc violation_counts {} {
    return [format "%d slew, %d capacitance, hold slack %.3f ns" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts "eco: round $round on $input, [violation_counts]"

# ==============================================================================
# Slew target
# ==============================================================================

# Pins over the repair's own slew target, worst first, with their nets
set max_transition 1.0
set slew_target    [expr {(1.0 - $eco_slew_margin / 100.0) * $max_transition}]
proc slew_over_target {} {
    global max_transition slew_target
    set_max_transition $slew_target [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set report [sta::redirect_string_end]
    set_max_transition $max_transition [current_design]

    set over {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin_name limit slew slack]} continue
        if {[llength [set pin [get_pins -quiet $pin_name]]] == 1} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [set port [get_ports -quiet $pin_name]]] == 1} {
            set net [get_nets -quiet -of_objects $port]
        } else {
            error "eco: no pin or port $pin_name in the slew report"
        }
        if {[llength $net] != 1} {
            error "eco: no net at $pin_name in the slew report"
        }
        lappend over [list [get_full_name $net] $pin_name $slew [sta::sta_to_db_net $net]]
    }
    return $over
}

# Nets over the target, each with its worst pin
proc report_nets_over_target {label} {
    global slew_target
    set nets [dict create]
    foreach entry [slew_over_target] {
        lassign $entry net_name pin_name slew
        if {![dict exists $nets $net_name] || $slew > [lindex [dict get $nets $net_name] 1]} {
            dict set nets $net_name [list $pin_name $slew]
        }
    }
    dict for {net_name worst} $nets {
        puts [format "eco: %s, %s over the %.3f ns slew target, %.3f ns at %s" \
            $label $net_name $slew_target [lindex $worst 1] [lindex $worst 0]]
    }
    puts [format "eco: %s, %d nets over the %.3f ns slew target" $label [dict size $nets] $slew_target]
    return [dict size $nets]
}

# Later rounds repair only where the previous round's routed result is
# over the target. The check after the last round names every net left over
# it and ends the stage, so that sign-off judges the layout against the
# limit itself.
if {$round > 1} {
    set over_count [report_nets_over_target "round $round on the routed result"]
    if {$over_count == 0} {
        puts "eco: round $round, no net over the slew target"
        exit
    }
    if {$round > $last_round} {
        puts "eco: round $round, $over_count nets left over the slew target after $last_round rounds"
        exit
    }
}

# ==============================================================================
# Repair
# ==============================================================================

# Location and master of every cell, and the pins of every net, before the
# repair, to find the cells that moved and the nets that changed
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $snapshot
}
set before [placement_snapshot]
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

remove_fillers
global_route -start_incremental -grid_origin $gcell_origin

# The first round pads the clock branches that the routes left early
if {$round == 1} {
    source flow/clock_trim.tcl
}

# test_mode is held by case analysis, which repair would skip (see place.tcl)
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports test_mode]
if {$round == 1} {
    repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
}

# A buffer beside an SRAM pin: on an output it drives the rest of the net,
# on an input it takes the pin alone
set macro_pin_buffer sky130_fd_sc_hd__buf_4
set macro_buffers    0
proc buffer_macro_pin {inst_name pin_name} {
    global block macro_pin_buffer macro_buffers
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ {\[} ] {\]}} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
        error "eco: no net at $inst_name/$pin_name"
    }
    set iterm   [$inst findITerm $pin_name]
    set far_net [$iterm getNet]
    set name    "macro_pin_buffer_[incr macro_buffers]"
    set pin_net [odb::dbNet_create $block "${name}_net"]
    set buffer  [odb::dbInst_create $block [[ord::get_db] findMaster $macro_pin_buffer] $name]
    $iterm disconnect
    $iterm connect $pin_net
    if {[$iterm isOutputSignal]} {
        [$buffer findITerm A] connect $pin_net
        [$buffer findITerm X] connect $far_net
    } else {
        [$buffer findITerm A] connect $far_net
        [$buffer findITerm X] connect $pin_net
    }
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
}

# Repair leaves SRAM outputs over their 27.6 fF load limit, and SRAM inputs
# at the slew limit: addr0[6] of a page A macro read 1.002 ns at ss in run
# 06. Both are taken from a tenth inside the limit. Outputs were taken at
# the limit itself until run 10, where sign-off's extraction read 28.2 fF
# on dout1[20] of a gain macro that this step had left alone.
set sram_load_limit 0.02756
set_max_capacitance [expr {0.9 * $sram_load_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set capacitance_report [sta::redirect_string_end]
set_max_capacitance 1.0 [current_design]
set_max_transition [expr {0.9 * $max_transition}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition $max_transition [current_design]

# SRAM pins take their buffers in the first round only, since a second
# buffer would go between the pin and the first
set buffered {}
foreach line [split "$capacitance_report\n$slew_report" "\n"] {
    if {![regexp {^(\S+u_macro)/((?:dout[01]|addr[01]|din0|wmask0)\[\d+\]|csb[01]|web0)\s} $line -> inst_name pin_name]} continue
    if {$round > 1 || "$inst_name/$pin_name" in $buffered} continue
    lappend buffered "$inst_name/$pin_name"
    buffer_macro_pin $inst_name $pin_name
}
puts "eco: $macro_buffers buffers at SRAM pins"

# Only new and resized cells move; every cell as placed in the reference
# is locked
proc legalize {reference} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $reference $name]} continue
        if {[dict get $reference $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize $before

# Legalization can carry a new buffer far from the wire that repair put it
# on: in run 06 a clkbuf_1 ended 270 um down a column channel and drove
# 125 fF to a port buffer, 2.3 ns of slew at ss. A second repair sees the
# moved cells on placement estimates, the rest on the extracted parasitics.
set legalized [placement_snapshot]
estimate_parasitics -placement
read_spef $spef_file
puts "eco: after legalization, [violation_counts]"
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports test_mode]

# Repair leaves buffers that drive a long wire into a slew over the target
# at the far pins: on run 07's routed database place5601 (buf_6) still gave
# 1.006 ns at the port buffer of rd_data[20] after both repairs. Such
# drivers are sized up.
set upsize_buffer sky130_fd_sc_hd__buf_12
set upsized {}
# The timer's net names drop the escapes of the database's names, so the
# database net comes from the timer's net itself
foreach entry [slew_over_target] {
    set net [lindex $entry 3]
    if {$net eq "NULL" || $net eq ""} {
        error "eco: no net [lindex $entry 0] in the database"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[$driver getName] in $upsized || ![regexp {^sky130_fd_sc_hd__buf_[1-8]$} [[$driver getMaster] getName]]} continue
        $driver swapMaster [[ord::get_db] findMaster $upsize_buffer]
        lappend upsized [$driver getName]
    }
}
puts "eco: [llength $upsized] drivers sized up to $upsize_buffer"

# A net whose loads lie beyond an SRAM is estimated straight over the macro,
# where no buffer can stand, and routed round it. In the trial on run 19's
# database the clock-gate enable net10485 ran 1.5 mm round page B of group 1
# on met1 and met2 and gave 1.18 ns at its gates after every repair. Such a
# net gets a repeater halfway along its global route, which drives the loads
# beyond that point.
set repeater_buffer  sky130_fd_sc_hd__buf_8
set repeater_reach   20
set repeater_index   0
proc gcell_of {x y} {
    return [list [expr {$x / 6900}] [expr {$y / 6900}]]
}
proc pin_gcell {iterm} {
    set box [$iterm getBBox]
    return [gcell_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc route_repeater {net} {
    global block repeater_buffer repeater_reach repeater_index
    set cells [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set x [expr {[$box xMin] + 3450}]} {$x < [$box xMax]} {incr x 6900} {
            for {set y [expr {[$box yMin] + 3450}]} {$y < [$box yMax]} {incr y 6900} {
                dict set cells [gcell_of $x $y] 1
            }
        }
    }
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![dict size $cells]} {
        return 0
    }

    # Breadth-first walk of the route from the driver's gcell
    set start [pin_gcell $driver]
    dict set cells $start 1
    set distance [dict create $start 0]
    set parent   [dict create]
    set queue    [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        lassign $cell ix iy
        foreach next [list [list [expr {$ix + 1}] $iy] [list [expr {$ix - 1}] $iy] \
                           [list $ix [expr {$iy + 1}]] [list $ix [expr {$iy - 1}]]] {
            if {![dict exists $cells $next] || [dict exists $distance $next]} continue
            dict set distance $next [expr {[dict get $distance $cell] + 1}]
            dict set parent   $next $cell
            lappend queue $next
        }
    }
    set far      ""
    set far_hops 0
    foreach load $loads {
        set cell [pin_gcell $load]
        if {![dict exists $distance $cell]} continue
        if {[dict get $distance $cell] > $far_hops} {
            set far      $cell
            set far_hops [dict get $distance $cell]
        }
    }
    if {$far_hops < $repeater_reach} {
        return 0
    }

    # Halfway point, and the loads beyond it
    set half [expr {$far_hops / 2}]
    set middle $far
    while {[dict get $distance $middle] > $half} {
        set middle [dict get $parent $middle]
    }
    set beyond {}
    foreach load $loads {
        set cell [pin_gcell $load]
        if {[dict exists $distance $cell] && [dict get $distance $cell] > $half} {
            lappend beyond $load
        }
    }
    set name "slew_repeater_[incr repeater_index]"
    while {[$block findInst $name] ne "NULL"} {
        set name "slew_repeater_[incr repeater_index]"
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $repeater_buffer] $name]
    set output   [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $output
    foreach load $beyond {
        $load disconnect
        $load connect $output
    }
    lassign $middle ix iy
    $repeater setLocation [expr {$ix * 6900 + 3450}] [expr {$iy * 6900 + 3450}]
    $repeater setPlacementStatus PLACED
    puts [format "eco: %s on %s, %d gcells from the driver to the farthest load, %d loads beyond gcell %d %d" \
        $name [$net getName] $far_hops [llength $beyond] $ix $iy]
    return 1
}
set repeated {}
set repeater_count 0
foreach entry [slew_over_target] {
    set net [lindex $entry 3]
    if {[$net getName] in $repeated} continue
    lappend repeated [$net getName]
    incr repeater_count [route_repeater $net]
}
puts "eco: $repeater_count route repeaters"

legalize $legalized
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set changed $name $net
    }
}
# Every DRT-1231 stop of runs 05 to 17 was on a scan flop's reset pin, on
# a wire that an earlier session cut flush at a gcell line over the pin's
# last 55 nm (see settings.tcl). The grid now keeps off those places, and
# the reset nets are still routed again, as a guard.
set reset_nets 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![dict exists $changed [$net getName]]} {
        dict set changed [$net getName] $net
        incr reset_nets
    }
}
puts "eco: $reset_nets reset nets"

foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: after repair, [violation_counts], [dict size $changed] nets to route"
set estimate_count [report_nets_over_target "round $round after repair, on estimates"]

# A later round whose repair leaves as many nets over the target ends the
# stage on the previous round's routed result. In run 09 rounds 2 and 3
# each rerouted 220 nets in about 25 minutes and mended none of three.
if {$round > 1 && $estimate_count >= $over_count} {
    puts "eco: round $round, $over_count nets left over the slew target, which its repair does not reduce"
    exit
}
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt

# Fill goes in before detailed routing, which eco_route.tcl runs in
# sessions of its own
filler_placement $fill_cells
global_connect
write_db $build_dir/7_eco_placed.odb
