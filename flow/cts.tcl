# ------------------------------------------------------------------------------
# cts.tcl
# Designed clock trunk, gated subtrees and post-tree repair
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

# One corner a session: with two loaded, a divided clock takes the slow
# corner's latency up to its gate at the fast corner too, which shows hold
# misses that do not exist. The fast corner's hold repair is hold.tcl.
read_db      $build_dir/4_spares.odb
read_liberty $lib_slow
read_liberty $sram_lib_runtime

set ::scan_enable_free 1
read_sdc constraints/func.sdc

set_dont_use $resizer_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/parasitics.tcl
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
    [output_term $buffer] connect $net
    lassign [free_point $x $y] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc output_term {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "[$buffer getName] has no output"
}

proc output_net {buffer} {
    return [[output_term $buffer] getNet]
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
# so the walk follows the input with the fewest loads. Placement's repair
# put three buffers on the 3 mm run to rd_clk in release 1.4, seven cells
# in all, which the walk allows for with room to spare.
proc forwarded_path {port} {
    set path {}
    set net [[$::block findBTerm $port] getNet]
    for {set depth 0} {$depth < 10} {incr depth} {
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
    error "no register drives $port within 10 cells"
}

set forwarded        {}
set forwarded_inputs {}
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

# The bank logic lies in the channel between the page B and page A rows. In
# run 12 its branches hung on spines of the row above the gain row, whose
# drops ran 500 um north round the page B macros. The tap inputs of two
# such spines read 0.53 and 0.76 ns of slew at ss, and their branches held
# the latest sinks. Branches north of the page B row hang on a third row
# along the middle of that channel.
set page_b_top  ""
set page_a_base ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[string match *u_page_b* $name]} {
        set page_b_top [expr {$page_b_top eq "" ? [[$inst getBBox] yMax] : max($page_b_top, [[$inst getBBox] yMax])}]
    } elseif {[string match *u_page_a* $name]} {
        set page_a_base [expr {$page_a_base eq "" ? [[$inst getBBox] yMin] : min($page_a_base, [[$inst getBBox] yMin])}]
    }
}
set north_y [expr {($page_b_top + $page_a_base) / 2}]

proc row_of {y} {
    if {$y < $::gain_base} {
        return $::south_y
    }
    return [expr {$y > $::page_b_top ? $::north_y : $::spine_y}]
}

# ==============================================================================
# Branches
# ==============================================================================

# Every sink sits two cells below its spine: a tap and a copy of its clock
# gate where the sink is gated, a tap and a leaf buffer where it is free, so
# that gated and free sinks arrive together.
proc leaves_of {net loads {size ""}} {
    global clock_leaf_size clock_leaf_span clock_leaf_buffer
    if {$size eq ""} {
        set size $clock_leaf_size
    }
    return [buffer_level $net $loads $size $clock_leaf_span $clock_leaf_buffer clock_leaf]
}

# Each gate is copied once for each group of nearby sinks, so that a gate
# drives its group directly and no tap or leaf stands below it; in run 07 the
# gate, its tap and its leaf took 1.35 ns at ss. The copies share the gate's
# enable and test enable, and the taps of their clock inputs stand among
# them, off the row, so that the spine drives the drop.
set branch_inputs [dict create $spine_y {} $south_y {} $north_y {}]
set gate_copy_count 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set items  [lmap load [loads_of $gated_net] {concat [pin_point $load] [list $load]}]
    set groups [split_groups $items $clock_gate_leaf_size [expr {round($clock_gate_leaf_span * $dbu)}]]
    set copy_inputs {}
    set index 0
    foreach group $groups {
        lassign [free_point {*}[centroid $group]] x y
        set copy $gate
        if {$index > 0} {
            set name "[$gate getName]_copy_$index"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block ${name}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach item $group {
                set load [lindex $item 2]
                $load disconnect
                $load connect $copy_net
            }
            incr gate_copy_count
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend copy_inputs [$copy findITerm CLK]
        incr index
    }
    foreach tap [buffer_level $root_net $copy_inputs $clock_gate_tap_size $clock_gate_tap_span $clock_buffer clock_tap] {
        lassign [[$tap getInst] getLocation] x y
        dict lappend branch_inputs [row_of $y] $tap
    }
}
puts [format "cts: %d clock gate copies" $gate_copy_count]

