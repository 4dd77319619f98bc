# ------------------------------------------------------------------------------
# cts.tcl
# Designed clock trunk, gated subtrees and post-tree repair
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

# One corner a session: with two loaded, a divided clock takes the slow
# corner's latency up to its gate at the fast corner too, which shows hold
# misses that do not exist. The fast corner's hold repair is hold.tcl.
read_db      $build_dir/4_place.odb
read_liberty $lib_slow
read_liberty $sram_lib_runtime

set ::scan_enable_free 1
read_sdc constraints/func.sdc

set_dont_use $resizer_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [dict get $layer_capacitance $layer]
}
set_wire_rc -signal -layer met2
set_wire_rc -clock  -layers {met3 met4}
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ==============================================================================
# Tree building
# ==============================================================================

# Macro outlines with their halos, which clock buffers stay out of
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Nearest point inside the core and outside every macro
proc free_point {x y} {
    global core macro_boxes
    set x [expr {max([$core xMin], min([$core xMax] - 12000, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - 3000, $y))}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 - 12000 || $x >= $x1 || $y <= $y0 - 3000 || $y >= $y1} continue
        set moves [list \
            [list [expr {$x - $x0 + 12000}] [expr {$x0 - 12000}] $y] \
            [list [expr {$x1 - $x}]         $x1                  $y] \
            [list [expr {$y - $y0 + 3000}]  $x [expr {$y0 - 3000}]] \
            [list [expr {$y1 - $y}]         $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Groups of at most max_size items {x y object}, each no wider or taller
# than max_span, halving the longer side of the group's box at the count
# that keeps the groups equally full
proc split_groups {items max_size max_span} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $max_size && max($span_x, $span_y) <= $max_span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
    set groups [expr {max(2, ($count + $max_size - 1) / $max_size)}]
    set cut    [expr {max(1, round(double($count) * ($groups / 2) / $groups))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $max_size $max_span] \
                   [split_groups [lrange $sorted $cut end] $max_size $max_span]]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# A clock buffer from input_net at a free point near x y, driving a new net
set clock_cell_count 0
proc clock_buffer {master prefix input_net x y} {
    global block
    set name "${prefix}_[incr ::clock_cell_count]"
    # Nets take a suffix: Yosys cannot read a netlist in which a cell and a net
    # share a name
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    lassign [free_point $x $y] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc output_net {buffer} {
    return [[$buffer findITerm X] getNet]
}

# One buffer for each group of loads, fed from driver_net and placed at the
# group's centroid (or on row y); returns the buffers' inputs
proc buffer_level {driver_net loads max_size max_span master prefix {row_y ""}} {
    set items [lmap load $loads {concat [pin_point $load] [list $load]}]
    set inputs {}
    foreach group [split_groups $items $max_size [expr {round($max_span * $::dbu)}]] {
        lassign [centroid $group] x y
        if {$row_y ne ""} {
            set y $row_y
        }
        set buffer [clock_buffer $master $prefix $driver_net $x $y]
        foreach item $group {
            set load [lindex $item 2]
            $load disconnect
            $load connect [output_net $buffer]
        }
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

# ==============================================================================
# clk_main sinks
# ==============================================================================
set root_net [[$block findBTerm clk_main] getNet]
set ring_mux [$block findInst u_clock_reset.u_clock_mux_ring.u_cell]

# Forwarded-clock path of a port: the cells from its driver back to the
# retiming register. The test_mode input of the output gate is a wide net,
# so the walk follows the input with the fewest loads.
proc forwarded_path {port} {
    set path {}
    set net [[$::block findBTerm $port] getNet]
    for {set depth 0} {$depth < 6} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "net [$net getName] toward $port has no driver"
        }
        lappend path $driver
        if {[$driver findITerm CLK] ne "NULL"} {
            if {![string match u_clock_reset.* [$driver getName]]} {
                error "$port is retimed by [$driver getName], not by clock_reset"
            }
            return $path
        }
        set fewest ""
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            set count [llength [[$iterm getNet] getITerms]]
            if {$fewest eq "" || $count < $fewest} {
                set fewest $count
                set net [$iterm getNet]
            }
        }
    }
    error "no register drives $port within 6 cells"
}

set forwarded {}
foreach port {lane_clk rd_clk} {
    dict set forwarded $port [forwarded_path $port]
}
set forwarded_registers [lmap {port path} $forwarded {lindex $path end}]

set gates    {}
set ungated  {}
foreach iterm [loads_of $root_net] {
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } elseif {$inst eq $ring_mux || $inst in $forwarded_registers} {
        continue
    } else {
        lappend ungated $iterm
    }
}
puts [format "cts: %d gates, %d ungated clk_main sinks" [llength $gates] [llength $ungated]]

# ==============================================================================
# Spine row
# ==============================================================================

# The spine runs through the gap between the gain row and the page B row
set gain_top    ""
set page_b_base ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[string match u_gain_* $name]} {
        set gain_top [expr {$gain_top eq "" ? [[$inst getBBox] yMax] : max($gain_top, [[$inst getBBox] yMax])}]
    } elseif {[string match *u_page_b* $name]} {
        set page_b_base [expr {$page_b_base eq "" ? [[$inst getBBox] yMin] : min($page_b_base, [[$inst getBBox] yMin])}]
    }
}
set spine_y [expr {($gain_top + $page_b_base) / 2}]

