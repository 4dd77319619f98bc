# ------------------------------------------------------------------------------
# spare_places.tcl
# Spare cluster extents of a layout, as CSV
# ------------------------------------------------------------------------------
set database [expr {[info exists ::env(SPARE_DB)]  ? $::env(SPARE_DB)  : "build/tcspc_backend/final.odb"}]
set output   [expr {[info exists ::env(SPARE_CSV)] ? $::env(SPARE_CSV) : "build/tcspc_backend/reports/spare_places.csv"}]
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

array unset extent
array unset cells
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> digits]} continue
    set cluster [scan $digits %d]
    set box [$inst getBBox]
    if {![info exists extent($cluster)]} {
        set extent($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set cells($cluster) 0
    }
    lassign $extent($cluster) x0 y0 x1 y1
    set extent($cluster) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                               [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    incr cells($cluster)
}
if {[array size extent] == 0} {
    error "spare_places: no spare cell in $database"
}

set handle [open $output w]
puts $handle "cluster,cells,x0_um,y0_um,x1_um,y1_um"
foreach cluster [lsort -integer [array names extent]] {
    lassign $extent($cluster) x0 y0 x1 y1
    puts $handle [format "%d,%d,%.3f,%.3f,%.3f,%.3f" $cluster $cells($cluster) \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
close $handle
puts "spare_places: [array size extent] clusters written to $output"
