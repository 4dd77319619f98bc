# ------------------------------------------------------------------------------
# finish.tcl
# Final database, DEF, netlist and layout summary
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

set finish_stage 8_repair
read_db $build_dir/$finish_stage.odb
set block [ord::get_db_block]

# Every cell added after the grid is on the supply nets
global_connect
check_placement -verbose

source flow/net_names.tcl

# ==============================================================================
# Outputs
# ==============================================================================
write_db  $build_dir/final.odb
write_def $build_dir/final.def

set antenna_count [check_antennas -report_file $report_dir/final_antennas.rpt]
if {![string is integer -strict $antenna_count]} {
    error "check_antennas returned '$antenna_count', not a count"
}

# The netlist leaves out cells without logic
set physical_cells [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical_cells $build_dir/final.v

# ==============================================================================
# Summary
# ==============================================================================
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical_cells} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set drc_count 0
set handle [open $report_dir/${finish_stage}_drc.rpt]
foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr drc_count
    }
}
close $handle

set handle [open $report_dir/final_summary.txt w]
puts $handle [format "%-34s %12d" "cells (taps, fill, decap left out)" $cell_count]
puts $handle [format "%-34s %12.0f um2" "cell area" $cell_area]
puts $handle [format "%-34s %12.0f um2" "macro area" $macro_area]
puts $handle [format "%-34s %12.2f %%" "utilization (cells, macros)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $handle [format "%-34s %12d" "detailed-route violations" $drc_count]
puts $handle [format "%-34s %12d" "antenna violations" $antenna_count]
close $handle