# Free clk_main sinks: taps among their leaves, off the row, as the gate
# taps stand. In run 09 a free tap on the row drove leaves up to 1 mm north
# of it, and its far leaf input reached 1.003 ns of slew at ss.
set leaves [leaves_of $root_net $ungated]
foreach tap [buffer_level $root_net $leaves $clock_tap_size $clock_free_tap_span $clock_buffer clock_tap] {
    lassign [[$tap getInst] getLocation] x y
    dict lappend branch_inputs [row_of $y] $tap
}

# The ring network behind the clock mux has no latency limit, only skew;
# one buffer near the mux drives two levels of groups.
set ring_net [[$ring_mux findITerm X] getNet]
set leaves [leaves_of $ring_net [loads_of $ring_net] $clock_ring_leaf_size]
set taps   [buffer_level $ring_net $leaves $clock_tap_size $clock_tap_span $clock_buffer clock_tap]
set groups [buffer_level $ring_net $taps $clock_group_size 1e6 $clock_buffer clock_group]
set groups [buffer_level $ring_net $groups $clock_group_size 1e6 $clock_buffer clock_group]
buffer_level $ring_net $groups [llength $groups] 1e6 $clock_buffer clock_ring_root

# Each forwarded-clock register and its output gate move beside their pin.
# They retime the decoded phase, so they may run earlier than the sinks
# inside; the port budgets count from the mean arrival at the registers.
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

    # An inverter beside the register, fed by a relay of its own from the
    # root of its half row. On a spine, with a buffer on the row, the rd_clk
    # pin came to 3.6 ns at ss in a trial, against the cap of 3.5.
    set clock_pin [$register findITerm CLK]
    set early [clock_buffer $clock_trunk_inverter clock_early $root_net $x $y]
    $clock_pin disconnect
    $clock_pin connect [output_net $early]
    lappend forwarded_inputs [list [row_of $y] $x [$early findITerm A] $port]
}

# ==============================================================================
# Spines and roots
# ==============================================================================

# Trunk levels are clkinv_16 inverters, each about half the delay of a
# clkbuf_16 on the same load at ss. The port inverter, a root at the pin for
# each half row, a relay and the spine make four, so every branch input sees
# the clock true.
set root_box [[lindex [[$block findBTerm clk_main] getBPins] 0] getBBox]
set root_x   [$root_box xMax]
set root_y   [$root_box yMin]
set port_root [clock_buffer $clock_trunk_inverter clock_port_root $root_net $root_x $root_y]
set trunk_net [output_net $port_root]

# Each half row has one relay for each group of its spines, halfway from
# the pin to the group, so that no inverter drives a whole half row. Spine
# inputs load the relay at 38 fF each.
foreach row [list $spine_y $south_y $north_y] {
    if {[llength [dict get $branch_inputs $row]] == 0} {
        error "cts: no branch on the clock row at y [expr {$row / double($dbu)}] um"
    }
    set spines [buffer_level $root_net [dict get $branch_inputs $row] $clock_spine_size $clock_spine_span \
        $clock_trunk_inverter clock_spine $row]
    set spine_xs [lsort -integer [lmap spine $spines {lindex [pin_point $spine] 0}]]
    set middle_x [lindex $spine_xs [expr {[llength $spine_xs] / 2}]]
    set halves [dict create west {} east {}]
    foreach spine $spines {
        set half [expr {[lindex [pin_point $spine] 0] < $middle_x ? "west" : "east"}]
        dict lappend halves $half [concat [pin_point $spine] [list $spine]]
    }
    dict for {half items} $halves {
        if {[llength $items] == 0} continue
        set root [clock_buffer $clock_trunk_inverter clock_root $trunk_net $root_x $root_y]
        foreach entry $forwarded_inputs {
            lassign $entry forward_row forward_x early_input
            if {$forward_row != $row || ($forward_x < $middle_x) != ($half eq "west")} continue
            set relay [clock_buffer $clock_trunk_inverter clock_forward_relay [output_net $root] \
                [expr {($root_x + $forward_x) / 2}] $row]
            $early_input disconnect
            $early_input connect [output_net $relay]
        }
        foreach group [split_groups $items $clock_relay_size 1e12] {
            lassign [centroid $group] group_x group_y
            set relay [clock_buffer $clock_trunk_inverter clock_relay [output_net $root] \
                [expr {($root_x + $group_x) / 2}] $row]
            foreach item $group {
                set spine [lindex $item 2]
                $spine disconnect
                $spine connect [output_net $relay]
            }
        }
    }
}

