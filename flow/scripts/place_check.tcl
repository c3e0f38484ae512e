# Placement checks

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# Check for unconstrained endpoints
set setup_report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set setup_lines [string trim [read $handle]]
close $handle
if {$setup_lines ne ""} {
    lappend failures "check_setup reports problems, see $setup_report"
}
puts "check: check_setup [expr {$setup_lines eq "" ? "clean" : "not clean"}]"

# Check that every SDC name matched something
# The committed SDC is read only at the floorplan, so its log holds the
# warnings about names that match nothing.
set floorplan_log $::env(LOG_DIR)/2_1_floorplan.log
if {![file exists $floorplan_log]} {
    lappend failures "$floorplan_log is missing"
} else {
    set handle [open $floorplan_log]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*'[^']*' not found} [read $handle]]
    close $handle
    if {$unmatched} { lappend failures "$unmatched SDC names match nothing, see $floorplan_log" }
    puts "check: $unmatched unmatched SDC names"
}

# Check the macros
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros"

# Check that every supply pin is connected
# Port buffers and placement repair add cells after the grid was built,
# so the global connections are applied again first.
global_connect
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 5} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
        }
    }
}
if {$floating} { lappend failures "$floating supply pins are unconnected" }
puts "check: $floating unconnected supply pins"

# Check the grid of each supply net
# Cells are not legalized yet, so their pins are left out of the grid
# check. M8 and M9 carry no resistance in the platform, which stops the grid
# analysis, so they get the extraction rules' values first.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend failures "grid check of $net_name failed: $message"
    }
}

# Report placed timing at the slow corner
set timing_report $::env(REPORTS_DIR)/3_3_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 > $timing_report
report_checks -corner slow -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_wns -digits 1 >> $timing_report
puts "check: slow corner setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

# Stop the flow on any failure
if {[llength $failures]} {
    foreach failure $failures { puts "check: FAIL $failure" }
    utl::error FLW 940 "[llength $failures] placement checks failed"
}
puts "check: placement checks passed"
