# ------------------------------------------------------------------------------
# clock_trim.tcl
# Clock branch balance on the routed tree's parasitics
# ------------------------------------------------------------------------------

# Sourced by eco.tcl once the slow corner's SPEF and the constraints are read.
# The tree's own balance runs on global routes, and in run 07 the routed tree
# came out with 0.89 ns of skew after a balance to 0.25 ns. Here each branch
# is timed on the extracted routes, and a branch that arrives early gets
# delay buffers at its tap input. The latest branch is never padded, so the
# insertion delay does not grow.

# Sinks below a clock net: register and macro pins, through leaves and gates
proc trim_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match clock_* [$inst getName]] || [$inst findITerm GCLK] ne "NULL"} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[trim_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Driver of a tap input, past the delay buffers already ahead of it
proc trim_branch_driver {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![string match clock_delay_* [$driver getName]] && ![string match clock_trim_* [$driver getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Branches of the clk_main trunk: taps fed by a spine. The ring's taps sit
# on clk_cfg in this mode and are left alone.
set trim_taps     {}
set trim_arrivals {}
foreach inst [$block getInsts] {
    if {![string match clock_tap_* [$inst getName]]} continue
    set driver [trim_branch_driver [$inst findITerm A]]
    if {$driver eq "" || ![string match clock_spine_* [$driver getName]]} continue
    set latest 0.0
    foreach pin [trim_sinks [[$inst findITerm X] getNet]] {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    if {$latest == 0.0} {
        error "clock_trim: no timed sink below [$inst getName]"
    }
    lappend trim_taps     $inst
    lappend trim_arrivals $latest
}
if {![llength $trim_taps]} {
    error "clock_trim: no clk_main tap found"
}

set trim_latest   [tcl::mathfunc::max {*}$trim_arrivals]
set trim_earliest [tcl::mathfunc::min {*}$trim_arrivals]
set trim_padded   0
set trim_count    0
set trim_index    0
foreach tap $trim_taps arrival $trim_arrivals {
    set lead  [expr {$trim_latest - $arrival}]
    set count [expr {int(($lead - $clock_trim_slack) / $clock_pad_delay)}]
    if {$lead < $clock_balance_step || $count <= 0} continue
    set input [$tap findITerm A]
    lassign [$tap getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        set name "clock_trim_[incr trim_index]"
        while {[$block findInst $name] ne "NULL"} {
            set name "clock_trim_[incr trim_index]"
        }
        set net   [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
        [$delay findITerm A] connect [$input getNet]
        $input disconnect
        [$delay findITerm X] connect $net
        $input connect $net
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set input [$delay findITerm A]
    }
    incr trim_padded
    incr trim_count $count
}
puts [format "clock_trim: %d branches, latest %.3f ns, earliest %.3f ns, %d padded with %d buffers" \
    [llength $trim_taps] $trim_latest $trim_earliest $trim_padded $trim_count]
