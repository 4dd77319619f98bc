# ------------------------------------------------------------------------------
# timing_summary.tcl
# Slack by clock and crossing, one mode and corner
# ------------------------------------------------------------------------------

# Each input is required; timing_summary.py sets them from sign-off's own
# timing script of the same mode and corner
foreach name {SUMMARY_MODE SUMMARY_CORNER SUMMARY_DB SUMMARY_SPEF SUMMARY_LIBS SUMMARY_OUTPUT SUMMARY_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set mode        $::env(SUMMARY_MODE)
set corner      $::env(SUMMARY_CORNER)
set output_file $::env(SUMMARY_OUTPUT)
set_thread_count $::env(SUMMARY_THREADS)
file delete -force $output_file

if {[catch {

# ==============================================================================
# Read, as sign-off does
# ==============================================================================
suppress_message STA 1212
foreach library $::env(SUMMARY_LIBS) {
    read_liberty $library
}
read_db $::env(SUMMARY_DB)

# The SPEF is read before the constraints, whose port budgets ask for clock
# arrivals, and again after them, because the timer keeps the reduced net
# models that the first arrivals built
proc read_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SUMMARY_SPEF)] 1]
    read_spef $::env(SUMMARY_SPEF)
    sta::set_path_divider /
}
read_parasitics

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
source constraints/$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# ==============================================================================
# Rows
# ==============================================================================
set handle [open $output_file.part w]

proc emit {args} {
    puts $::handle [join $args \t]
}

proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return -
    }
    return [get_name $clock]
}

# A path rests on the SRAM's typical-only view when it starts or ends at
# a macro pin
proc on_macro {pin} {
    if {$pin eq "NULL" || [$pin is_top_level_port]} {
        return 0
    }
    set cell [[$pin instance] liberty_cell]
    return [expr {$cell ne "NULL" && [string match sky130_sram_* [$cell name]]}]
}

proc path_row {kind label side path_end} {
    set start [get_property $path_end startpoint]
    set end   [$path_end pin]
    set macro [expr {[on_macro $start] || [on_macro $end]}]
    emit $kind $label $side [$path_end check_role] \
        [clock_name [get_property $path_end startpoint_clock]] [clock_name [$path_end target_clk]] \
        [ns [$path_end slack]] $macro [get_full_name $end] [get_full_name $start]
}

emit clocks {*}[lmap clock [all_clocks] {get_name $clock}]

# Every endpoint's worst path, by its capture clock
foreach side {max min} {
    foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        path_row endpoint all $side $path_end
    }
    emit worst $side [ns [sta::worst_slack_cmd $side]]
}

# ==============================================================================
# Crossings
# ==============================================================================

# Each crossing's paths, the worst to every endpoint. The exception that
# applies is read from the constraint file's own object lists.
proc crossing {label from_kind from to_kind to} {
    foreach side {max min} {
        set arguments [list -path_delay $side -group_path_count 10000000]
        lappend arguments -from [get_$from_kind $from] -to [get_$to_kind $to]
        set count 0
        foreach path_end [sta::find_timing_paths {*}$arguments] {
            path_row crossing $label $side $path_end
            incr count
        }
        emit crossing_count $label $side $count
    }
}

if {$mode eq "func"} {
    crossing lane_to_main   clocks clk_adc clocks clk_main
    crossing main_to_lane   clocks clk_main clocks clk_adc
    crossing main_to_rd     clocks clk_main clocks clk_rd
    crossing rd_to_main     clocks clk_rd   clocks clk_main
    crossing ring_to_main   clocks clk_cfg  clocks clk_main
    crossing ring_to_lane   clocks clk_cfg  clocks clk_adc
    crossing main_to_ring   clocks clk_main clocks clk_cfg
    crossing lane_to_ring   clocks clk_adc  clocks clk_cfg
}
foreach port {rst_main_n rst_cfg_n} {
    foreach clock [all_clocks] {
        crossing "reset_$port" ports $port clocks [get_name $clock]
    }
}

# Exception sets of the constraint file, by their variable names there
proc members {variable} {
    if {![info exists ::$variable]} {
        error "constraints/$::mode.sdc sets no $variable"
    }
    foreach object [set ::$variable] {
        emit member $variable [get_full_name $object]
    }
}
members reset_ports
if {$mode eq "func"} {
    members synchronizer_inputs
    members ring_held_words
    members main_held_words
    members drain_launch
}

emit end
close $handle
file rename -force $output_file.part $output_file

} message]} {
    puts "Error: $message"
    exit 1
}
puts "timing_summary: $mode $corner written to $output_file"
