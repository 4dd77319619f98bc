# ------------------------------------------------------------------------------
# place.tcl
# Timing-driven placement, scan stitching and repair
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

read_db      $build_dir/3_pdn.odb
read_liberty $lib_slow
read_liberty $sram_lib_runtime

# scan_en stays free here, so that shift paths get hold repair
set ::scan_enable_free 1
read_sdc constraints/func.sdc

set_dont_use $resizer_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/parasitics.tcl

# conb_1 abutting some cells breaks the kit's npc.2 rule
set_placement_padding -masters $tie_cell -left 1 -right 1

# ==============================================================================
# Port buffers
# ==============================================================================

# A buffer at every switching port. Without it, each repaired net makes the
# timer recompute the driving cell of scan_en into all of its scan flops.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# buffer_ports skips test_mode, which case analysis holds, and insert_buffer
# crashes on it, so its buffer is built in odb
set block       [ord::get_db_block]
set port_net    [[$block findBTerm test_mode] getNet]
set buffered    [odb::dbNet_create $block test_mode_buffered]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] test_mode_input_buffer]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm X] connect $buffered

# ==============================================================================
# Global placement
# ==============================================================================
global_placement -timing_driven -routability_driven -density $place_density

# ==============================================================================
# Ring output registers
# ==============================================================================

# Each ring output register moves beside its port buffer at the north edge,
# so that no long net ends at a port. In run 07 every ring output ran about
# 1.15 mm from the register ring to its port buffer, and the ECO's routing
# took the net of cfg_out_data[14] to 221 fF and 1.018 ns of slew at ss.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Timing-driven placement may have put buffers between the register and the
# port buffer; they move with the register
set ring_outputs_moved 0
foreach bterm [$block getBTerms] {
    if {![string match cfg_out_* [$bterm getName]]} continue
    set port_buffer [driver_of [$bterm getNet]]
    if {$port_buffer eq ""} {
        error "place: no port buffer drives [$bterm getName]"
    }
    set chain    {}
    set register [driver_of [[$port_buffer findITerm A] getNet]]
    while {$register ne "" && [$register findITerm CLK] eq "NULL" && [llength $chain] < 4
           && [string match sky130_fd_sc_hd__*buf_* [[$register getMaster] getName]]} {
        lappend chain $register
        set register [driver_of [[$register findITerm A] getNet]]
    }
    if {$register eq "" || [$register findITerm CLK] eq "NULL"} {
        puts "place: [$bterm getName] left in place, its port buffer is fed by [expr {$register eq "" ? "no cell" : [$register getName]}]"
        continue
    }
    foreach inst [concat $chain [list $register]] {
        $inst setLocation {*}[$port_buffer getLocation]
    }
    incr ring_outputs_moved
}
puts "place: $ring_outputs_moved ring output registers moved beside their port buffers"

# ==============================================================================
# Scan chains
# ==============================================================================
source flow/scan_stitch.tcl

# ==============================================================================
# Repair and legalization
# ==============================================================================
# The four tie cells of the IDENTITY revision bits and their nets are kept
# from here on. Left free, the tie-fanout repair would replace them by a tie
# cell at each load. They are marked only now, since the grid's supply
# connection skips a dont_touch cell.
set revision_cells {}
foreach inst [$block getInsts] {
    if {[string match {u_register_ring.g_revision*u_tie} [string map {\\ ""} [$inst getName]]]} {
        lappend revision_cells $inst
    }
}
if {[llength $revision_cells] != 4} {
    error "place: [llength $revision_cells] metal revision cells, not 4"
}
foreach inst $revision_cells {
    $inst setDoNotTouch 1
    [[$inst findITerm LO] getNet] setDoNotTouch 1
}

repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI

# test_mode is held by case analysis, so repair leaves its net alone. It
# reaches clock gates and reset bypasses across the die, so the hold is
# lifted for the one repair that buffers it.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

detailed_placement
check_placement -verbose

# The revision cells must come through the tie-fanout repair, each LO still
# on its own net to the ring's read logic
set revision_loads 0
foreach inst $revision_cells {
    set net [[$inst findITerm LO] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] >= 2} {
        incr revision_loads
    }
}
if {$revision_loads != 4} {
    error "place: $revision_loads of 4 metal revision cells still drive the read logic"
}

# ==============================================================================
# Reports
# ==============================================================================
estimate_parasitics -placement
source flow/report_timing.tcl
report_stage_timing 4_place

write_db      $build_dir/4_place.odb
write_verilog $build_dir/4_place.v
