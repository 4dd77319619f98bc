# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Stitch the scan flops into chains by placement
# ------------------------------------------------------------------------------

# Ring flops (clk_cfg) and the flops of the related clk_main, clk_adc and
# clk_rd get chains of their own, in proportion to their counts, so that no
# chain link crosses between asynchronous clocks in functional mode. Each
# group is cut into bands of equal flop counts from south to north; a chain
# runs east through the lower half of its band and back west through the
# upper half, and chains take their scan ports in the order of their bands.
set block [ord::get_db_block]
set ring_flops [dict create]
foreach register [all_registers -clock clk_cfg -cells] {
    dict set ring_flops [sta::sta_to_db_inst $register] 1
}
set groups [dict create ring {} main {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict lappend groups [expr {[dict exists $ring_flops $inst] ? "ring" : "main"}] [list $inst $x $y]
}
set flop_count [expr {[llength [dict get $groups ring]] + [llength [dict get $groups main]]}]
set ring_chains [expr {max(1, round($scan_chain_count * [llength [dict get $groups ring]] / double($flop_count)))}]

set bands {}
foreach {group chains} [list ring $ring_chains main [expr {$scan_chain_count - $ring_chains}]] {
    set members [lsort -integer -index 2 [dict get $groups $group]]
    if {[llength $members] < $chains} {
        error "only [llength $members] $group scan flops for $chains chains"
    }
    set first_index 0
    for {set band 0} {$band < $chains} {incr band} {
        set last_index [expr {($band + 1) * [llength $members] / $chains - 1}]
        set flops [lrange $members $first_index $last_index]
        set first_index [expr {$last_index + 1}]
        set middle_y [lindex $flops [expr {[llength $flops] / 2}] 2]
        lappend bands [list $middle_y $group $flops]
    }
}
set bands [lsort -integer -index 0 $bands]

# Each scan port gets its own cell, placed inside the core beside the pin
proc port_cell {name master bterm connections} {
    global block
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2720, [$box yMin]))}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $connections {
        [$cell findITerm $pin] connect $net
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

# The scan_out gates take scan_en from a buffer of their own at the port.
# On the scan flops' enable tree, the last gate sat 13 buffers deep, and
# scan_en to scan_out missed its shift budget by 3.9 ns in run 05.
set scan_enable_port [$block findBTerm scan_en]
if {[$scan_enable_port getNet] eq "NULL"} {
    error "port scan_en has no net"
}
set scan_out_enable [odb::dbNet_create $block scan_out_enable]
port_cell scan_out_enable_buffer $buffer_cell $scan_enable_port \
    [list A [$scan_enable_port getNet] X $scan_out_enable]

set handle [open $report_dir/scan_chains.txt w]
puts $handle [format "%-6s %-5s %6s  %-50s %s" chain group flops first last]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [lindex $bands $chain] middle_y group band

    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward  [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order [lmap entry [concat $outward $inward] {lindex $entry 0}]

    # A chain never ends on a synchronizer's first stage: its output would
    # then be a metastable sample of another domain.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match *stage_1* [[lindex $order $end] getName]]} {
        incr end -1
    }
    if {$end == 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # scan_in and its buffer, flop by flop through SCD and Q, to scan_out
    set scan_input [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_input getNet] eq "NULL"} {
        error "port scan_in\[$chain\] has no net"
    }
    set scan_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    port_cell "scan_in_buffer_$chain" $buffer_cell $scan_input [list A [$scan_input getNet] X $scan_net]
    set index 0
    foreach flop $order {
        [$flop findITerm SCD] connect $scan_net
        set output [$flop findITerm Q]
        set scan_net [$output getNet]
        if {$scan_net eq "NULL"} {
            set scan_net [odb::dbNet_create $block "scan_chain_${chain}_$index"]
            $output connect $scan_net
        }
        incr index
    }

    # scan_out leaves its tie cell, which goes once nothing else uses it,
    # and takes the last flop's Q through an and2 with scan_en. The last flop
    # may have no reset, so the gate holds scan_out at 0 in operation. A
    # buffer stands between the gate and the port, as at every other port.
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_output getNet]
    $scan_output disconnect
    set output_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    set port_net   [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $scan_output connect $port_net
    port_cell "scan_out_gate_$chain" $scan_out_gate_cell $scan_output \
        [list A $scan_net B $scan_out_enable X $output_net]
    port_cell "scan_out_buffer_$chain" $buffer_cell $scan_output \
        [list A $output_net X $port_net]
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set ties {}
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbNet_destroy $tie_net
        }
        foreach tie $ties {
            set used 0
            foreach iterm [$tie getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }

    puts $handle [format "%-6d %-5s %6d  %-50s %s" $chain $group [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $handle
puts "scan_stitch: $flop_count flops in $scan_chain_count chains"
