# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, pin, layer and scan targets of the placed design
# ------------------------------------------------------------------------------
source flow/settings.tcl

set placed_path    [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$build_dir/4_place.odb"}]
set floorplan_path [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build_dir/2_floorplan.odb"}]
foreach path [list $placed_path $floorplan_path] {
    if {![file exists $path]} {
        puts "FAIL missing database $path"
        exit 1
    }
}

set failures 0
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS %-22s %s" $name $detail]
    } else {
        puts [format "FAIL %-22s %s" $name $detail]
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ==============================================================================
# Utilization at floorplan
# ==============================================================================

# Cells (taps aside) and macros over the core, read from the floorplan database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_db getDbuPerMicron]
set used_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} continue
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$floorplan_block getCoreArea]
set die  [$floorplan_block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# The outline is fixed: release 1.3's core, with 22 sites and 4 rows of die
# margin. It was sized for 46% utilization, which should still hold to a point.
set sizing_utilization 0.46
set site_width [expr {[[[$floorplan_db getTech] findLayer li1] getPitchX] / double($dbu)}]
set margin_x   [expr {22 * $site_width}]
set margin_y   [expr {4 * $row_height}]
set outline_wrong {}
foreach {name value expected} [list \
        "core width"  [microns [$core dx]] $core_width \
        "core height" [microns [$core dy]] $core_height \
        "die width"   [microns [$die dx]]  [expr {$core_width + 2 * $margin_x}] \
        "die height"  [microns [$die dy]]  [expr {$core_height + 2 * $margin_y}]] {
    if {abs($value - $expected) > 0.001} {
        lappend outline_wrong [format "%s %.2f um, not %.2f" $name $value $expected]
    }
}
verdict outline [expr {![llength $outline_wrong]}] \
    [format "core %.2f x %.2f um, die %.2f x %.2f um %s" [microns [$core dx]] [microns [$core dy]] \
        [microns [$die dx]] [microns [$die dy]] [join $outline_wrong ", "]]
set utilization [expr {$used_area / $core_area}]
verdict utilization [expr {abs($utilization - $sizing_utilization) <= 0.01}] \
    [format "%.2f %% at floorplan, outline sized for %.0f %%" [expr {100 * $utilization}] [expr {100 * $sizing_utilization}]]
odb::dbDatabase_destroy $floorplan_db

# ==============================================================================
# Placed design
# ==============================================================================
read_db $placed_path
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set grid  [$tech getManufacturingGrid]

# ==============================================================================
# Macros
# ==============================================================================
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
verdict macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"

# Orientation by role: page B upright, page A mirrored, gain tables upright
set wrong {}
foreach inst $macros {
    set name   [string map {\\ ""} [$inst getName]]
    set orient [$inst getOrient]
    if {[string match *u_page_a.* $name]} {
        set expected MX
    } elseif {[string match *u_page_b.* $name] || [string match u_gain_* $name]} {
        set expected R0
    } else {
        set expected unknown
    }
    if {$orient ne $expected} {
        lappend wrong "$name $orient (expected $expected)"
    }
}
verdict macro_orientation [expr {![llength $wrong]}] [join $wrong ", "]

# Grid, SRAM top edge, spacing, core edges
set wrong {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend wrong "$name off the manufacturing grid"
    }
    set top [expr {([microns [$box yMax]] - $sram_top_offset) / $sram_top_pitch}]
    if {abs($top - round($top)) > 1e-6} {
        lappend wrong "$name top edge not 0.8 um above a multiple of 6.9 um"
    }
    foreach {gap edge} [list \
            [expr {[$box xMin] - [$core xMin]}] west  [expr {[$core xMax] - [$box xMax]}] east \
            [expr {[$box yMin] - [$core yMin]}] south [expr {[$core yMax] - [$box yMax]}] north] {
        if {$gap < 0 || ($gap > 0 && [microns $gap] < $tap_distance)} {
            lappend wrong [format "%s %.2f um from the %s core edge" $name [microns $gap] $edge]
        }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set dx [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set dy [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        if {max($dx, $dy) < round($sram_spacing * $dbu)} {
            lappend wrong [format "%s %.1f um from %s" $name [microns [expr {max($dx, $dy)}]] [$other getName]]
        }
    }
}
verdict macro_positions [expr {![llength $wrong]}] [join [lrange $wrong 0 5] ", "]

# No standard cell inside a macro's halo
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            lappend intruders "[$cell getName] near [$inst getName]"
        }
    }
}
verdict macro_halos [expr {![llength $intruders]}] "[llength $intruders] cells inside a halo [lrange $intruders 0 2]"

# ==============================================================================
# Pins
# ==============================================================================
proc expected_side {name} {
    if {[regexp {^lane_} $name]} { return south }
    if {[regexp {^rd_} $name]} { return east }
    if {[regexp {^(cfg_|clk_cfg$|rst_cfg_n$)} $name]} { return north }
    if {[regexp {^(clk_main|rst_main_n|sync|test_mode|scan_)} $name]} { return west }
    if {$name in {VPWR VGND}} { return supply }
    return unknown
}

