# After the clock tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Constrain with the built tree
# SDC_FILE is unset by this stage, so the constraints come from XTC_SDC.
set ::clock_tree_built 1
source $::env(XTC_SDC)

# Free scan_en for repair
# The functional SDC holds scan_en at 0, which would leave the chain paths
# without hold repair. Sign-off times them in the shift mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Find the nets of a clock tree below a net
# The walk passes tree buffers and inverters, never a clock gate, so a
# macro stays in its own gated domain.
proc tree_nets {root} {
    set found {}
    set pending [list $root]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Find the late arrival at a pin in ps
proc late_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return "" }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e12}]
}

# Find the register latencies
sta::find_timing
set latencies {}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} { lappend latencies [expr {[$path arrival] * 1e12}] }
}
if {![llength $latencies]} {
    utl::error FLW 951 "no register clock pin has a clock arrival"
}
set latencies [lsort -real $latencies]
set target [lindex $latencies [expr {[llength $latencies] / 4}]]
puts [format "cts: register latency %.1f to %.1f ps, lower quartile %.1f ps" \
    [lindex $latencies 0] [lindex $latencies end] $target]

# Hang each SRAM clock pin on its own tree
# Each pin takes the tree net, with a driver within 30 um, whose arrival
# comes closest to the lower quartile of the register latencies. The SRAM
# inputs need 50 ps of hold, and a clock later than the registers that
# drive them adds a chain of hold buffers to every input. A longer stub
# arrives later than its driver suggests.
set stub_delay 1.0
set stub_limit 30.0
dict for {inst_name net_name} $::sram_clock_nets {
    set inst [$block findInst $inst_name]
    set clock_iterm [$inst findITerm clk]
    lassign [lrange [$clock_iterm getAvgXY] 1 2] pin_x pin_y
    set best [$block findNet $net_name]
    set best_error ""
    set best_estimate 0
    foreach net [tree_nets $best] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set arrival [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$arrival eq ""} continue
            lassign [lrange [$iterm getAvgXY] 1 2] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set estimate [expr {$arrival + $stub_delay * $distance}]
            set error [expr {abs($estimate - $target)}]
            if {$distance > $stub_limit} { set error [expr {1e6 + $distance}] }
            if {$best_error eq "" || $error < $best_error} {
                set best $net
                set best_error $error
                set best_estimate $estimate
            }
        }
    }
    $clock_iterm connect $best
    puts [format "cts: %s on %s, about %.1f ps" $inst_name [$best getName] $best_estimate]
}
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency -clocks clk_core -digits 1 > $::env(REPORTS_DIR)/4_clock_latency.rpt
puts "cts: before repair setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Repair setup and hold
# The hold buffers (HB*xp67) are freed here alone, since the platform's
# *xp* pattern bars them. With BUFx2 alone, the SRAM inputs used up the
# buffer limit (RSZ-0060).
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing_helper -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Put the trunk on a double-width, double-spacing rule
# Every clock net whose loads are only tree cells and gates is trunk. The
# tree is built without a rule, because repair after it stops on one
# (ODB-0445).
create_ndr -name clock_trunk \
    -width {M4 *2 M5 *2 M6 *2 M7 *2} -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
set trunk_nets 0
foreach net [sta::find_all_clk_nets] {
    set trunk 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $name]} { set trunk 0 }
    }
    if {$trunk && [llength [$net getITerms]] > 1} {
        $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
        incr trunk_nets
    }
}
puts "cts: $trunk_nets trunk nets on the clock_trunk rule"

# Report the tree after repair
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_latency -clocks clk_core -digits 1 > $report
report_clock_skew -setup -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
puts "cts: after repair setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
report_design_area
