# Clock tree check

# Settings from the environment
# CLOCK_DB is the routed database and CLOCK_SPEF its extracted parasitics.
# Without a SPEF the parasitics are extracted here, or estimated from the
# placement when the database has no wires.
set flow_home $::env(FLOW_HOME)
set platform $flow_home/platforms/asap7
set root [file normalize [file join [file dirname [info script]] ..]]
set database $::env(CLOCK_DB)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350.0}]
set clock_name clk_core
set failures {}
puts "clock: $database, limits $skew_limit ps skew and $insertion_limit ps insertion"
if {![file exists $database]} {
    puts "clock: FAIL $database is missing"
    exit 1
}

# Read the slow corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $database
set block [ord::get_db_block]

# Constrain the built tree
set ::clock_tree_built 1
# XTC_FUNC_SDC names another functional SDC (the 1.1 GHz grade's).
if {[info exists ::env(XTC_FUNC_SDC)] && $::env(XTC_FUNC_SDC) ne ""} {
    read_sdc $::env(XTC_FUNC_SDC)
} else {
    read_sdc $root/constraints/func.sdc
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Annotate parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$spef ne "" && [file exists $spef]} {
    puts "clock: reading $spef"
    read_spef $spef
} elseif {$routed} {
    puts "clock: extracting parasitics from the routed wires"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    puts "clock: no wires, estimating parasitics from the placement"
    estimate_parasitics -placement
}

# Count the tree cells
# A database before the tree has only the clock gates from synthesis.
set tree_cells 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr tree_cells
    }
}
puts "clock: $tree_cells tree buffers"
if {$tree_cells == 0} { lappend failures "no clock tree has been built" }

# Collect the arrival at every sink of the clock
# Clock gates are part of the tree, not sinks. Arrivals are counted from
# the clock edge at the port, so they are the insertion delay.
set sinks 0
set latest ""
set earliest ""
set unclocked {}
sta::find_timing
foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set lib_cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $lib_cell]} continue
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} {
        if {[string match fakeram* $lib_cell]} { lappend unclocked [get_full_name $pin] }
        continue
    }
    if {$clock_name ni [lmap clock $clocks {get_property $clock full_name}]} continue
    set vertex [lindex [$pin vertices] 0]
    set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$late_path eq "NULL"} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set late [expr {[$late_path arrival] * 1e12}]
    if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
    if {$earliest eq "" || $late < [lindex $earliest 0]} { set earliest [list $late [get_full_name $pin]] }
    incr sinks
}
puts "clock: $sinks sinks on $clock_name"
if {$sinks == 0} {
    puts "clock: FAIL no sink of $clock_name has an arrival"
    exit 1
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] sinks have no $clock_name arrival, first [lindex $unclocked 0]"
}

# Compare insertion and skew with the limits
# Skew is the spread of the late arrivals over all sinks, gated or not, so
# it bounds every launch and capture pair before derates.
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "clock: insertion %.1f ps at %s" $insertion [lindex $latest 1]]
puts [format "clock: shortest %.1f ps at %s" [lindex $earliest 0] [lindex $earliest 1]]
puts [format "clock: skew %.1f ps" $skew]
if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.1f ps is over %.1f ps" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps is over %.1f ps" $skew $skew_limit]
}

# Report the tree
report_clock_latency -clocks $clock_name -digits 1
report_clock_skew -setup -digits 1

# Stop on any failure
if {[llength $failures]} {
    foreach failure $failures { puts "clock: FAIL $failure" }
    exit 1
}
puts "clock: PASS"
exit 0