# CHECK_TOP_LAYER lowers the top signal layer, to see the check fail
set top_signal_layer [expr {[info exists ::env(CHECK_TOP_LAYER)] ? $::env(CHECK_TOP_LAYER) : "met4"}]
set top_signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set wrong {}
set too_high {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set expected [expected_side $name]
    if {$expected eq "supply"} continue
    incr pin_count
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getRoutingLevel]
    if {$layer > $top_signal_level} {
        lappend too_high "$name on [[$box getTechLayer] getName]"
    }
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    if {$side ne $expected} {
        lappend wrong "$name $side (expected $expected)"
    }
    if {$name eq "clk_main"} {
        set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]
        if {[microns $offset] > 0.02 * [microns [$die dy]]} {
            lappend wrong [format "clk_main %.1f um from mid-height" [microns $offset]]
        }
    }
}
verdict pin_sides [expr {![llength $wrong] && $pin_count > 0}] "$pin_count pins [lrange $wrong 0 5]"

# ==============================================================================
# Layers
# ==============================================================================

# Signals on met1 to met4: the flow's settings, the pins and any signal wire
foreach setting [list $signal_layers $clock_layers $pin_layer_horizontal $pin_layer_vertical] {
    set top [lindex [split $setting -] end]
    if {[[$tech findLayer $top] getRoutingLevel] > $top_signal_level} {
        lappend too_high "setting $setting"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # Decoder operations 0 to 3, 6 and 7 (path, junction, short, virtual
    # wire, via, technology via) set the layer; 12 ends the wire
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set operation [$decoder next]] != 12} {
        if {$operation ni {0 1 2 3 6 7}} continue
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_level} {
            lappend too_high "[$net getName] on [$layer getName]"
            break
        }
    }
}
verdict signal_layers [expr {![llength $too_high]}] [join [lrange $too_high 0 5] ", "]

# Supply pins on the grid's top layer
set wrong {}
foreach net_name [list $power_net $ground_net] {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        lappend wrong "$net_name has no pin"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne "met5"} {
        lappend wrong "$net_name pin on [[$box getTechLayer] getName]"
    }
}
verdict supply_pins [expr {![llength $wrong]}] [join $wrong ", "]

# ==============================================================================
# Scan chains
# ==============================================================================

# Trace each chain back from scan_out through SCD to its scan_in port

# Port that drives a net through buffers, or "" when there is none
proc port_source {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set inputs {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend inputs [$input getNet]
                }
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [lindex $inputs 0]
    }
    return ""
}

# Spare flops join no chain until a metal change uses one
set scan_flops  0
set spare_flops 0
foreach inst $cells {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
set chains 0
set chained 0
set wrong {}
set lengths {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
        if {$net eq "NULL"} {
            lappend wrong "chain $chain open"
            break
        }
        set at_input 0
        foreach term [$net getBTerms] {
            if {[$term getName] eq "scan_in\[$chain\]"} {
                set at_input 1
            }
        }
        if {$at_input} {
            break
        }
        # Buffers that repair put on a chain link are stepped through
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            lappend wrong "chain $chain link [$net getName] has no driver"
            break
        }
        # The scan_out gate passes its A input only while scan_en is high
        if {[[$driver getMaster] getName] eq $scan_out_gate_cell} {
            if {[port_source [[$driver findITerm B] getNet]] ne "scan_en"} {
                lappend wrong "chain $chain gate [$driver getName] not enabled by scan_en"
                break
            }
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[$driver findITerm SCD] eq "NULL"} {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            if {[llength $inputs] != 1} {
                lappend wrong "chain $chain passes [$driver getName]"
                break
            }
            set net [lindex $inputs 0]
            continue
        }
        if {$last eq ""} {
            set last [$driver getName]
        }
        incr length
        if {$length > $scan_flops} {
            lappend wrong "chain $chain loops"
            break
        }
        set net [[$driver findITerm SCD] getNet]
    }
    if {$last ne "" && [string match *stage_1* $last]} {
        lappend wrong "chain $chain ends on $last"
    }
    incr chains
    incr chained $length
    lappend lengths $length
}
verdict scan_chain_count [expr {$chains == $scan_chain_count}] "$chains chains"
verdict scan_chains [expr {![llength $wrong] && $chained == $scan_flops}] \
    "$chained of $scan_flops scan flops chained ($spare_flops spare flops apart), lengths [lsort -integer -unique $lengths] [lrange $wrong 0 3]"

# ==============================================================================
# Verdict
# ==============================================================================
if {$failures} {
    puts "FAIL check_floorplan: $failures checks failed"
    exit 1
}
puts "PASS check_floorplan"
