# ------------------------------------------------------------------------------
# spares.tcl
# Spare-cell clusters placed beside every register
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ==============================================================================
# Registers
# ==============================================================================
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
    if {[[$inst getMaster] isBlock]} continue
    lappend registers [centre $inst]
}
set register_count [llength $registers]
puts "spares: $register_count registers"

# ==============================================================================
# Candidate centres
# ==============================================================================

# Grid points on a row, outside macros, their halos and the channel
# blockages that hold no logic
set core [$block getCoreArea]
set core_y0 [microns [$core yMin]]
array unset row_spans
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([expr {int(round(([microns [$box yMin]] - $core_y0) / $row_height))}]) \
        [list [microns [$box xMin]] [microns [$box xMax]]]
}
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
                           [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} continue
    set box [$blockage getBBox]
    lappend keep_out [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc inside {x y boxes margin} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
            return 1
        }
    }
    return 0
}

# The point's row and the two either side each hold a span to margin um
# either side of it
proc on_rows {x y margin} {
    global row_spans core_y0 row_height
    set row [expr {int(floor(($y - $core_y0) / $row_height))}]
    foreach index [list [expr {$row - 2}] [expr {$row - 1}] $row [expr {$row + 1}] [expr {$row + 2}]] {
        set found 0
        if {[info exists row_spans($index)]} {
            foreach span $row_spans($index) {
                lassign $span x0 x1
                if {$x - $margin >= $x0 && $x + $margin <= $x1} {
                    set found 1
                }
            }
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

# A centre keeps 8 um from anything that holds no cells, so that the
# cluster's five rows fit round it
set candidates {}
for {set x [expr {[microns [$core xMin]] + $spare_grid / 2}]} {$x < [microns [$core xMax]]} {set x [expr {$x + $spare_grid}]} {
    for {set y [expr {[microns [$core yMin]] + $spare_grid / 2}]} {$y < [microns [$core yMax]]} {set y [expr {$y + $spare_grid}]} {
        if {![on_rows $x $y 8.0] || [inside $x $y $keep_out 8.0]} continue
        lappend candidates [list $x $y]
    }
}
puts "spares: [llength $candidates] candidate centres on a $spare_grid um grid"

# ==============================================================================
# Cover
# ==============================================================================

# Registers in buckets of the reach, then each candidate's registers
set reach_squared [expr {$spare_reach * $spare_reach}]
array unset bucket
set index 0
foreach register $registers {
    lassign $register x y
    lappend bucket([expr {int($x / $spare_reach)}],[expr {int($y / $spare_reach)}]) $index
    incr index
}
array unset covers
array unset covered_by
set index 0
foreach candidate $candidates {
    lassign $candidate x y
    set column [expr {int($x / $spare_reach)}]
    set row    [expr {int($y / $spare_reach)}]
    set covers($index) {}
    for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
        for {set j [expr {$row - 1}]} {$j <= $row + 1} {incr j} {
            if {![info exists bucket($i,$j)]} continue
            foreach register $bucket($i,$j) {
                lassign [lindex $registers $register] register_x register_y
                if {($register_x - $x) ** 2 + ($register_y - $y) ** 2 <= $reach_squared} {
                    lappend covers($index) $register
                    lappend covered_by($register) $index
                }
            }
        }
    }
    set count($index) [llength $covers($index)]
    incr index
}
for {set register 0} {$register < $register_count} {incr register} {
    if {![info exists covered_by($register)]} {
        error "spares: register at [lindex $registers $register] has no candidate centre within $spare_reach um"
    }
}

# Greedy cover: the candidate with the most registers still uncovered,
# the first on a tie
set chosen {}
array unset done
set left $register_count
while {$left > 0} {
    set best -1
    set best_count 0
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        if {$count($index) > $best_count} {
            set best $index
            set best_count $count($index)
        }
    }
    lappend chosen $best
    foreach register $covers($best) {
        if {[info exists done($register)]} continue
        set done($register) 1
        incr left -1
        foreach other $covered_by($register) {
            incr count($other) -1
        }
    }
}
set cover_count [llength $chosen]
puts "spares: $cover_count clusters cover every register within $spare_reach um"

# Extra clusters at the free candidates nearest each unit's cells
set extra_count 0
foreach {prefix extra} $spare_extra {
    set sum_x 0.0
    set sum_y 0.0
    set cells 0
    foreach inst [$block getInsts] {
        if {![string match "$prefix*" [$inst getName]]} continue
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr cells
    }
    if {$cells == 0} {
        error "spares: no cell of $prefix"
    }
    set unit_x [expr {$sum_x / $cells}]
    set unit_y [expr {$sum_y / $cells}]
    set distances {}
    set index 0
    foreach candidate $candidates {
        lassign $candidate x y
        if {$index ni $chosen} {
            lappend distances [list $index [expr {hypot($x - $unit_x, $y - $unit_y)}]]
        }
        incr index
    }
    foreach entry [lrange [lsort -real -index 1 $distances] 0 [expr {$extra - 1}]] {
        lappend chosen [lindex $entry 0]
        incr extra_count
    }
    puts [format "spares: %d extra clusters beside %s (%d cells about %.0f, %.0f um)" $extra $prefix $cells $unit_x $unit_y]
}

# ==============================================================================
# Clusters
# ==============================================================================

# Cells in five rows about the centre, then legalized with the rest
set tie_master [$db findMaster $tie_cell]
set spare_masters {}
foreach {master_name copies} $spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
        lappend spare_masters $master
    }
}
set row_width [expr {round(14.0 * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]

set spare_cells {}
set cluster 0
set handle [open $report_dir/4_spares_clusters.csv w]
puts $handle "cluster,x_um,y_um,kind"
foreach index $chosen {
    incr cluster
    lassign [lindex $candidates $index] centre_x centre_y
    puts $handle [format "%d,%.2f,%.2f,%s" $cluster $centre_x $centre_y [expr {$cluster <= $cover_count ? "cover" : "extra"}]]
    set prefix [format "spare_%03d" $cluster]
    set x0 [expr {round($centre_x * $dbu) - $row_width / 2}]
    set y0 [expr {round($centre_y * $dbu) - 2 * $row_pitch}]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm LO] connect $tie_net
    set members [list $tie]

    set position 0
    foreach master $spare_masters {
        set short [string map {sky130_fd_sc_hd__ ""} [$master getName]]
        set name  ${prefix}_${short}_[incr serial($cluster,$short)]
        set inst  [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend members $inst
    }

    # Row-major about the centre
    set x $x0
    set y $y0
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x0 + $row_width} {
            set x $x0
            incr y $row_pitch
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
    }
    lappend spare_cells {*}$members
    $tie_net setDoNotTouch 1
}
close $handle
global_connect

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Gates, ties and tie nets are kept. Flops stay free, since a dont_touch
# flop stops the clock-tree builder.
foreach inst $spare_cells {
    if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
    $inst setPlacementStatus FIRM
}

# ==============================================================================
# Coverage on the legal places
# ==============================================================================

# A register's nearest full cluster is judged by its farthest cell
array unset cluster_box
foreach inst $spare_cells {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    lassign [centre $inst] x y
    if {![info exists cluster_box($cluster)]} {
        set cluster_box($cluster) [list $x $y $x $y]
    }
    lassign $cluster_box($cluster) x0 y0 x1 y1
    set cluster_box($cluster) [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
set worst 0.0
set worst_at ""
set spread 0.0
foreach {cluster box} [array get cluster_box] {
    lassign $box x0 y0 x1 y1
    set spread [expr {max($spread, $x1 - $x0, $y1 - $y0)}]
}
foreach register $registers {
    lassign $register x y
    set nearest 1e9
    foreach {cluster box} [array get cluster_box] {
        lassign $box x0 y0 x1 y1
        set far [expr {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1)))}]
        set nearest [expr {min($nearest, $far)}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_at $register
    }
}

# ==============================================================================
# Report and database
# ==============================================================================
set spare_area 0.0
foreach inst $spare_cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set handle [open $report_dir/4_spares.txt w]
puts $handle [format "%-40s %10d" "registers" $register_count]
puts $handle [format "%-40s %10d" "clusters covering the registers" $cover_count]
puts $handle [format "%-40s %10d" "extra clusters" $extra_count]
puts $handle [format "%-40s %10d" "spare cells" [llength $spare_cells]]
puts $handle [format "%-40s %10.0f um2" "spare cell area" $spare_area]
puts $handle [format "%-40s %10.1f um" "largest cluster extent" $spread]
puts $handle [format "%-40s %10.1f um at %.1f, %.1f" "farthest full cluster from a register" $worst {*}$worst_at]
close $handle
puts "spares: [llength $spare_cells] cells in [expr {$cover_count + $extra_count}] clusters, [format %.0f $spare_area] um2, a full cluster within [format %.1f $worst] um of every register"

if {$worst > $spare_limit} {
    error [format "spares: a register at %.1f, %.1f is %.1f um from its nearest full cluster" {*}$worst_at $worst]
}

write_db $build_dir/4_spares.odb
