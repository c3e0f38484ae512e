# Timing at each corner

# Constrain the built tree
# The SDC is read before the parasitics, since a later read times the
# loads wrongly until the SPEF is read again.
set ::clock_tree_built 1
source $::env(XTC_SDC)

# Read the extracted parasitics for each corner
# The stock report reads the SPEF once, which leaves the fast corner's hold
# a few ps off.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# Report each corner
set report $::env(REPORTS_DIR)/6_final_corners.rpt
set handle [open $report w]
close $handle
foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -scene $corner]
    set tns [sta::total_negative_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    puts [format "final: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
    report_checks -scenes $corner -path_delay max -group_path_count 10 \
        -fields {fanout cap slew} -digits 1 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 >> $report
    report_clock_latency -clocks clk_core -scenes $corner -digits 1 >> $report
}
report_clock_skew -setup -digits 1 >> $report
report_design_area