# The lanes lie south of the gain row, whose macros block every routing
# layer: their drops from the north row ran round the macros, a millimetre
# and more on met1 and met2. Branches south of the gain row hang on a second
# row halfway between the core's south edge and the gain macros.
set gain_base ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_gain_* [$inst getName]]} {
        set gain_base [expr {$gain_base eq "" ? [[$inst getBBox] yMin] : min($gain_base, [[$inst getBBox] yMin])}]
    }
}
set south_y [expr {([$core yMin] + $gain_base) / 2}]

proc row_of {y} {
    return [expr {$y < $::gain_base ? $::south_y : $::spine_y}]
}

# ==============================================================================
# Branches
# ==============================================================================

# Every sink sits below a leaf buffer, a tap on its row that drives the drop
# to its leaves, and one lightly loaded cell beside the tap: the clock gate
# where there is one, else a pad buffer, so that gated and free sinks arrive
# together.
proc leaves_of {net loads} {
    global clock_leaf_size clock_leaf_span clock_leaf_buffer
    return [buffer_level $net $loads $clock_leaf_size $clock_leaf_span $clock_leaf_buffer clock_leaf]
}

proc to_row {inst} {
    lassign [$inst getLocation] x y
    set row [row_of $y]
    $inst setLocation {*}[free_point $x $row]
    return $row
}

# Each gate drives its taps from the middle of them, all on its row
set branch_inputs [dict create $spine_y {} $south_y {}]
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set leaves [leaves_of $gated_net [loads_of $gated_net]]
    set taps   [buffer_level $gated_net $leaves $clock_tap_size $clock_tap_span $clock_buffer clock_tap]
    lassign [centroid [lmap tap $taps {pin_point $tap}]] x y
    set row [row_of $y]
    lassign [free_point $x $row] x y
    foreach tap $taps {
        [$tap getInst] setLocation $x $y
    }
    $gate setLocation $x $y
    dict lappend branch_inputs $row [$gate findITerm CLK]
}

# Free clk_main sinks: taps of nearby leaves, each with a pad buffer
set leaves [leaves_of $root_net $ungated]
foreach tap [buffer_level $root_net $leaves $clock_tap_size $clock_free_tap_span $clock_buffer clock_tap] {
    set row [to_row [$tap getInst]]
    set pad [clock_buffer $clock_buffer clock_pad $root_net {*}[[$tap getInst] getLocation]]
    $tap disconnect
    $tap connect [output_net $pad]
    dict lappend branch_inputs $row [$pad findITerm A]
}

# The ring network behind the clock mux has no latency limit, only skew;
# one buffer near the mux drives two levels of groups.
set ring_net [[$ring_mux findITerm X] getNet]
set leaves [leaves_of $ring_net [loads_of $ring_net]]
set taps   [buffer_level $ring_net $leaves $clock_tap_size $clock_tap_span $clock_buffer clock_tap]
set groups [buffer_level $ring_net $taps $clock_group_size 1e6 $clock_buffer clock_group]
set groups [buffer_level $ring_net $groups $clock_group_size 1e6 $clock_buffer clock_group]
buffer_level $ring_net $groups [llength $groups] 1e6 $clock_buffer clock_ring_root

