# ------------------------------------------------------------------------------
# check_reset_paths.tcl
# Reset paths through asynchronous clears into held words
# ------------------------------------------------------------------------------
source flow/settings.tcl

proc stop {reason} {
    puts "RESET PATHS FAIL: $reason"
    exit 1
}

# ==============================================================================
# Inputs
# ==============================================================================
set netlist "$build_dir/1_synth.v"
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    set netlist $::env(NETLIST)
}

# A netlist straight from synthesis has no run-time copies of the SRAM views
# beside it, so it is read with the kit's, which differ only in a slew limit
# and antenna areas
set sram_abstract $sram_lef
set sram_liberty  $sram_lib
if {[file readable $sram_lef_runtime] && [file readable $sram_lib_runtime]} {
    set sram_abstract $sram_lef_runtime
    set sram_liberty  $sram_lib_runtime
}

foreach path [list $netlist $tech_lef $cell_lef $sram_abstract $lib_typical $sram_liberty] {
    if {![file readable $path]} {
        stop "missing file $path"
    }
}
# ==============================================================================
# Read
# ==============================================================================
if {[catch {
    read_lef     $tech_lef
    read_lef     $cell_lef
    read_lef     $sram_abstract
    read_liberty $lib_typical
    read_liberty $sram_liberty
    read_verilog $netlist
    link_design  $design_name
} message]} {
    stop "the netlist does not load: $message"
}

# A cell with signal pins and no timing model would cut every path through
# it. Taps and fill have none.
set unlinked {}
foreach inst [get_cells *] {
    if {[$inst liberty_cell] ne "NULL"} continue
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        if {![[$pins next] is_pwr_gnd]} {
            lappend unlinked [get_full_name $inst]
            break
        }
    }
    $pins finish
}
if {[llength $unlinked]} {
    stop "[llength $unlinked] instances have no Liberty cell, for example [lindex $unlinked 0]"
}
puts "netlist   $netlist"
puts "liberty   $lib_typical"
puts "          $sram_liberty"

# ==============================================================================
# Functional mode
# ==============================================================================
set reset_ports {rst_main_n rst_cfg_n}
foreach port [concat {clk_main clk_cfg test_mode scan_en} $reset_ports] {
    if {[get_ports -quiet $port] eq ""} {
        stop "no port $port"
    }
}

# Clocks, reset arrivals and mode
create_clock -name clk_main -period 12.5  [get_ports clk_main]
create_clock -name clk_cfg  -period 100.0 [get_ports clk_cfg]
set_input_delay 0.0 -clock clk_main [get_ports rst_main_n]
set_input_delay 0.0 -clock clk_cfg  [get_ports rst_cfg_n]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer passes a flop's clear and set arcs only when asked to. Such an arc
# carries only the edge that asserts it, so every path found below is a
# reset's assertion.
set sta_preset_clear_arcs_enabled 1

# ==============================================================================
# Endpoints
# ==============================================================================
set errors {}
set groups {}

# Ring registers sampled across crossings
set ring_registers {
    u_register_ring.main_request_reg
    u_register_ring.main_request_write_reg
    u_register_ring.main_request_gain_reg
    u_register_ring.main_request_address[*]_reg
    u_register_ring.main_request_data[*]_reg
    u_register_ring.acquire_enable_reg
    u_register_ring.laser_period_minus_one[*]_reg
    u_register_ring.window_start[*]_reg
    u_register_ring.bin_shift[*]_reg
    u_register_ring.config_update_reg
    g_lane[*].u_node.channel_enable[*]_reg
    g_lane[*].u_node.channel_low_limit[*]_reg
    g_lane[*].u_node.channel_busy_reg
    g_lane[*].u_node.snap_request_reg
    g_lane[*].u_node.snap_take_reg
}
set ring_endpoints {}
foreach pattern $ring_registers {
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        set pin [get_pins -quiet "[get_full_name $cell]/D"]
        if {$pin eq ""} {
            lappend errors "[get_full_name $cell] has no D pin"
            continue
        }
        lappend pins [get_full_name $pin]
    }
    if {![llength $pins]} {
        lappend errors "no register matches $pattern"
    }
    lappend groups $pattern $pins
    lappend ring_endpoints {*}$pins
}

# Port 0 of each gain macro
set gain_macros     {u_gain_0.u_sram.u_macro u_gain_1.u_sram.u_macro}
set write_port_pins {csb0 web0 wmask0[*] addr0[*] din0[*]}
set write_endpoints {}
foreach macro $gain_macros {
    foreach name $write_port_pins {
        set pins [lmap pin [get_pins -quiet "$macro/$name"] {get_full_name $pin}]
        if {![llength $pins]} {
            lappend errors "no pin matches $macro/$name"
        }
        lappend groups "$macro/$name" $pins
        lappend write_endpoints {*}$pins
    }
}

