# ------------------------------------------------------------------------------
# clock_report.tcl
# Clock insertion, skew, slew and utilization targets
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

# ==============================================================================
# Inputs
# ==============================================================================
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode        [setting CLOCK_MODE   func]
set corner      [setting CLOCK_CORNER slow]
set database    [setting CLOCK_DB     $build_dir/5_cts.odb]
set sdc_file    [setting CLOCK_SDC    constraints/$mode.sdc]
set spef_file   [setting CLOCK_SPEF   ""]
set output_file [setting CLOCK_OUTPUT $report_dir/clock_${mode}_${corner}.txt]

# The specification's limits. An override may only tighten one.
set specification_limits {
    CLOCK_INSERTION_MAIN_NS    3.0
    CLOCK_INSERTION_DIVIDED_NS 3.5
    CLOCK_SKEW_NS              0.6
}

# Group of each sink: its domain in the functional mode, and the clock that
# reaches it in each mode. In shift, test_mode opens every gate and the ring
# mux passes clk_main, so every group is timed from the clk_main pin.
set group_label {main clk_main adc clk_adc rd clk_rd ring clk_cfg}
set group_clock(func)  {main clk_main adc clk_adc rd clk_rd ring clk_cfg}
set group_clock(shift) {main clk_main adc clk_main rd clk_main ring clk_main}
set forwarded_clock(func)  {lane_clk clk_adc_fwd rd_clk clk_rd_fwd}
set forwarded_clock(shift) {}

# A clock net that drives more loads than this has no tree below it
set untreed_fanout 100

# Paths enumerated per endpoint on each crossing
set crossing_paths_per_endpoint 50

# ==============================================================================
# Report lines and verdicts
# ==============================================================================
set lines  {}
set passed 0
set failed 0

proc line {{text ""}} {
    lappend ::lines $text
}

proc verdict {passing} {
    if {$passing} {
        incr ::passed
        return PASS
    }
    incr ::failed
    return FAIL
}

proc finish {} {
    line
    line "clock_report: $::passed passed, $::failed failed"
    file mkdir [file dirname $::output_file]
    set handle [open $::output_file w]
    puts $handle [join $::lines "\n"]
    close $handle
    puts [join $::lines "\n"]
    exit [expr {$::failed > 0 || $::passed == 0}]
}

# Stops the report with one failed item, for an input that cannot be measured
proc refuse {item reason} {
    line [format "%-24s %s" $item $reason]
    verdict 0
    finish
}

proc nanoseconds {seconds} {
    return [sta::time_sta_ui $seconds]
}

# ==============================================================================
# Input checks
# ==============================================================================

# A crash leaves no report behind, never an earlier one
file delete -force $output_file

line "clock_report  mode $mode, corner $corner"
line "database      $database"
line "constraints   $sdc_file"

set limits {}
foreach {name value} $specification_limits {
    set requested [setting $name $value]
    if {![string is double -strict $requested] || $requested > $value} {
        refuse "limit $name" "$requested is not a number at or below the specification's $value"
    }
    dict set limits $name $requested
    if {$requested != $value} {
        line [format "%-13s %s = %s ns, tighter than the specification's %s ns" limit $name $requested $value]
    }
}
set insertion_main_limit    [dict get $limits CLOCK_INSERTION_MAIN_NS]
set insertion_divided_limit [dict get $limits CLOCK_INSERTION_DIVIDED_NS]
set skew_limit              [dict get $limits CLOCK_SKEW_NS]

if {$mode ni {func shift}} {
    refuse "mode" "'$mode' is neither func nor shift"
}
switch -- $corner {
    slow    { set cell_lib $lib_slow }
    fast    { set cell_lib $lib_fast }
    default { refuse "corner" "'$corner' is neither slow nor fast" }
}
foreach path [list $database $sdc_file $cell_lib $sram_lib] {
    if {![file readable $path]} {
        refuse "input" "missing file $path"
    }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
    refuse "input" "missing file $spef_file"
}
line "liberty       [file tail $cell_lib], [file tail $sram_lib]"

