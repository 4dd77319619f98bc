# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid: met1 rails, met4 and met5 straps, macro rings
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/2_floorplan.odb

# ==============================================================================
# Supply connections
# ==============================================================================
add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# ==============================================================================
# Core grid
# ==============================================================================

# Strap pitches are whole tracks: 30 on met4 (0.92 um), 8 on met5 (3.4 um).
# met4 straps stop at the macros; met5 runs over the whole core and forms
# the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains Core -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.60 -offset 13.80
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ==============================================================================
# SRAM rings
# ==============================================================================

# The met5 straps drop onto each macro's met4 vccd1 and vssd1 rings
define_pdn_grid -name sram_grid -voltage_domains Core -macro -cells $sram_master \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ==============================================================================
# Checks, reports and database
# ==============================================================================
check_power_grid -net $power_net
check_power_grid -net $ground_net

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins have no net"
}

set handle [open $report_dir/3_pdn.txt w]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set wires 0
    foreach swire [$net getSWires] {
        incr wires [llength [$swire getWires]]
    }
    puts $handle [format "%-6s special wire shapes %8d" $net_name $wires]
}
close $handle

write_db $build_dir/3_pdn.odb
