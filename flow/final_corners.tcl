# CORNER TIMING
# The final report's extraction, timed at each corner as sign-off times it: corner SPEFs before and
# after the SDC (flow/layer_rc.tcl). Writes 6_final_CORNER.spef beside 6_final.spef and the worst slack
# of each corner to the reports.
set spef $::env(RESULTS_DIR)/6_final.spef
flow_read_corner_spefs $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
flow_read_corner_spefs $spef

set stream [open $::env(REPORTS_DIR)/6_corner_slack.rpt w]
foreach scene [sta::scenes] {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1] 0]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {$path eq ""} {
            set line "$scene $check: no path"
        } else {
            set line [format "%s %s worst slack %.4f ns at %s from %s" $scene $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
        }
        puts $stream $line
        utl::report "Corner timing: $line"
    }
}
close $stream