# ==============================================================================
# Read
# ==============================================================================
if {[catch {
    read_db      $database
    read_liberty $cell_lib
    read_liberty $sram_lib
} message]} {
    refuse "read" $message
}

# Each clock-path slew limit that the SDC sets is recorded as it is read
set clock_slew_limits {}
rename set_max_transition set_max_transition_sdc
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set operands [lsearch -inline -all -not -glob $args -*]
        set value [lindex $operands 0]
        foreach clock [lindex $operands end] {
            set name [get_name $clock]
            if {![dict exists $::clock_slew_limits $name] || $value < [dict get $::clock_slew_limits $name]} {
                dict set ::clock_slew_limits $name $value
            }
        }
    }
    uplevel 1 [list set_max_transition_sdc {*}$args]
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    refuse "constraints" $message
}

# ==============================================================================
# Parasitics
# ==============================================================================
set block [ord::get_db_block]
if {$spef_file ne ""} {
    if {[catch {read_spef $spef_file} message]} {
        refuse "parasitics" $message
    }
    line "parasitics    $spef_file"
} else {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    if {$unplaced > 0} {
        refuse "parasitics" "no SPEF given and $unplaced instances are not placed"
    }
    set_wire_rc -signal -layer met2
    set_wire_rc -clock  -layer met3
    estimate_parasitics -placement
    line "parasitics    estimated from placement (met2 signal, met3 clock)"
}
line "arrivals      rising clock edge, late analysis with the SDC's derates, from the clock's input pin"
if {$mode eq "shift"} {
    line "groups        every group is clocked from the clk_main pin in this mode and keeps its functional name"
}
line

# ==============================================================================
# Clocks
# ==============================================================================
set expected_clocks [lsort -unique [concat \
    [dict values $group_clock($mode)] [dict values $forwarded_clock($mode)]]]
foreach name $expected_clocks {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL"} {
        refuse "clock $name" "not defined by $sdc_file"
    }
    if {![$clock is_propagated]} {
        refuse "clock tree" "clock $name is ideal, so no tree is built"
    }
}

# ==============================================================================
# Clock network
# ==============================================================================

# Gates and the mux that start each divided or ring network, by instance
# name. The tree copies each gate beside its groups of sinks; a copy keeps
# its gate's name with a suffix.
set lane_gates  [get_cells -quiet {g_lane[*].u_lane.u_clock_gate.u_cell}]
set drain_gate  [get_cells -quiet u_drain.u_clock_gate_rd.u_cell]
set ring_mux    [get_cells -quiet u_clock_reset.u_clock_mux_ring.u_cell]
if {[llength $lane_gates] != 16 || [llength $drain_gate] != 1 || [llength $ring_mux] != 1} {
    refuse "clock structure" "found [llength $lane_gates] lane gates, [llength $drain_gate] readout gate, [llength $ring_mux] ring mux"
}
set gate_group {}
foreach gate [get_cells -quiet {g_lane[*].u_lane.u_clock_gate.u_cell g_lane[*].u_lane.u_clock_gate.u_cell_copy_*}] {
    dict set gate_group [get_full_name $gate] adc
}
foreach gate [get_cells -quiet {u_drain.u_clock_gate_rd.u_cell u_drain.u_clock_gate_rd.u_cell_copy_*}] {
    dict set gate_group [get_full_name $gate] rd
}
set ring_mux_name [get_full_name $ring_mux]

proc port_pin {name} {
    return [sta::get_port_pin_error port $name]
}

proc net_of {pin} {
    if {[$pin is_top_level_port]} {
        set bterm [$::block findBTerm [get_full_name $pin]]
        return [get_nets [[$bterm getNet] getName]]
    }
    return [$pin net]
}

proc leaf_loads {driver} {
    set loads {}
    set net [net_of $driver]
    if {$net eq "NULL" || $net eq ""} {
        return {}
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_load] && ![$pin is_top_level_port] && [$pin is_leaf]} {
            lappend loads $pin
        }
    }
    $pins finish
    return $loads
}

