# ------------------------------------------------------------------------------
# clock_trim.tcl
# Clock trim and repair on the routed tree's parasitics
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

# ==============================================================================
# Forwarded-clock registers
# ==============================================================================

# In shift, sign-off judges each forwarded-clock register's lead on the
# registers' mean clock arrival against a port skew of 1.5 ns. In run 10 the
# rd_clk register led by 1.52 ns after the ECO. The lead is read here on the
# routed parasitics before any pad of this round, with the late derate, and a
# register that leads by more than forward_lead_limit gets one delay buffer
# for each pad delay of the excess, rounded up, ahead of its early inverter.
# The branch pads below then raise the mean by about 0.13 ns (run 10), so a
# lead at the limit reads about 1.36 ns at sign-off, which has no derate.
set forward_lead_limit 1.30
set forward_sum   0.0
set forward_count 0
# Spare flops' clocks are tied low until a metal change uses one, and read
# -INF; the mean is taken over clocked registers only.
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match -nocase *inf $arrival]} continue
    if {[string match *u_macro* [get_full_name $pin]]} continue
    set forward_sum [expr {$forward_sum + $arrival}]
    incr forward_count
}
set forward_mean [expr {$forward_sum / $forward_count}]

set forward_index 0
foreach early [$block getInsts] {
    if {![string match clock_early_* [$early getName]]} continue
    set register_pin ""
    foreach load [[[$early findITerm Y] getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} {
            set register_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
    }
    set arrival [get_property [get_pins $register_pin] arrival_max_rise]
    set lead    [expr {$forward_mean - $arrival}]
    set count   [expr {max(0, int(ceil(($lead - $forward_lead_limit) / $clock_pad_delay)))}]
    set input   [$early findITerm A]
    lassign [$early getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        set name "clock_forward_trim_[incr forward_index]"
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
    puts [format "clock_trim: %s at %.3f ns, %.3f ns ahead of the mean of %d registers, %d delay buffers" \
        $register_pin $arrival $lead $forward_count $count]
}

# ==============================================================================
# Branch balance
# ==============================================================================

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

# ==============================================================================
# Gate copies
# ==============================================================================

# A gate copy drives its sinks directly, and in run 10 one lane copy with 7
# sinks over 48 x 76 um gave 152.3 ps at tt against sign-off's clock-pin
# limit of 150 ps (0.257 ns at ss, where tt reads about 0.59 of ss on these
# nets). A copy whose sinks pass copy_slew_limit at ss gets a second copy for
# the half of its sinks farther from it, on the same clock, enable and test
# enable. The name keeps the copy pattern that the constraints' clk_adc and
# clk_rd definitions match.
set copy_slew_limit 0.225
set copy_count 0
foreach gate [$block getInsts] {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sinks {}
    set worst 0.0
    lassign [$gate getLocation] gate_x gate_y
    foreach load [[$output getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max_rise]
        set worst [expr {max($worst, $slew)}]
        lassign [$load getAvgXY] found x y
        lappend sinks [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $x $y $load]
    }
    if {$worst <= $copy_slew_limit || [llength $sinks] < 2} continue

    regsub {_copy_[0-9]+$} [$gate getName] "" base
    set index 1
    while {[$block findInst "${base}_copy_$index"] ne "NULL"} {
        incr index
    }
    set name "${base}_copy_$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net

    set far [lrange [lsort -real -decreasing -index 0 $sinks] 0 [expr {[llength $sinks] / 2 - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $far {
        lassign $item distance x y load
        $load disconnect
        $load connect $copy_net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
    $copy setPlacementStatus PLACED
    incr copy_count
    puts [format "clock_trim: %s at %.3f ns of slew, %d of %d sinks moved to %s" \
        [$gate getName] $worst [llength $far] [llength $sinks] $name]
}
puts "clock_trim: $copy_count gate copies added"

# ==============================================================================
# Ring clock root
# ==============================================================================

# In shift the ring's flip-flops take clk_main through the ring's clock mux
# and the ring's own tree, and sign-off judges them against the mean register
# arrival with a port skew of 1.5 ns. In run 13, whose clk_main tree came
# 0.3 ns earlier than run 12's, they lagged the mean by 1.58 ns at ss. The
# mux2_4 took 0.77 ns to drive the 540 um wire to the ring's root, whose
# input then saw 0.52 ns of slew, and the root, a clkbuf_16, took 0.86 ns to
# drive its 0.43 pF. An inverter beside the mux now drives that wire, and the
# root becomes an inverter, which at ss takes about half a clkbuf_16's delay
# on the same load. Both sit above every ring sink, so the ring's skew stays
# as it is. This step comes last, so that the trim above reads the routed
# parasitics of an unchanged trunk.
set ring_mux  [$block findInst u_clock_reset.u_clock_mux_ring.u_cell]
set ring_net  [[$ring_mux findITerm X] getNet]
set ring_root ""
foreach iterm [$ring_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match clock_ring_root_* [[$iterm getInst] getName]]} {
        set ring_root [$iterm getInst]
    }
}
if {$ring_root eq ""} {
    error "clock_trim: no ring root on the net of the ring's clock mux"
}

# The mux's own net keeps the true clock and now ends at the inverter
set drive_net [odb::dbNet_create $block clock_ring_drive_net]
$drive_net setSigType CLOCK
set drive [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_inverter] clock_ring_drive]
[$drive findITerm A] connect $ring_net
[$drive findITerm Y] connect $drive_net
$drive setLocation {*}[$ring_mux getLocation]
$drive setPlacementStatus PLACED

set root_name   [$ring_root getName]
set root_output [[$ring_root findITerm X] getNet]
lassign [$ring_root getLocation] x y
odb::dbInst_destroy $ring_root
set ring_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_inverter] $root_name]
[$ring_root findITerm A] connect $drive_net
[$ring_root findITerm Y] connect $root_output
$ring_root setLocation $x $y
$ring_root setPlacementStatus PLACED
puts "clock_trim: an inverter beside the ring's clock mux, and $root_name an inverter"