foreach entry $forwarded_inputs {
    if {[[lindex $entry 2] getNet] eq $root_net} {
        error "cts: forwarded-clock register at x [lindex $entry 1] has no relay"
    }
}

# The ring's clock mux has a feed of its own two inverters from the pin, so
# that its long wire loads no root
set ring_root [clock_buffer $clock_trunk_inverter clock_ring_feed $trunk_net $root_x $root_y]

# In shift the ring shifts on clk_main through the mux and its own deeper
# tree, so the mux takes clk_main two levels early, which brings the ring's
# flops closer to the main ones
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
# of a target that sits clock_balance_margin before the latest unpadded
# branch. The forwarded-clock registers run early by design and are left
# out. The ECO's clock trim finishes the balance on the routed parasitics.
# In run 12 this step padded every branch up to the estimated latest, and
# after routing a branch with three pads came out latest, 0.22 ns after
# the latest unpadded one.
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
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            lappend outputs "[$inst getName]/GCLK"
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
    if {$round == 0} {
        set balance_target [expr {$latest - $clock_balance_margin}]
    }
    set padded 0
    foreach input $balanced arrival $arrivals {
        set count [expr {int(($balance_target - $arrival) / $clock_pad_delay)}]
        if {$count <= 0} continue
        for {set step 0} {$step < $count} {incr step} {
            set inst [$input getInst]
            set delay [clock_buffer $clock_buffer clock_delay [$input getNet] {*}[$inst getLocation]]
            $input disconnect
            $input connect [output_net $delay]
            set input [$delay findITerm A]
        }
        incr padded $count
    }
    puts [format "cts: balance round %d, latest leaf %.3f ns, earliest %.3f ns, target %.3f ns, %d delay buffers" \
        $round $latest [tcl::mathfunc::min {*}$arrivals] $balance_target $padded]
    if {$padded == 0} break

    # Delay buffers stacked at their branch crowd the global routes; legal
    # places first, so that the next estimate routes the tree as built
    detailed_placement
    estimate_tree
}

# ==============================================================================
# Forwarded-clock registers
# ==============================================================================

# In shift the forwarded-clock registers are scan flops on clk_main, and
# sign-off judges their lead on the mean register arrival against a port
# skew of 1.5 ns. In run 09 the lane_clk register led by 1.84 ns at ss and
# its scan successor missed hold at ff by 0.029 ns, while the rd_clk
# register led by 1.28 ns. Each register gets the delay buffers that
# clock_forward_pads names ahead of its early inverter. The count is set
# from routed figures, since the tree estimate of the mean moved by 0.2 ns
# between trials of one structure.
proc register_clock_pin {early} {
    set load [lindex [loads_of [output_net $early]] 0]
    return [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
}

set forward_padded 0
foreach entry $forwarded_inputs {
    lassign $entry row x input port
    set early   [$input getInst]
    set arrival [get_property [register_clock_pin $early] arrival_max_rise]
    set count   [dict get $clock_forward_pads $port]
    for {set step 0} {$step < $count} {incr step} {
        set delay [clock_buffer $clock_buffer clock_delay [$input getNet] {*}[$early getLocation]]
        $input disconnect
        $input connect [output_net $delay]
        set input [$delay findITerm A]
    }
    incr forward_padded $count
    puts [format "cts: %s register clock at %.3f ns, %d delay buffers" $port $arrival $count]
}
if {$forward_padded > 0} {
    detailed_placement
    estimate_tree
}
foreach entry $forwarded_inputs {
    lassign $entry row x input port
    set arrival [get_property [register_clock_pin [$input getInst]] arrival_max_rise]
    puts [format "cts: %s register clock at %.3f ns on the tree as built" $port $arrival]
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