proc output_pin {inst} {
    set pins [$inst pin_iterator]
    set found ""
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            set found $pin
        }
    }
    $pins finish
    return $found
}

# Walk every clock net from the two clock pins. Register and macro clock
# pins and clock-gate inputs are sinks; buffers, inverters, gates and the
# ring mux pass the walk on.
set sinks         {}
set gate_sinks    {}
set network_pins  {}
set stray_pins    {}
set crowded_nets  {}
set visited       [dict create]
set queue [list [list [port_pin clk_main] main] [list [port_pin clk_cfg] ring]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry driver group
    dict lappend network_pins $group $driver
    set loads [leaf_loads $driver]
    if {[llength $loads] > $untreed_fanout} {
        lappend crowded_nets "[get_full_name [net_of $driver]] ([llength $loads] loads)"
    }
    foreach load $loads {
        set name [get_full_name $load]
        if {[dict exists $visited $name]} continue
        dict set visited $name 1
        dict lappend network_pins $group $load
        set inst      [$load instance]
        set inst_name [get_full_name $inst]
        set cell      [$inst liberty_cell]
        set port_name [get_name [$load liberty_port]]
        if {[get_property $load is_register_clock]} {
            dict lappend sinks $group $load
        } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            lappend queue [list [output_pin $inst] $group]
        } elseif {$port_name eq "CLK" && [string match *dlclkp* [$cell name]]} {
            dict lappend sinks $group $load
            dict lappend gate_sinks $group $load
            set next_group [expr {[dict exists $gate_group $inst_name] ? [dict get $gate_group $inst_name] : $group}]
            lappend queue [list [$inst find_pin GCLK] $next_group]
        } elseif {$inst_name eq $ring_mux_name && $port_name in {A0 A1}} {
            if {![dict exists $visited $ring_mux_name/X]} {
                dict set visited $ring_mux_name/X 1
                lappend queue [list [$inst find_pin X] ring]
            }
        } else {
            lappend stray_pins $name
        }
    }
}

if {[llength $crowded_nets]} {
    line "0. Clock tree"
    line "No tree is built: these clock nets drive more than $untreed_fanout loads each."
    foreach net [lrange $crowded_nets 0 9] {
        line "    $net"
    }
    refuse "clock tree" "not built ([llength $crowded_nets] untreed clock nets)"
}
foreach group [dict keys $group_label] {
    if {![dict exists $sinks $group]} {
        refuse "sinks" "no [dict get $group_label $group] sinks found"
    }
}

# Forwarded-clock flops sit on an early clk_main branch by design, so they
# are kept out of the balanced clk_main set. Each is found from its pin.
proc driving_registers {pin depth} {
    set found {}
    set net [net_of $pin]
    if {$net eq "NULL" || $net eq "" || $depth > 6} {
        return {}
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set driver [$pins next]
        if {![$driver is_driver] || [$driver is_top_level_port] || ![$driver is_leaf]} continue
        set inst [$driver instance]
        set inputs [$inst pin_iterator]
        set is_register 0
        set next_pins {}
        while {[$inputs has_next]} {
            set input [$inputs next]
            if {[get_property $input is_register_clock]} {
                set is_register 1
            } elseif {[$input is_load]} {
                lappend next_pins $input
            }
        }
        $inputs finish
        if {$is_register} {
            lappend found [get_full_name $inst]
        } else {
            foreach input $next_pins {
                lappend found {*}[driving_registers $input [expr {$depth + 1}]]
            }
        }
    }
    $pins finish
    return [lsort -unique $found]
}

set early_registers {}
foreach port {lane_clk rd_clk} {
    set registers [driving_registers [port_pin $port] 0]
    if {[llength $registers] != 1} {
        refuse "forwarded clocks" "$port is driven by [llength $registers] registers, one expected"
    }
    dict set early_registers [lindex $registers 0] $port
}

