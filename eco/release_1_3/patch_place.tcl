# ------------------------------------------------------------------------------
# patch_place.tcl
# Room for new cells in the fill of a finished layout
# ------------------------------------------------------------------------------

# A new cell takes the run of adjacent fill cells nearest its target that is
# wide enough, so that no other cell moves. The fill under it goes, and the
# gaps beside it take new fill cells.
proc index_fill_rows {} {
    global fill_rows site_width fill_cells
    set block [ord::get_db_block]
    set fill_masters [lmap name $fill_cells {[ord::get_db] findMaster $name}]
    set fill_rows [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ni $fill_masters} continue
        set box [$inst getBBox]
        dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict for {row fills} $fill_rows {
        dict set fill_rows $row [lsort -integer -index 0 $fills]
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
}

# Distance (dbu) from the target to the place taken
proc place_in_fill {inst x y} {
    global fill_rows site_width fill_cells
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set best ""
    dict for {row fills} $fill_rows {
        if {abs($row - $y) > 200000} continue
        set run_start -1
        set run_end   -1
        foreach fill [concat $fills [list {-1 -1 {}}]] {
            lassign $fill start end cell
            if {$start == $run_end} {
                set run_end $end
                continue
            }
            if {$run_end - $run_start >= $width} {
                set left [expr {$run_start + int(round(($x - $width / 2.0 - $run_start) / double($site_width))) * $site_width}]
                set left [expr {max($run_start, min($run_end - $width, $left))}]
                set distance [expr {abs($left + $width / 2.0 - $x) + abs($row - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $row $left]
                }
            }
            set run_start $start
            set run_end   $end
        }
    }
    if {$best eq ""} {
        error "no room in the fill for [$inst getName]"
    }
    lassign $best distance row left
    set right [expr {$left + $width}]

    set orient ""
    set gaps {}
    set kept {}
    foreach fill [dict get $fill_rows $row] {
        lassign $fill start end cell
        if {$end <= $left || $start >= $right} {
            lappend kept $fill
            continue
        }
        set orient [$cell getOrient]
        if {$start < $left} {
            lappend gaps [list $start $left]
        }
        if {$end > $right} {
            lappend gaps [list $right $end]
        }
        odb::dbInst_destroy $cell
    }
    dict set fill_rows $row $kept
    $inst setOrient $orient
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
    foreach gap $gaps {
        fill_gap $row {*}$gap $orient
    }
    return $distance
}

# New fill cells, widest first, from start to end of a row
proc fill_gap {row start end orient} {
    global fill_rows fill_cells
    set block [ord::get_db_block]
    set kept [expr {[dict exists $fill_rows $row] ? [dict get $fill_rows $row] : {}}]
    while {$start < $end} {
        foreach name $fill_cells {
            set master [[ord::get_db] findMaster $name]
            if {[$master getWidth] <= $end - $start} break
        }
        set fill_name "patch_fill_[incr ::patch_fill_count]"
        while {[$block findInst $fill_name] ne "NULL"} {
            set fill_name "patch_fill_[incr ::patch_fill_count]"
        }
        set fill [odb::dbInst_create $block $master $fill_name]
        $fill setOrient $orient
        $fill setLocation $start $row
        $fill setPlacementStatus PLACED
        lappend kept [list $start [expr {$start + [$master getWidth]}] $fill]
        set start [expr {$start + [$master getWidth]}]
    }
    dict set fill_rows $row [lsort -integer -index 0 $kept]
}
set patch_fill_count 0
