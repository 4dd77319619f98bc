# ------------------------------------------------------------------------------
# check_timing_views.tcl
# Timing view of one corner against netlist and SPEF
# ------------------------------------------------------------------------------
source flow/settings.tcl

set view_dir  $build_dir/views
set corner    $::env(VIEW_CORNER)
set mode      func
set model     [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$view_dir/${design_name}_$corner.lib"}]

# Checks must agree closely. The writer's clock-to-output tables scale the
# load on the port driver's own table, which the netlist times through the
# wire to the port, and differ by up to 0.09 ns at 20 fF at ss (run 07's
# build).
set check_tolerance  0.020
set output_tolerance 0.100

# Every value below is in ns and pF, the model's units
set corner_libs [dict create slow $lib_slow typical $lib_typical fast $lib_fast]
if {![dict exists $corner_libs $corner]} {
    error "VIEW_CORNER is '$corner', not slow, typical or fast"
}
foreach path [list $model $view_dir/$design_name.v $view_dir/${design_name}_$corner.spef \
                  $view_dir/${design_name}_$mode.sdc] {
    if {![file isfile $path]} {
        puts "FAIL views $corner: $path is missing"
        exit 1
    }
}

# ==============================================================================
# Model arcs
# ==============================================================================

# arcs: {port {related type {rise table fall table}}}, a table being its load
# index (empty for a check's scalar) and its values
set arcs      {}
set direction {}
set lines     {}

proc table_at {index values load} {
    if {[llength $index] == 0} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc read_model {file} {
    upvar #0 arcs arcs direction direction
    set channel [open $file]
    set pin ""
    set related ""
    set type ""
    set table ""
    set index {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set related ""
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> value] && $pin ne ""} {
            dict set direction $pin $value
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
            set index {}
        } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> numbers] && $table ne ""} {
            set edge [expr {[string match "*rise*" $table] ? "rise" : "fall"}]
            dict set arcs $pin "$related $type" $edge [list $index [split [string map {" " ""} $numbers] ,]]
            set table ""
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table ""
        }
    }
    close $channel
}

# ==============================================================================
# Netlist, parasitics and the mode's constraints
# ==============================================================================
read_liberty [dict get $corner_libs $corner]
read_liberty $sram_lib_runtime
read_verilog $view_dir/$design_name.v
link_design  $design_name
read_spef    $view_dir/${design_name}_$corner.spef

# The model is written without the input driving cell, so the check reads
# the constraint view without it too. The three corners run side by side,
# each with a copy of its own: with one shared file, run 11's slow and fast
# checks read it half written and stopped.
file mkdir $build_dir/views_check
set source [open $view_dir/${design_name}_$mode.sdc]
set target [open $build_dir/views_check/${mode}_${corner}_undriven.sdc w]
while {[gets $source line] >= 0} {
    if {![string match "set_driving_cell *" $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $build_dir/views_check/${mode}_${corner}_undriven.sdc

# The writer sets derating aside. Clock-to-output tables are read at the
# constraints' output load, which the netlist carries too.
unset_timing_derate

read_model $model

# The port that a clock enters by: its own source port, or the master's
# port for a clock generated inside the block
proc boundary_clock {clock} {
    set name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    if {$source ne "" && [get_property $source direction] eq "input"} {
        return [get_full_name $source]
    }
    upvar #0 generated_master master
    return [dict get $master $name]
}

# Generated clocks' master ports and the output loads, as the view states them
set generated_master {}
set output_load {}
set channel [open $build_dir/views_check/${mode}_${corner}_undriven.sdc]
while {[gets $channel line] >= 0} {
    if {[regexp {create_generated_clock -name (\S+) -source \[get_ports \{?([^\]\}]+)\}?\]} $line -> name port]} {
        dict set generated_master $name $port
    }
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{?([^\]\}]+)\}?\]} $line -> load port]} {
        dict set output_load $port $load
    }
}
close $channel

# ==============================================================================
# Netlist timing of every port
# ==============================================================================

# found: {port {related type {rise value fall value}}}, as the model holds it
set found {}

proc keep {port key edge value} {
    upvar #0 found found
    if {![dict exists $found $port $key $edge] || $value > [dict get $found $port $key $edge]} {
        dict set found $port $key $edge $value
    }
}

set check_ports {}
set output_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && ![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend check_ports $port
    } elseif {[get_property $port direction] eq "output"} {
        lappend output_ports $port
    }
}

# The arrival at the port itself, with the input delay and its reference
# pin's latency. Both it and the path's own arrival leave out the launch
# offset that a path between clocks of unequal period adds at its end.
proc port_arrival {end port} {
    foreach point [get_property $end points] {
        if {[$point pin] eq [sta::get_port_pin $port]} {
            return [$point arrival]
        }
    }
    error "no point at [get_full_name $port] on its own path"
}