# ==============================================================================
# Arrivals
# ==============================================================================
sta::worst_slack_cmd max

# Late and early arrival of the clock's rising edge at a pin, in ns
set unparsed_tags 0
proc rising_arrival {pin clock_name} {
    set clock [sta::find_clock $clock_name]
    set edge_time [$clock time rise]
    set late  ""
    set early ""
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            foreach side {max min} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag  [$path tag]
                    if {![regexp {^\d+ \S+ [\^v](?:max|min) } $tag]} {
                        incr ::unparsed_tags
                        continue
                    }
                    if {![regexp {^\d+ \S+ \S+ (\S+) \^ \(clock prop\)} $tag -> tag_clock]} continue
                    if {$tag_clock ne $clock_name} continue
                    set arrival [nanoseconds [expr {[$path arrival] - $edge_time}]]
                    if {$side eq "max" && ($late eq "" || $arrival > $late)} {
                        set late $arrival
                    }
                    if {$side eq "min" && ($early eq "" || $arrival < $early)} {
                        set early $arrival
                    }
                }
                $paths finish
            }
        }
    }
    if {$late eq "" || $early eq ""} {
        return {}
    }
    return [list $late $early]
}

# arrival: pin name -> {late early}; sink_kind: pin name -> flop, macro, gate, early
set arrival   {}
set sink_kind {}
set unclocked {}
foreach group [dict keys $group_label] {
    set clock [dict get $group_clock($mode) $group]
    set gates [expr {[dict exists $gate_sinks $group] ? [dict get $gate_sinks $group] : {}}]
    foreach pin [dict get $sinks $group] {
        set name [get_full_name $pin]
        set inst [$pin instance]
        set times [rising_arrival $pin $clock]
        if {![llength $times]} {
            lappend unclocked "$name ($clock)"
            continue
        }
        dict set arrival $name $times
        if {$pin in $gates} {
            dict set sink_kind $name gate
        } elseif {[[$inst cell] name] eq $sram_master} {
            dict set sink_kind $name macro
        } elseif {[dict exists $early_registers [get_full_name $inst]]} {
            dict set sink_kind $name early
        } else {
            dict set sink_kind $name flop
        }
    }
}
if {$unparsed_tags > 0} {
    refuse "arrivals" "$unparsed_tags path tags could not be read"
}
if {[llength $unclocked]} {
    line "Sinks that their clock does not reach:"
    foreach name [lrange $unclocked 0 9] {
        line "    $name"
    }
    refuse "arrivals" "[llength $unclocked] sinks have no arrival of their clock"
}

