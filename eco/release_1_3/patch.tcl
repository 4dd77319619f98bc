# ------------------------------------------------------------------------------
# patch.tcl
# Functional patch of the base's final database
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

read_db      $base_dir/final.odb
read_liberty $lib_slow
read_liberty $sram_lib_runtime
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $build_dir/9_patch_cones.tcl

# Every net whose pins change, for the reroute
set changed_nets [dict create]
proc note_net {net} {
    global changed_nets
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
    }
}

# The database keeps a bus index in a cell name escaped
proc lookup_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
    }
    return $inst
}

proc find_inst {name} {
    set inst [lookup_inst $name]
    if {$inst eq "NULL"} {
        error "patch: no cell $name in the database"
    }
    return $inst
}

global_route -start_incremental

# ==============================================================================
# New flip-flops and cone cells
# ==============================================================================

# New flops are scan flops from the start, under the new netlist's names.
# Cone cells take the prefix patch_, since the new netlist's gate names
# belong to other gates in the base.
set new_cells [dict create]
foreach entry $patch_added {
    lassign $entry name master
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> flop_type]} {
        error "patch: new cell $name is a $master, not a flop"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop_type] $name]
    set net  [odb::dbNet_create $block "${name}_q"]
    [$inst findITerm Q] connect $net
    dict set new_cells $name $inst
}

foreach entry $patch_cells {
    lassign $entry name master connections
    set cell_name "patch_[string trim $name _]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell_name]
    if {$inst eq "NULL"} {
        error "patch: cannot create $cell_name ($master)"
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect [odb::dbNet_create $block "${cell_name}_[$mterm getName]"]
        }
    }
    dict set new_cells $name $inst
}
puts "patch: [llength $patch_added] flops and [llength $patch_cells] cone cells created"

# ==============================================================================
# Connections
# ==============================================================================

# Net of a source: a cone cell's output, a pin of the base or of a new flop,
# or an input port
proc source_net {source} {
    global block new_cells
    lassign $source kind name pin
    switch $kind {
        cell {
            return [[[dict get $new_cells $name] findITerm $pin] getNet]
        }
        pin {
            if {[dict exists $new_cells $name]} {
                set inst [dict get $new_cells $name]
            } else {
                set inst [find_inst $name]
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "patch: no pin $pin on $name"
            }
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "patch: no net at port $name"
            }
            return [$bterm getNet]
        }
        default {
            error "patch: source $source is not a cell, pin or port"
        }
    }
}

foreach entry $patch_cells {
    lassign $entry name master connections
    set inst [dict get $new_cells $name]
    foreach connection $connections {
        lassign $connection pin source
        set net [source_net $source]
        [$inst findITerm $pin] connect $net
        note_net $net
    }
}

# Changed pins of base cells leave their old nets, which the sweep below
# follows back
set old_nets {}
foreach entry $patch_drive {
    lassign $entry name pin source
    set net [source_net $source]
    if {[dict exists $new_cells $name]} {
        set iterm [[dict get $new_cells $name] findITerm $pin]
    } else {
        set iterm [[find_inst $name] findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend old_nets [$iterm getNet]
            note_net [$iterm getNet]
            $iterm disconnect
        }
    }
    $iterm connect $net
    note_net $net
    puts "patch: $name/$pin driven by [$net getName]"
}
foreach cell [dict values $new_cells] {
    foreach iterm [$cell getITerms] {
        note_net [$iterm getNet]
    }
}

# ==============================================================================
# Sweep
# ==============================================================================

