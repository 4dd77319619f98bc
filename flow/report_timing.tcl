# ------------------------------------------------------------------------------
# report_timing.tcl
# Stage timing summary per clock group
# ------------------------------------------------------------------------------

# STAGE_timing.txt: setup and hold WNS and TNS for each capture clock, the
# timer's setup checks and the area. STAGE_paths.txt: the 20 worst setup paths.
proc report_stage_timing {stage} {
    global report_dir

    set handle [open $report_dir/${stage}_timing.txt w]
    puts $handle [format "%-14s %-6s %10s %12s %10s" clock check wns_ns tns_ns violators]
    foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
        foreach {check delay} {setup max hold min} {
            set worst [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1]
            if {![llength $worst]} {
                puts $handle [format "%-14s %-6s %10s %12s %10s" $clock $check - - -]
                continue
            }
            set wns [tcl::mathfunc::min {*}[lmap path $worst {$path slack}]]
            set violating [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            set tns 0.0
            foreach path $violating {
                set tns [expr {$tns + [$path slack]}]
            }
            puts $handle [format "%-14s %-6s %10.3f %12.3f %10d" $clock $check \
                [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $violating]]
        }
    }
    puts $handle ""
    puts $handle [format "%-30s %10.3f ns" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $handle [format "%-30s %10.3f ns" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $handle [format "%-30s %10.3f ns" "total negative setup slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    close $handle

    sta::redirect_file_append_begin $report_dir/${stage}_timing.txt
    puts ""
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    puts ""
    report_design_area
    sta::redirect_file_end

    sta::redirect_file_begin $report_dir/${stage}_paths.txt
    # The twentieth slack over all groups bounds the report to the worst 20
    set worst_paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    set slack_limit [sta::time_sta_ui [[lindex $worst_paths [expr {min(19, [llength $worst_paths] - 1)}]] slack]]
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -slack_max $slack_limit -format full_clock_expanded -fields {slew cap fanout} -digits 3
    sta::redirect_file_end
}
