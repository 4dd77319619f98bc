# ------------------------------------------------------------------------------
# target_report.tcl
# Clock targets of every mode and corner, combined
# ------------------------------------------------------------------------------
source flow/settings.tcl

set report_folder [expr {[info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : $report_dir}]
set corners {slow fast}
set modes   {func shift}

set passed 0
set failed 0
set lines  {}

proc line {{text ""}} {
    lappend ::lines $text
}

# ==============================================================================
# Verdict of each clock report
# ==============================================================================
line "Clock reports in $report_folder"
line [format "%-8s %-8s %8s %8s  %s" mode corner passed failed result]
set texts {}
foreach mode $modes {
    foreach corner $corners {
        set path $report_folder/clock_${mode}_${corner}.txt
        if {![file readable $path]} {
            line [format "%-8s %-8s %8s %8s  %s" $mode $corner - - "FAIL missing $path"]
            incr failed
            continue
        }
        set handle [open $path]
        set text [read $handle]
        close $handle
        dict set texts $mode $corner $text
        set last [lindex [split [string trimright $text] "\n"] end]
        if {![regexp {^clock_report: (\d+) passed, (\d+) failed$} $last -> report_passed report_failed]} {
            line [format "%-8s %-8s %8s %8s  %s" $mode $corner - - "FAIL no final line"]
            incr failed
        } elseif {$report_failed > 0 || $report_passed == 0} {
            line [format "%-8s %-8s %8d %8d  %s" $mode $corner $report_passed $report_failed FAIL]
            incr failed
        } else {
            line [format "%-8s %-8s %8d %8d  %s" $mode $corner $report_passed $report_failed PASS]
            incr passed
        }
    }
}
line

# ==============================================================================
# Divided-clock arrival against clk_main at both corners
# ==============================================================================
line "Arrival of the divided clocks in the functional mode, and its offset from the"
line "mean late arrival of the clk_main flops, in ns."
set header [format "%-22s" point]
foreach corner $corners {
    append header [format " %10s %10s" ${corner}_ns offset_ns]
}
line $header
set missing {}
foreach point {"clk_adc flops (mean)" "clk_rd flops (mean)" "lane_clk pin" "rd_clk pin"} {
    set row [format "%-22s" $point]
    foreach corner $corners {
        set found 0
        if {[dict exists $texts func $corner]} {
            set pattern "\n[string map {( \\( ) \\)} $point] +(\[-0-9.\]+) +(\[-0-9.\]+) +(\[-0-9.\]+)\n"
            if {[regexp $pattern [dict get $texts func $corner] -> arrival reference offset]} {
                append row [format " %10.3f %10.3f" $arrival $offset]
                set found 1
            }
        }
        if {!$found} {
            append row [format " %10s %10s" - -]
            if {[dict exists $texts func $corner]} {
                lappend missing "FAIL no figure for $point in the $corner functional report"
                incr failed
            }
        }
    }
    line $row
}
foreach text $missing {
    line $text
}

line
line "target_report: $passed passed, $failed failed"
puts [join $lines "\n"]
exit [expr {$failed > 0 || $passed == 0}]