# Combinational cells left without a load are removed, back to the first
# cell that still drives something. Antenna diodes are not loads.
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $::diode_cell]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}
set swept {}
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[net_loads $net] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm SCD] ne "NULL" || [[$driver getMaster] isBlock]
        || [regexp {__(s?df|sdlclkp|dlclkp|conb)} [[$driver getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $diode_cell]} {
            lappend swept [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && ![$input isSpecial]} {
            lappend old_nets $input
            note_net $input
        }
    }
    lappend swept [$driver getName]
    dict unset changed_nets [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "patch: [llength $swept] cells swept: $swept"

# ==============================================================================
# Placement
# ==============================================================================

# Each new cell goes to the mean place of the placed cells on its nets,
# those of other new cells included once they have one
proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set target [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
    foreach {name inst} $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $target [$peer getName]]} {
                    lassign [dict get $target [$peer getName]] x y
                } elseif {[$peer getPlacementStatus] ne "NONE"} {
                    lassign [cell_center $peer] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst [dict values $new_cells] {
    if {![dict exists $target [$inst getName]]} {
        error "patch: no placed neighbour for [$inst getName]"
    }
}

source flow/patch_place.tcl
index_fill_rows

# Flops first, since their clock, reset and scan nets come from the
# nearest flop that shares them
foreach inst [concat [lmap entry $patch_added {dict get $new_cells [lindex $entry 0]}] \
                     [lmap entry $patch_cells {dict get $new_cells [lindex $entry 0]}]] {
    lassign [dict get $target [$inst getName]] x y
    set distance [place_in_fill $inst $x $y]
    lassign [$inst getLocation] left bottom
    puts [format "patch: %-50s %-28s at %9.2f %9.2f, %6.2f um from its target" [$inst getName] \
        [[$inst getMaster] getName] [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$distance / double($dbu)}]]
}
puts "patch: $patch_fill_count fill cells in the gaps"

# ==============================================================================
# Clock, reset and scan of the new flops
# ==============================================================================

# A new flop joins the clock leaf of the nearest flop on its clock, takes
# that flop's reset and scan enable nets, and enters that flop's chain just
# ahead of it, so that no chain ends on a new synchronizer stage
foreach entry $patch_references {
    lassign $entry name pin peers
    dict set references $name $pin $peers
}

# Nearest of the named cells on which each of the pins has a net
proc nearest_cell {names pins x y} {
    set nearest ""
    foreach name $names {
        set cell [lookup_inst $name]
        if {$cell eq "NULL"} continue
        set connected 1
        foreach pin $pins {
            if {[$cell findITerm $pin] eq "NULL" || [[$cell findITerm $pin] getNet] eq "NULL"} {
                set connected 0
            }
        }
        if {!$connected} continue
        lassign [cell_center $cell] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $cell]
        }
    }
    return $nearest
}

foreach entry $patch_added {
    set name [lindex $entry 0]
    set inst [dict get $new_cells $name]
    lassign [cell_center $inst] x y
    set nearest [nearest_cell [dict get $references $name CLK] {CLK SCD} $x $y]
    if {$nearest eq ""} {
        error "patch: no flop on the clock of $name"
    }
    set peer [lindex $nearest 1]
    foreach pin {CLK SCE} {
        set net [[$peer findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        note_net $net
    }
    foreach pin {RESET_B SET_B} {
        if {[$inst findITerm $pin] eq "NULL"} continue
        if {![dict exists $references $name $pin]} {
            error "patch: no reference for $name/$pin"
        }
        set best [nearest_cell [dict get $references $name $pin] [list $pin] $x $y]
        if {$best eq ""} {
            error "patch: no placed cell shares $name/$pin"
        }
        set net [[[lindex $best 1] findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        note_net $net
    }
    set scan_input [$peer findITerm SCD]
    set scan_net   [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SCD] connect $scan_net
    $scan_input connect [[$inst findITerm Q] getNet]
    note_net $scan_net
    puts [format "patch: %s on the clock leaf %s, ahead of %s in its chain, %.1f um away" $name \
        [[[$peer findITerm CLK] getNet] getName] [$peer getName] [expr {[lindex $nearest 0] / double($dbu)}]]
}

check_placement -verbose

# ==============================================================================
# Reroute
# ==============================================================================
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "patch: [dict size $changed_nets] nets to route"
global_route -end_incremental -congestion_report_file $report_dir/9_patch_congestion.rpt
global_connect

# The patch's own cells, which later repair may size
set handle [open $build_dir/9_patch_cells.txt w]
foreach inst [dict values $new_cells] {
    puts $handle [$inst getName]
}
close $handle

set handle [open $report_dir/9_patch_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $handle $name
}
close $handle
write_db $build_dir/9_patch_placed.odb