# Figures of a set of sink pins: count, least and greatest late arrival,
# mean late arrival, latest pin and least early arrival
proc sink_figures {group kinds} {
    set count 0
    set total 0.0
    set low  ""
    set high ""
    set latest ""
    set earliest ""
    foreach pin [dict get $::sinks $group] {
        set name [get_full_name $pin]
        if {[dict get $::sink_kind $name] ni $kinds} continue
        lassign [dict get $::arrival $name] late early
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
        incr count
        set total [expr {$total + $late}]
        if {$low eq "" || $late < $low} {
            set low $late
        }
        if {$high eq "" || $late > $high} {
            set high $late
            set latest $name
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list $count $low $high [expr {$total / $count}] $latest $earliest]
}

# Forwarded clock pins: arrival of the generated clock at its own port
set forwarded_arrival {}
foreach {port clock} $forwarded_clock($mode) {
    set times [rising_arrival [port_pin $port] $clock]
    if {![llength $times]} {
        refuse "forwarded clocks" "$clock has no arrival at $port"
    }
    dict set forwarded_arrival $port $times
}

# ==============================================================================
# 1. Insertion delay
# ==============================================================================
line "1. Insertion delay"
line "The late arrival at every sink is held to the limit. The"
line "minimum is the early arrival of the earliest sink."
line [format "%-22s %-11s %6s %8s %8s %9s  %s" sinks clock count min_ns max_ns limit_ns result]

set insertion_rows {
    main {flop macro gate early} "clk_main, all sinks"
    adc  {flop}                  "clk_adc flops"
    rd   {flop}                  "clk_rd flops"
    ring {flop}                  "clk_cfg flops"
}
set latest_sinks {}
foreach {group kinds label} $insertion_rows {
    set clock [dict get $group_clock($mode) $group]
    set figures [sink_figures $group $kinds]
    if {![llength $figures]} {
        line [format "%-22s %-11s %6d %8s %8s %9s  %s" $label $clock 0 - - - [verdict 0]]
        continue
    }
    lassign $figures count low high mean latest earliest
    switch -- $group {
        main    { set limit $insertion_main_limit }
        ring    { set limit "" }
        default { set limit $insertion_divided_limit }
    }
    if {$limit eq ""} {
        set result INFO
        set limit_text none
    } else {
        set result [verdict [expr {$high <= $limit}]]
        set limit_text [format %.3f $limit]
    }
    line [format "%-22s %-11s %6d %8.3f %8.3f %9s  %s" $label $clock $count $earliest $high $limit_text $result]
    lappend latest_sinks $label $latest $high
}
foreach port {lane_clk rd_clk} {
    if {[dict exists $forwarded_arrival $port]} {
        lassign [dict get $forwarded_arrival $port] late early
        set clock [dict get $forwarded_clock($mode) $port]
        line [format "%-22s %-11s %6d %8.3f %8.3f %9.3f  %s" "$port pin" $clock 1 $early $late \
            $insertion_divided_limit [verdict [expr {$late <= $insertion_divided_limit}]]]
    } else {
        set value [sta::pin_sim_logic_value [port_pin $port]]
        if {$value eq "0"} {
            line [format "%-22s %-11s %6s %8s %8s %9s  %s" "$port pin" - - - - - "INFO held low in this mode"]
        } else {
            line [format "%-22s %-11s %6s %8s %8s %9s  %s" "$port pin" - - - - - "[verdict 0] no clock and not held low ($value)"]
        }
    }
}
line
line "The latest sink of each set is listed below."
foreach {label name high} $latest_sinks {
    line [format "    %-22s %8.3f  %s" $label $high $name]
}
line "Clock-gate inputs counted as clk_main sinks: [llength [dict keys [dict filter $sink_kind value gate]]]"
line "Macro clock pins counted as clk_main sinks: [llength [dict keys [dict filter $sink_kind value macro]]]"
if {[llength $stray_pins]} {
    line "Clock nets also reach [llength $stray_pins] pins that are no clock pin, e.g. [lindex $stray_pins 0]"
}
line

# The specification's latency budget (section 10) holds for the slow corner
# and the functional mode
if {$corner eq "slow" && $mode eq "func"} {
    line "Against the specification's clock latency budget, section 10 (estimates, no verdict):"
    line [format "%-26s %8s %10s" point max_ns budget_ns]
    foreach {group kinds label budget} {
        main {flop}  "clk_main flops"       2.90
        adc  {flop}  "clk_adc flops"        2.91
        rd   {flop}  "clk_rd flops"         2.70
    } {
        line [format "%-26s %8.3f %10.2f" $label [lindex [sink_figures $group $kinds] 2] $budget]
    }
    foreach {port budget} {lane_clk 2.86 rd_clk 3.09} {
        line [format "%-26s %8.3f %10.2f" "$port pin" [lindex [dict get $forwarded_arrival $port] 0] $budget]
    }
    line
}

# ==============================================================================
# 2. Skew
# ==============================================================================
line "2. Skew"
line "Within a domain, skew is the spread of the late arrivals. The forwarded-clock"
line "flops are on an early clk_main branch by design and are listed apart."
line [format "%-34s %6s %8s %8s %8s %9s  %s" sinks count min_ns max_ns skew_ns limit_ns result]
set skew_rows {
    main {flop macro} "clk_main flops and macro pins"
    adc  {flop}       "clk_adc flops"
    rd   {flop}       "clk_rd flops"
    ring {flop}       "clk_cfg flops"
}
foreach {group kinds label} $skew_rows {
    set figures [sink_figures $group $kinds]
    if {![llength $figures]} {
        line [format "%-34s %6d %8s %8s %8s %9s  %s" $label 0 - - - - [verdict 0]]
        continue
    }
    lassign $figures count low high
    set skew [expr {$high - $low}]
    line [format "%-34s %6d %8.3f %8.3f %8.3f %9.3f  %s" $label $count $low $high $skew $skew_limit \
        [verdict [expr {$skew <= $skew_limit}]]]
}
foreach {name port} $early_registers {
    foreach pin [dict get $sinks main] {
        if {[get_full_name [$pin instance]] eq $name} {
            line [format "%-34s %6d %8.3f %8s %8s %9s  %s" "$port flop (early branch)" 1 \
                [lindex [dict get $arrival [get_full_name $pin]] 0] - - - INFO]
        }
    }
}
line

# Crossing paths: launch arrival minus capture arrival on every timed path
# between the clk_main sinks and the clk_adc or clk_rd sinks
proc group_instances {group} {
    set names {}
    foreach pin [dict get $::sinks $group] {
        if {[dict get $::sink_kind [get_full_name $pin]] in {flop macro early}} {
            lappend names [$pin instance]
        }
    }
    return $names
}

# Clock pin of a path's launch register, the first sink met walking back
# from the startpoint (the pins of a path run from its end to its clock)
proc launch_clock_pin {path} {
    foreach pin [$path pins] {
        set name [get_full_name $pin]
        if {[dict exists $::arrival $name]} {
            return $name
        }
    }
    return ""
}

line "Crossing skew is the launch arrival minus the capture arrival on each timed"
line "path, setup and hold, up to $crossing_paths_per_endpoint paths an endpoint."
line [format "%-22s %6s %8s %9s  %s" crossing paths skew_ns limit_ns result]
set crossing_rows {
    main adc "clk_main to clk_adc"
    adc  main "clk_adc to clk_main"
    main rd  "clk_main to clk_rd"
    rd   main "clk_rd to clk_main"
}
set worst_crossings {}
set crossing_count {adc 0 rd 0}
foreach {from to label} $crossing_rows {
    set path_ends [find_timing_paths -from [group_instances $from] -to [group_instances $to] \
        -path_delay min_max -group_path_count 1000000 \
        -endpoint_path_count $crossing_paths_per_endpoint -unique_paths_to_endpoint]
    set count 0
    set worst ""
    set worst_pair ""
    set unmatched 0
    foreach path_end $path_ends {
        set capture [get_full_name [get_property $path_end endpoint_clock_pin]]
        set launch [launch_clock_pin [$path_end path]]
        if {![dict exists $arrival $capture] || $launch eq ""} {
            incr unmatched
            continue
        }
        incr count
        set skew [expr {[lindex [dict get $arrival $launch] 0] - [lindex [dict get $arrival $capture] 0]}]
        if {$worst eq "" || abs($skew) > abs($worst)} {
            set worst $skew
            set worst_pair "$launch -> $capture"
        }
    }
    set divided [expr {$from eq "main" ? $to : $from}]
    dict incr crossing_count $divided $count
    if {$unmatched > 0} {
        line [format "%-22s %6d %8s %9s  %s" $label $count - - "[verdict 0] $unmatched paths without a known clock pin"]
    } elseif {$count == 0} {
        line [format "%-22s %6d %8s %9s  %s" $label 0 - - "INFO no timed path"]
    } else {
        line [format "%-22s %6d %8.3f %9.3f  %s" $label $count $worst $skew_limit \
            [verdict [expr {abs($worst) <= $skew_limit}]]]
        lappend worst_crossings $label $worst_pair
    }
}
foreach {divided count} $crossing_count {
    if {$count == 0} {
        line [format "%-22s %6d %8s %9s  %s" "clk_$divided crossings" 0 - - "[verdict 0] no crossing path found"]
    }
}
line
line "The worst path of each crossing runs between these clock pins."
foreach {label pair} $worst_crossings {
    line [format "    %-22s %s" $label $pair]
}
line

# ==============================================================================
# 3. Divided-clock arrival against clk_main
# ==============================================================================
line "3. Divided-clock arrival against clk_main ($corner corner)"
line "Each arrival is compared with the mean late arrival of the clk_main flops."
line [format "%-22s %10s %14s %10s" point arrival_ns clk_main_ns offset_ns]
set main_mean [lindex [sink_figures main {flop}] 3]
foreach {group label} {adc "clk_adc flops (mean)" rd "clk_rd flops (mean)"} {
    set mean [lindex [sink_figures $group {flop}] 3]
    line [format "%-22s %10.3f %14.3f %10.3f" $label $mean $main_mean [expr {$mean - $main_mean}]]
}
foreach port {lane_clk rd_clk} {
    if {[dict exists $forwarded_arrival $port]} {
        set late [lindex [dict get $forwarded_arrival $port] 0]
        line [format "%-22s %10.3f %14.3f %10.3f" "$port pin" $late $main_mean [expr {$late - $main_mean}]]
    } else {
        line [format "%-22s %10s %14.3f %10s" "$port pin" "held low" $main_mean -]
    }
}
line

# ==============================================================================
# 4. Clock-pin slew
# ==============================================================================
line "4. Clock-pin slew"
if {[dict size $clock_slew_limits] == 0} {
    line "The SDC sets no clock-path slew limit (set_max_transition -clock_path), so"
    line "the worst late slew of each network is reported without a verdict."
} else {
    line "Each pin is held to the tightest clock-path limit among the clocks that reach it."
}
line [format "%-14s %8s %10s %9s  %s" network pins worst_ns limit_ns result]
foreach group [dict keys $group_label] {
    set high     ""
    set high_pin ""
    set checked  0
    set misses   0
    set tightest ""
    foreach pin [dict get $network_pins $group] {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {![llength $clocks]} continue
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach transition {rise fall} {
                set slew [expr {max($slew, [nanoseconds [$vertex slew $transition max]])}]
            }
        }
        if {$high eq "" || $slew > $high} {
            set high     $slew
            set high_pin [get_full_name $pin]
        }
        set limit ""
        foreach clock $clocks {
            if {[dict exists $clock_slew_limits $clock]} {
                set value [dict get $clock_slew_limits $clock]
                if {$limit eq "" || $value < $limit} {
                    set limit $value
                }
            }
        }
        if {$limit eq ""} continue
        incr checked
        if {$slew > $limit} {
            incr misses
        }
        if {$tightest eq "" || $limit < $tightest} {
            set tightest $limit
        }
    }
    set label [dict get $group_label $group]
    set pin_count [llength [dict get $network_pins $group]]
    if {$high eq ""} {
        line [format "%-14s %8d %10s %9s  %s" $label $pin_count - - "INFO no clock in this mode"]
    } elseif {$checked == 0} {
        line [format "%-14s %8d %10.3f %9s  %s" $label $pin_count $high none "INFO at $high_pin"]
    } else {
        line [format "%-14s %8d %10.3f %9.3f  %s" $label $pin_count $high $tightest \
            "[verdict [expr {$misses == 0}]] $misses of $checked pins over, worst at $high_pin"]
    }
}
line

# ==============================================================================
# 5. Utilization
# ==============================================================================
line "5. Utilization"
set dbu [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
line "Cells (taps and tree included, fill and decap left out) and macros over the core area:"
line [format "%-14s %14s" item area_um2]
line [format "%-14s %14.0f" cells $cell_area]
line [format "%-14s %14.0f" macros $macro_area]
line [format "%-14s %14.0f" core $core_area]
line [format "%-14s %13.2f %%  INFO" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

finish
