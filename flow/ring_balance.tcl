# ------------------------------------------------------------------------------
# ring_balance.tcl
# Delay buffers on the ring clock's early branches
# ------------------------------------------------------------------------------

# Sourced by repair.tcl in its func session at ss, once the SPEF and the
# constraints are read. The ring's tree is built without balance, and in run
# 15 its sinks spread over 0.597 ns at ss against the limit of 0.6. The
# one-flop leaves beside the north pins came first, and the leaves of the
# east group, which has no span limit, came last. A branch whose sinks all
# arrive more than ring_skew_target before the latest sink gets a delay
# buffer at its input. The latest branch is never padded, so the insertion
# delay does not grow.

# ==============================================================================
# Ring tree
# ==============================================================================
set ring_mux [$block findInst u_clock_reset.u_clock_mux_ring.u_cell]
if {$ring_mux eq "NULL"} {
    error "ring_balance: no ring clock mux"
}

proc ring_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc ring_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "ring_balance: [$inst getName] has no input"
}

# Tree cells below a driver, and the sink pins that each one drives
proc ring_walk {driver} {
    global ring_children ring_sinks diode_cell
    dict set ring_children [$driver getName] {}
    dict set ring_sinks    [$driver getName] {}
    foreach iterm [[[ring_output $driver] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $diode_cell} continue
        if {[string match clock_* [$inst getName]] && [ring_output $inst] ne ""} {
            dict lappend ring_children [$driver getName] $inst
            ring_walk $inst
        } else {
            dict lappend ring_sinks [$driver getName] "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# Earliest and latest late arrival of the sinks below a tree cell
proc ring_span {name} {
    global ring_children ring_sinks ring_arrival
    set early ""
    set late  ""
    foreach pin [dict get $ring_sinks $name] {
        set arrival [dict get $ring_arrival $pin]
        if {$early eq "" || $arrival < $early} {
            set early $arrival
        }
        if {$late eq "" || $arrival > $late} {
            set late $arrival
        }
    }
    foreach child [dict get $ring_children $name] {
        lassign [ring_span [$child getName]] child_early child_late
        if {$child_early eq ""} continue
        if {$early eq "" || $child_early < $early} {
            set early $child_early
        }
        if {$late eq "" || $child_late > $late} {
            set late $child_late
        }
    }
    return [list $early $late]
}

# Highest tree cells whose every sink is before the floor. A branch that
# its pads could carry past the ceiling is split into its own branches. A
# cell below which nothing splits gets the pads that fit under the ceiling:
# in run 20 the earliest leaf, 0.644 ns before the latest sink, needed two
# pads, had room for one and got none.
proc ring_early_branches {name} {
    global ring_children ring_floor ring_ceiling ring_pad_least ring_pad_most
    set found {}
    foreach child [dict get $ring_children $name] {
        lassign [ring_span [$child getName]] early late
        if {$early eq "" || $early >= $ring_floor} continue
        set count [expr {int(ceil(($ring_floor - $early) / $ring_pad_least))}]
        set room  [expr {int(floor(($ring_ceiling - $late) / $ring_pad_most))}]
        if {$late < $ring_floor && $count <= $room} {
            lappend found [list $child $count]
        } elseif {[llength [dict get $ring_children [$child getName]]]} {
            lappend found {*}[ring_early_branches [$child getName]]
        } elseif {$late < $ring_floor && $room > 0} {
            lappend found [list $child $room]
        }
    }
    return $found
}

# Walk the tree and time every sink on the session's parasitics
proc ring_time {} {
    global ring_mux ring_children ring_sinks ring_arrival
    set ring_children [dict create]
    set ring_sinks    [dict create]
    ring_walk $ring_mux
    set ring_arrival [dict create]
    foreach pins [dict values $ring_sinks] {
        foreach pin $pins {
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} {
                error "ring_balance: no clock arrival at $pin"
            }
            dict set ring_arrival $pin $arrival
        }
    }
    return [ring_span [$ring_mux getName]]
}

# ==============================================================================
# Branch pads
# ==============================================================================

# Spread left after padding at ss. The ECO reroutes every padded net, so
# 0.15 ns is kept to the specification's limit of 0.6.
set ring_skew_target 0.45

# clkbuf_2 is the kit's smallest clock buffer step, with equal rise and
# fall. Ahead of a ring tree cell it added 0.20 to 0.21 ns at ss and 0.07 to
# 0.08 at ff, which is its own 0.23 to 0.36 ns less the gain from the faster
# edge (0.09 ns) that the padded cell then sees. Its input takes 2.2 fF where
# the tree cell's took 7.5, so the padded cell's neighbours come up to 20 ps
# earlier. Every delay cell adds 0.34 ns or more, except dlymetal6s2s, whose
# edge is twice as slow and whose fall lags its rise.
set ring_pad_cell   sky130_fd_sc_hd__clkbuf_2
set ring_pad_master [[ord::get_db] findMaster $ring_pad_cell]
set ring_pad_least  0.19
set ring_pad_most   0.30

# Timing is updated first: reading an arrival before the timing graph
# exists crashes OpenROAD
sta::worst_slack_cmd max
lassign [ring_time] ring_earliest ring_latest
set ring_floor   [expr {$ring_latest - $ring_skew_target}]
set ring_ceiling [expr {$ring_latest - $clock_trim_slack}]
puts [format "ring_balance: %d sinks from %.3f to %.3f ns, a spread of %.3f ns" \
    [dict size $ring_arrival] $ring_earliest $ring_latest [expr {$ring_latest - $ring_earliest}]]

# Pads are chosen from these arrivals alone. Once a net's pins change, the
# session keeps its extracted wire but loses the wire delay to the new pin
# and moves its neighbours by 10 to 30 ps, which would mislead a second round.
set ring_index  0
set ring_before [dict create]
foreach branch [ring_early_branches [$ring_mux getName]] {
    lassign $branch driven count
    dict set ring_before [$driven getName] [concat [ring_span [$driven getName]] $count]
    for {set step 0} {$step < $count} {incr step} {
        set name "clock_ring_balance_[incr ring_index]"
        while {[$block findInst $name] ne "NULL"} {
            set name "clock_ring_balance_[incr ring_index]"
        }
        set input [ring_input $driven]
        set net   [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set pad [odb::dbInst_create $block $ring_pad_master $name]
        [$pad findITerm A] connect [$input getNet]
        $input disconnect
        [$pad findITerm X] connect $net
        $input connect $net
        lassign [$driven getLocation] x y
        $pad setLocation [expr {max(0, $x - [$ring_pad_master getWidth])}] $y
        $pad setPlacementStatus PLACED
        set driven $pad
    }
}

lassign [ring_time] padded_earliest padded_latest
set ring_pad_count 0
dict for {branch figures} $ring_before {
    lassign $figures early late count
    lassign [ring_span $branch] new_early new_late
    puts [format "ring_balance: %s, sinks at %.3f to %.3f ns, %.3f ns before the latest, %d %s, now %.3f to %.3f ns" \
        $branch $early $late [expr {$ring_latest - $early}] $count $ring_pad_cell $new_early $new_late]
    incr ring_pad_count $count
}

# The insertion delay must not grow, so a later latest sink stops the ECO
if {$padded_latest > $ring_latest + 0.001} {
    error [format "ring_balance: latest sink moved from %.3f to %.3f ns" $ring_latest $padded_latest]
}
puts [format "ring_balance: %d branches padded with %d %s, sinks from %.3f to %.3f ns, a spread of %.3f ns, was %.3f" \
    [dict size $ring_before] $ring_pad_count $ring_pad_cell $padded_earliest $padded_latest \
    [expr {$padded_latest - $padded_earliest}] [expr {$ring_latest - $ring_earliest}]]