# Input setup and hold, as the writer counts them from a zero arrival
foreach port $check_ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 100000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {[$end is_output_delay] || [$end target_clk_edge] eq "NULL"} {
                continue
            }
            set data [expr {[[$end path] arrival] - [port_arrival $end $port]}]
            set clock [$end target_clk_delay]
            set check [$end margin]
            set sense [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
            set related [boundary_clock [$end target_clk]]
            if {[$end min_max] eq "max"} {
                set value [expr {$data - $clock + $check}]
                keep $name "$related setup_$sense" $edge [sta::time_sta_ui $value]
            } else {
                set value [expr {$clock - $data + $check}]
                keep $name "$related hold_$sense" $edge [sta::time_sta_ui $value]
            }
        }
    }
}

# Clock to output, from the launch edge of the latest path of each clock
foreach port $output_ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 100 -endpoint_path_count 100] {
            set start [[$end path] start_path]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> clock_name mark]} {
                continue
            }
            set clock [sta::find_clock $clock_name]
            set launch [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
            set sense [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
            set value [sta::time_sta_ui [expr {[$end data_arrival_time] - $launch}]]
            keep $name "[boundary_clock $clock] $sense" $edge $value
        }
    }
}

# The forwarded clock pins end no data path. Their model arc is the launch
# of the forwarded clock from clk_main, which the netlist gives as the
# generated clock's latency at the pin.
source /opt/signoff/sdc.tcl
foreach port [get_ports {lane_clk rd_clk}] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
        dict for {key latency} [::clock_arrival::edges $vertex $edge max] {
            lassign $key clock scene launch
            if {$launch eq "rise"} {
                keep $name "[boundary_clock [sta::find_clock $clock]] rising_edge" $edge [sta::time_sta_ui $latency]
            }
        }
    }
}

# ==============================================================================
# Comparison
# ==============================================================================
set compared 0
set failures 0
set worst_check  0.0
set worst_output 0.0
set timed_inputs 0
set timed_outputs 0
set untimed {}

proc fail {text} {
    upvar #0 failures failures corner corner
    incr failures
    if {$failures <= 400} {
        puts "FAIL views $corner: $text"
    }
}

foreach port [concat $check_ports $output_ports] {
    set name [get_full_name $port]
    if {![dict exists $found $name]} {
        lappend untimed $name
        if {[dict exists $arcs $name]} {
            fail "$name has model arcs [dict keys [dict get $arcs $name]] but no timed path"
        }
        continue
    }
    if {[get_property $port direction] eq "input"} {
        incr timed_inputs
    } else {
        incr timed_outputs
    }
    dict for {key edges} [dict get $found $name] {
        if {![dict exists $arcs $name $key]} {
            fail "$name has no $key arc, netlist [dict get $edges rise] ns"
            continue
        }
        dict for {edge value} $edges {
            if {![dict exists $arcs $name $key $edge]} {
                fail "$name $key has no $edge value"
                continue
            }
            set load [expr {[dict exists $output_load $name] ? [dict get $output_load $name] : 0.0}]
            set model_value [table_at {*}[dict get $arcs $name $key $edge] $load]
            set difference [expr {abs($model_value - $value)}]
            incr compared
            if {[string match "*_edge" $key]} {
                set tolerance $output_tolerance
                set worst_output [expr {max($worst_output, $difference)}]
            } else {
                set tolerance $check_tolerance
                set worst_check [expr {max($worst_check, $difference)}]
            }
            if {$difference > $tolerance} {
                fail [format "%s %s %s model %.4f netlist %.4f ns" $name $key $edge $model_value $value]
            }
        }
    }
    if {![dict exists $arcs $name]} {
        continue
    }
    foreach key [dict keys [dict get $arcs $name]] {
        if {![dict exists $found $name $key] && ![string match "* *clock_tree_path" $key]} {
            fail "$name has a $key arc that the netlist does not time"
        }
    }
}

# Ports that func does not time, and the reason
set held {}
set quiet {}
foreach name $untimed {
    set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]
    if {$value in {0 1}} {
        lappend held "$name=$value"
    } else {
        lappend quiet $name
    }
}
puts "views $corner: untimed in $mode, held constant: [join $held { }]"
if {[llength $quiet]} {
    fail "untimed in $mode and not constant: [join $quiet { }]"
}

set result [expr {$failures ? "FAIL" : "PASS"}]
puts [format "%s views %s: %s, %d of %d inputs and %d of %d outputs timed, %d values compared, worst difference %.4f ns on checks (tolerance %.3f), %.4f ns on outputs (tolerance %.3f), %d failures" \
          $result $corner [file tail $model] $timed_inputs [llength $check_ports] \
          $timed_outputs [llength $output_ports] $compared $worst_check $check_tolerance \
          $worst_output $output_tolerance $failures]
exit [expr {$failures ? 1 : 0}]
