# Raw timing model and reset arcs

set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file join [file dirname [info script]] ..]]
set database $::env(RAW_DB)
set views $::env(RAW_VIEWS)
set out $::env(RAW_OUT)
set mode $::env(RAW_MODE)
proc fail {message} {
    puts "raw: FAIL $message"
    exit 1
}
foreach file [list $database $views/xtc.spef] {
    if {![file exists $file]} { fail "$file is missing" }
}
if {$mode ni {func shift}} { fail "unknown mode $mode" }
file mkdir $out
puts "raw: $mode model at the slow corner from $database"

# Read the slow cells and the SRAMs' typical view
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                      SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $database

# Constrain the mode as write_views.tcl does
set ::clock_tree_built 1
set ::xtc_timing_model 1
if {$mode eq "func" && [info exists ::env(XTC_FUNC_SDC)] && $::env(XTC_FUNC_SDC) ne ""} {
    read_sdc $::env(XTC_FUNC_SDC)
} else {
    read_sdc $root/constraints/$mode.sdc
}
read_spef $views/xtc.spef

# Write the model as write_timing_model leaves it
# write_views.tcl replaces its output tables, so this copy keeps the
# driver-cell tables and the port net capacitance on the output pins.
set library xtc_${mode}_slow_raw
write_timing_model -library_name $library $out/$library.lib
puts "raw: wrote $out/$library.lib"

# Find the register behind each reset setup arc
# Timed as check_views.tcl times an input: derates removed, the reset
# arriving unclocked at zero, the arc being the data arrival less the
# capture clock latency plus the setup or recovery margin.
unset_timing_derate
set clocks {}
foreach clock [all_clocks] {
    dict set clocks [get_property $clock name] [get_property [lindex [get_property $clock sources] 0] name]
}
set outputs [lmap port [all_outputs] {get_property $port name}]
set handle [open $out/${mode}_slow_resets.txt w]
foreach name {rst_core_n presetn} {
    set port [get_ports $name]
    unset_input_delay $port
    set_input_delay 0 $port
    foreach data {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${data}_from $port -path_delay max -group_path_count 20000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_full_name [$end pin]]
            if {$pin in $outputs} continue
            set edge [$end target_clk_edge]
            if {$edge eq "NULL"} continue
            set clock [dict get $clocks [get_property [$end target_clk] name]]
            set arrival [expr {[$end data_arrival_time] * 1e12}]
            set latency [expr {[$end target_clk_delay] * 1e12}]
            set value [expr {$arrival - $latency + [$end margin] * 1e12}]
            if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
                dict set worst $clock [list $value $pin]
            }
        }
        dict for {clock found} $worst {
            puts $handle [format "setup %s %s %s %.3f %s" $name $data $clock {*}$found]
        }
    }
}
close $handle
puts "raw: wrote $out/${mode}_slow_resets.txt"