# Each forwarded-clock register and its output gate move beside their pin,
# fed by a buffer of their own on the spine row. They retime the decoded
# phase, so they may run a tap and a leaf earlier than the sinks inside.
dict for {port path} $forwarded {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lassign [free_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    foreach inst $path {
        $inst setLocation $x $y
    }

    # Placement's repair buffers on the path are bypassed, now that the path
    # lies beside its pin; the port buffer stays
    set kept [list [lindex $path 0]]
    foreach inst [lrange $path 1 end-1] {
        if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
            lappend kept $inst
            continue
        }
        set input_net  [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        foreach load [loads_of $output_net] {
            $load disconnect
            $load connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }
    set register [lindex $path end]
    lappend kept $register

    # The register's scan successor moves behind a buffer of its own, so
    # that neither its long wire nor a hold buffer on it delays the clock,
    # and repair leaves the path to the pin alone
    set register_net [[$register findITerm Q] getNet]
    set side_loads {}
    foreach load [loads_of $register_net] {
        if {[$load getInst] ni $kept} {
            lappend side_loads $load
        }
    }
    if {[llength $side_loads]} {
        set side_net [odb::dbNet_create $block "${port}_register_side_net"]
        set side_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "${port}_register_side"]
        [$side_buffer findITerm A] connect $register_net
        [$side_buffer findITerm X] connect $side_net
        $side_buffer setLocation $x $y
        $side_buffer setPlacementStatus PLACED
        foreach load $side_loads {
            $load disconnect
            $load connect $side_net
        }
    }
    foreach inst $kept {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set_dont_touch [get_nets [[$iterm getNet] getName]]
            }
        }
    }

    set clock_pin [$register findITerm CLK]
    set row   [row_of $y]
    set early [clock_buffer $clock_buffer clock_early $root_net [expr {min($x, [$core xMax] - 400000)}] $row]
    $clock_pin disconnect
    $clock_pin connect [output_net $early]
    dict lappend branch_inputs $row [$early findITerm A]
}

# ==============================================================================
# Spines and roots
# ==============================================================================

# Spine buffers on each row, each driving the drops to a few nearby
# branches. clk_main enters two root buffers for each row at its west pin,
# one for each half of the row. The east root drives a relay halfway to its
# spines: in run 04's trial its 2.5 mm run came out at 3.7 kohm, much of it
# on met1, and reached the far spine with 1.76 ns of slew. The west root
# follows a delay buffer that stands for the relay.
set root_box [[lindex [[$block findBTerm clk_main] getBPins] 0] getBBox]
set root_x   [$root_box xMax]
set root_y   [$root_box yMin]
set ring_root ""
foreach row [list $spine_y $south_y] {
    set spines [buffer_level $root_net [dict get $branch_inputs $row] $clock_spine_size $clock_spine_span \
        $clock_buffer clock_spine $row]
    set spine_xs [lsort -integer [lmap spine $spines {lindex [pin_point $spine] 0}]]
    set middle_x [lindex $spine_xs [expr {[llength $spine_xs] / 2}]]
    set west_spines {}
    set east_spines {}
    foreach spine $spines {
        if {[lindex [pin_point $spine] 0] < $middle_x} {
            lappend west_spines $spine
        } else {
            lappend east_spines $spine
        }
    }
    set east_root  [clock_buffer $clock_buffer clock_root $root_net $root_x $root_y]
    lassign [centroid [lmap spine $east_spines {pin_point $spine}]] east_x east_y
    set east_relay [clock_buffer $clock_buffer clock_relay [output_net $east_root] \
        [expr {($root_x + $east_x) / 2}] $row]
    set west_delay [clock_buffer $clock_buffer clock_root_delay $root_net $root_x $root_y]
    set west_root  [clock_buffer $clock_buffer clock_root [output_net $west_delay] $root_x $root_y]
    foreach spine $east_spines {
        $spine disconnect
        $spine connect [output_net $east_relay]
    }
    foreach spine $west_spines {
        $spine disconnect
        $spine connect [output_net $west_root]
    }
    if {$row == $spine_y} {
        set ring_root $west_root
    }
}

