# Timing of one corner and mode
#
# The ECO stage decides what to repair from these figures, so they are
# taken as sign-off takes them: one corner's Liberty alone, the routed SPEF
# read first, then the mode's SDC sourced once for the built tree. Several
# corners in one session, or the SDC sourced ahead of the SPEF, move the
# clock pin that the port budgets refer to, which changed the worst hold
# slack by 8 ps (runs/reva_eco_2.rst).

foreach name {ECO_TIME_LIBS ECO_TIME_ODB ECO_TIME_SPEF ECO_TIME_SDC ECO_TIME_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco_time: FAIL $name is not set"
        exit 1
    }
}
set count [expr {[info exists ::env(ECO_TIME_COUNT)] ? $::env(ECO_TIME_COUNT) : 20}]
set out [open $::env(ECO_TIME_OUT).part w]

# Write one tab-separated line
# Lines are worst, end, reference, electrical and a closing done, which the
# readers require.
proc emit {args} {
    puts $::out [join $args \t]
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

proc name {object} {
    if {$object in {NULL {}}} { return - }
    return [sta::get_full_name $object]
}

suppress_message STA 1212
foreach lib $::env(ECO_TIME_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_TIME_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ECO_TIME_SPEF)] 1]
read_spef $::env(ECO_TIME_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
source $::env(ECO_TIME_SDC)

# Worst endpoints of each check
foreach {side word} {max setup min hold} {
    emit worst $word [ps [sta::worst_slack_cmd $side]]
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack] {
        emit end $word [ps [$end slack]] [name [$end pin]] [name [get_property $end startpoint]]
    }
}

# Clock pins that the port budgets refer to
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        emit reference $clock $label
    }
}

# Electrical limits, counted on every net, constant or not
foreach port {scan_mode scan_en} {
    unset_case_analysis [get_ports $port]
}
emit electrical slew [sta::max_slew_violation_count]
emit electrical capacitance [sta::max_capacitance_violation_count]
sta::redirect_string_begin
report_check_types -max_fanout -violators
emit electrical fanout [regexp -all {VIOLATED} [sta::redirect_string_end]]
emit done
close $out
file rename -force $::env(ECO_TIME_OUT).part $::env(ECO_TIME_OUT)
puts "eco_time: wrote $::env(ECO_TIME_OUT)"
exit 0