# Registers held at 1 for a ring write on port 0: each table's gain request
# and the request's write bit. Synthesis names a register after the output
# port it drives, so request_write comes out as gain_write.
set write_enables {
    {u_ring_bridge.gain_request[0]_reg}
    {u_ring_bridge.gain_request[1]_reg}
    {u_ring_bridge.request_write_reg u_ring_bridge.gain_write_reg}
}
set held_outputs {}
foreach names $write_enables {
    set cells [get_cells -quiet $names]
    if {[llength $cells] != 1} {
        lappend errors "[llength $cells] registers match [join $names { or }], not 1"
        continue
    }
    set cell [get_full_name $cells]
    set outputs {}
    foreach {pin value} {Q 1 Q_N 0} {
        if {[get_pins -quiet "$cell/$pin"] ne ""} {
            lappend outputs "$cell/$pin" $value
        }
    }
    if {![llength $outputs]} {
        lappend errors "$cell has no Q or Q_N pin"
    }
    lappend held_outputs {*}$outputs
}
lappend groups "write enables held at 1" [dict keys $held_outputs]

# ==============================================================================
# Paths
# ==============================================================================
set path_limit 1000000
set violations {}

# Flop whose clear or set arc a path passes last. The pins of a path run
# from its endpoint back to the port.
proc cleared_flop {path} {
    foreach pin [lrange [$path pins] 1 end] {
        if {[$pin is_top_level_port]} continue
        if {[get_name [$pin liberty_port]] in {RESET_B SET_B}} {
            return [get_full_name [$pin instance]]
        }
    }
    return "none, straight from the port"
}

# Endpoints reached from a reset port, with the cleared flop of each named one
proc reset_paths {port endpoints {to {}}} {
    set arguments [list -from [get_ports $port] -unconstrained -path_delay max \
        -group_path_count $::path_limit -endpoint_path_count 1]
    if {[llength $to]} {
        lappend arguments -to [get_pins $to]
    }
    set path_ends [find_timing_paths {*}$arguments]
    if {[llength $path_ends] >= $::path_limit} {
        stop "$port reaches $::path_limit endpoints or more, the search's limit"
    }
    set reached {}
    foreach path_end $path_ends {
        set name [get_full_name [$path_end pin]]
        set flop ""
        if {[dict exists $endpoints $name]} {
            set flop [cleared_flop [$path_end path]]
        }
        dict set reached $name $flop
    }
    return $reached
}

proc record {port reached} {
    dict for {name flop} $reached {
        if {$flop ne ""} {
            lappend ::violations [list $port $name $flop]
        }
    }
}

# Ring registers, and every endpoint for the counts
set ring_lookup {}
foreach name $ring_endpoints {
    dict set ring_lookup $name 1
}
set reached_count {}
foreach port $reset_ports {
    set reached [reset_paths $port $ring_lookup]
    dict set reached_count $port [dict size $reached]
    record $port $reached
}

# A held register must not clear asynchronously, since the case analysis
# below hides its own output
foreach {pin value} $held_outputs {
    foreach port $reset_ports {
        set path_ends [find_timing_paths -from [get_ports $port] -through [get_pins $pin] -unconstrained \
            -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $path_ends]} {
            lappend violations [list $port $pin [file dirname $pin]]
        }
    }
}

# Write ports while a ring write is enabled. The pipelines' read enables and
# addresses reach port 0 only when no ring write is enabled.
foreach {pin value} $held_outputs {
    set_case_analysis $value [get_pins $pin]
}
foreach macro $gain_macros {
    foreach name {csb0 web0} {
        set pin [get_pins -quiet "$macro/$name"]
        if {$pin eq ""} continue
        set level [sta::pin_sim_logic_value $pin]
        if {$level ne "0"} {
            lappend errors "$macro/$name is $level, not 0, with the write enables held"
        }
    }
}
set write_lookup {}
foreach name $write_endpoints {
    dict set write_lookup $name 1
}
if {[llength $write_endpoints]} {
    foreach port $reset_ports {
        record $port [reset_paths $port $write_lookup $write_endpoints]
    }
}

# ==============================================================================
# Report
# ==============================================================================
puts ""
puts "Endpoints with a timing check that each reset port reaches:"
puts [format "%-12s %9s" port endpoints]
foreach port $reset_ports {
    puts [format "%-12s %9d" $port [dict get $reached_count $port]]
}

# Named groups
set violation_count {}
foreach violation $violations {
    dict incr violation_count [lindex $violation 1]
}
puts ""
puts "Named endpoints and those reached through an asynchronous clear:"
puts [format "%-48s %9s %10s" group endpoints violations]
set checked 0
foreach {label pins} $groups {
    set count 0
    foreach pin $pins {
        if {[dict exists $violation_count $pin]} {
            incr count
        }
    }
    incr checked [llength $pins]
    puts [format "%-48s %9d %10d" $label [llength $pins] $count]
}

if {[llength $violations]} {
    puts ""
    puts "Violations:"
    puts [format "%-12s %-48s %s" port endpoint "cleared flop"]
    foreach violation [lsort -index 1 -dictionary $violations] {
        lassign $violation port name flop
        puts [format "%-12s %-48s %s" $port $name $flop]
    }
}

if {[llength $errors]} {
    puts ""
    puts "Errors:"
    foreach error $errors {
        puts "    $error"
    }
}

puts ""
if {![llength $violations] && ![llength $errors]} {
    puts "RESET PATHS PASS ($checked endpoints checked)"
    exit 0
}
set reasons {}
if {[llength $violations]} {
    lappend reasons "[dict size $violation_count] endpoints reached through an asynchronous clear"
}
if {[llength $errors] == 1} {
    lappend reasons "1 error"
} elseif {[llength $errors]} {
    lappend reasons "[llength $errors] errors"
}
stop [join $reasons ", "]