# In shift the ring shifts on clk_main through the mux and its own deeper
# tree, so the mux takes clk_main from the root that passes it, a spine
# level early, which brings the ring's flops closer to the main ones
[$ring_mux findITerm A1] disconnect
[$ring_mux findITerm A1] connect [output_net $ring_root]

# clk_cfg gets a buffer at its north pin for the long run to the ring mux
set cfg_net   [[$block findBTerm clk_cfg] getNet]
set cfg_loads [loads_of $cfg_net]
set cfg_box   [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set cfg_root  [clock_buffer $clock_buffer clock_cfg_root $cfg_net [$cfg_box xMin] [$cfg_box yMin]]
foreach load $cfg_loads {
    $load disconnect
    $load connect [output_net $cfg_root]
}

# ==============================================================================
# Balance
# ==============================================================================

# Branches that reach their leaves early get delay buffers at their input,
# as many as their lead holds, until every branch is within a buffer delay
# of the latest. The forwarded-clock registers run early by design and are
# left out.
# Arrivals come from global routes: placement's estimate puts every clock
# wire on met3, and in run 03 the branches that it padded most came out
# latest once their drops were routed on met1 and met2.
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc estimate_tree {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
estimate_tree

# Propagated clocks, read after the parasitics, since the port budgets take
# their reference register from the arrivals at reading (see hold.tcl)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc leaf_outputs {net} {
    set outputs {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[string match clock_leaf_* [$inst getName]]} {
            lappend outputs "[$inst getName]/X"
        } elseif {[string match clock_* [$inst getName]]} {
            lappend outputs {*}[leaf_outputs [output_net $inst]]
        }
    }
    return $outputs
}

proc branch_arrival {branch_input} {
    set inst [$branch_input getInst]
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
    set latest 0.0
    foreach pin [leaf_outputs [[$inst findITerm $output] getNet]] {
        set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    return $latest
}

set balanced {}
foreach input [concat {*}[dict values $branch_inputs]] {
    if {![string match clock_early_* [[$input getInst] getName]]} {
        lappend balanced $input
    }
}
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set arrivals [lmap input $balanced {branch_arrival $input}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set padded 0
    foreach input $balanced arrival $arrivals {
        set count [expr {int(($latest - $arrival) / $clock_pad_delay)}]
        if {$latest - $arrival < $clock_balance_step || $count == 0} continue
        for {set step 0} {$step < $count} {incr step} {
            set inst [$input getInst]
            set delay [clock_buffer $clock_buffer clock_delay [$input getNet] {*}[$inst getLocation]]
            $input disconnect
            $input connect [output_net $delay]
            set input [$delay findITerm A]
        }
        incr padded $count
    }
    puts [format "cts: balance round %d, latest leaf %.3f ns, earliest %.3f ns, %d delay buffers" \
        $round $latest [tcl::mathfunc::min {*}$arrivals] $padded]
    if {$padded == 0} break
    estimate_tree
}

# Latest leaf arrival of every branch at the slow corner, latest first
set rows {}
foreach input $balanced {
    set inst [$input getInst]
    lappend rows [list [branch_arrival $input] [$inst getName] {*}[$inst getLocation]]
}
set handle [open $report_dir/5_cts_branches.txt w]
puts $handle [format "%-48s %9s %9s %12s" branch x_um y_um leaf_ns]
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row arrival name x y
    puts $handle [format "%-48s %9.1f %9.1f %12.3f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $arrival]
}
close $handle

puts [format "cts: %d clock buffers" $clock_cell_count]
detailed_placement
check_placement -verbose

# ==============================================================================
# Repair with propagated clocks
# ==============================================================================

# Port budgets now count from the registers' mean clock arrival
estimate_parasitics -placement
read_sdc constraints/func.sdc

# The forwarded-clock registers moved to their pins, which lengthened
# their scan and phase nets
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin  0.03 -allow_setup_violations
detailed_placement
check_placement -verbose

# ==============================================================================
# Reports
# ==============================================================================
estimate_parasitics -placement
source flow/report_timing.tcl
report_stage_timing 5_cts_slow

write_db $build_dir/5_cts.odb
