# Hand-off view references

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CHECK_DB)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
set step $::env(CHECK_STEP)
proc fail {message} {
    puts "check: FAIL $message"
    exit 1
}
foreach file [list $database $views/xtc.spef] {
    if {![file exists $file]} { fail "$file is missing" }
}
file mkdir $out

# Layout facts: outline, pins, bump straps and cells
if {$step eq "layout"} {
    puts "check: layout facts of $database"
    read_db $database
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x0 [$die xMin]
    set y0 [$die yMin]
    proc box {x0 y0 x1 y1} {
        global dbu
        set values {}
        foreach value [list [expr {$x0 - $::x0}] [expr {$y0 - $::y0}] [expr {$x1 - $::x0}] [expr {$y1 - $::y0}]] {
            lappend values [expr {double($value) / $dbu}]
        }
        return [join $values " "]
    }
    set handle [open $out/layout.txt w]
    puts $handle "die [box [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"

    # List each signal pin shape
    foreach bterm [$block getBTerms] {
        set type [$bterm getSigType]
        if {$type in {POWER GROUND}} continue
        set use [expr {$type eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                puts $handle "pin [$bterm getName] [$bterm getIoType] $use [[$shape getTechLayer] getName] [box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]"
            }
        }
    }

    # List the supply straps on the bump layer
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
                puts $handle "strap [$net getName] M9 [box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]"
            }
        }
    }

    # Count the cells that carry a signal
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals > 0} { dict incr counts [$master getName] }
    }
    dict for {master count} $counts { puts $handle "cells $master $count" }

    # List the routing layers from the bottom to the bump layer
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        puts $handle "layer [$layer getName]"
        if {[$layer getName] eq "M9"} break
    }
    close $handle
    puts "check: wrote $out/layout.txt"
    exit 0
}

# Timing reference of one corner and mode
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sdc $views/xtc_$mode.sdc
if {![file exists $sdc]} { fail "$sdc is missing" }
puts "check: $mode timing at the $corner corner of $database"
switch $corner {
    slow { set tag SS }
    typical { set tag TT }
    fast { set tag FF }
    default { fail "unknown corner $corner" }
}

# Read the corner's cells and the SRAMs' typical view
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                      SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $database

# Read the hand-off constraints and parasitics
# Outputs are timed at a load of their own, set ahead of the SPEF, and the
# derates are removed because the models carry none.
read_sdc $sdc
set load 10.0
set_load $load [all_outputs]
read_spef $views/xtc.spef
unset_timing_derate
set handle [open $out/${mode}_$corner.txt w]
puts $handle "load $load"

# Record drivers that the SPEF leaves out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> missing]} { fail "no annotation summary" }
set listed 0
foreach line [lrange [split $report "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name is neither a pin nor a port"
    }
    set loads 0
    if {$net ni {"" NULL}} {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    puts $handle "unannotated $name $loads"
    incr listed
}
if {$listed != $missing} { fail "annotation report lists $listed of $missing drivers" }
puts "check: $missing drivers without parasitics"

# Name each clock by its source port
set clocks {}
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} { fail "clock $name has [llength $sources] sources" }
    dict set clocks $name [get_property [lindex $sources 0] name]
}

# Time every input from an arrival at zero
# Each input keeps the clock of its SDC budget, and one without a budget
# stays unclocked. A setup constraint is the data arrival less the capture
# clock's latency, plus the library setup time, and a hold constraint the
# reverse, as the timing model defines them. Recovery and removal checks
# count as setup and hold. A path on to an output is a combinational arc,
# even where a max delay from the input makes it a checked path.
set outputs [lmap port [all_outputs] {get_property $port name}]
set inputs {}
foreach port [all_inputs] {
    if {[get_property $port name] in [dict values $clocks]} continue
    lappend inputs $port
    set budget [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
    set clock [expr {$budget eq "" ? "NULL" : [get_property $budget startpoint_clock]}]
    unset_input_delay $port
    if {$clock eq "NULL"} {
        set_input_delay 0 $port
    } else {
        set_input_delay 0 -clock $clock $port
    }
}
set arcs 0
set pairs {}
foreach port $inputs {
    set name [get_property $port name]
    foreach side {max min} kind {setup hold} {
        foreach data {rise fall} {
            set worst {}
            foreach end [find_timing_paths -${data}_from $port -path_delay $side -group_path_count 20000 \
                             -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set end_name [get_full_name [$end pin]]
                if {$end_name in $outputs} {
                    lappend pairs [list $name $end_name]
                    continue
                }
                set edge [$end target_clk_edge]
                if {$edge eq "NULL"} continue
                set clock [get_property [$end target_clk] name]
                set key "[dict get $clocks $clock] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]"
                set arrival [expr {[$end data_arrival_time] * 1e12}]
                set latency [expr {[$end target_clk_delay] * 1e12}]
                set margin [expr {[$end margin] * 1e12}]
                set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
                if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
            }
            dict for {key value} $worst {
                puts $handle [format "constraint %s %s %s %s %.3f" $name $kind $data $key $value]
                incr arcs
            }
        }
    }
}
puts "check: $arcs input constraints"

# Time each combinational arc from an arrival at zero
set count 0
foreach pair [lsort -unique $pairs] {
    lassign $pair input output
    foreach data {rise fall} {
        set end [lindex [find_timing_paths -from [get_ports $input] -${data}_to [get_ports $output] \
                             -path_delay max -unconstrained -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} continue
        puts $handle [format "combinational %s %s %s %.3f" $input $output $data [expr {[$end data_arrival_time] * 1e12}]]
        incr count
    }
}
puts "check: $count combinational delays"

# Time every output from each launching clock
set count 0
foreach port [all_outputs] {
    set name [get_property $port name]
    foreach data {rise fall} {
        set times {}
        foreach side {max min} {
            foreach end [find_timing_paths -${data}_to $port -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
                if {[$end is_unconstrained]} continue
                set clock [get_property $end startpoint_clock]
                if {$clock eq "NULL"} continue
                set key [list [dict get $clocks [get_property $clock name]] $side]
                set arrival [expr {[$end data_arrival_time] * 1e12}]
                if {![dict exists $times $key]} {
                    dict set times $key $arrival
                } elseif {$side eq "max"} {
                    dict set times $key [expr {max($arrival, [dict get $times $key])}]
                } else {
                    dict set times $key [expr {min($arrival, [dict get $times $key])}]
                }
            }
        }
        foreach source [lsort -unique [lmap key [dict keys $times] {lindex $key 0}]] {
            if {![dict exists $times [list $source max]] || ![dict exists $times [list $source min]]} {
                fail "output $name has only one of its latest and earliest paths from $source"
            }
            puts $handle [format "output %s %s %s rise %.3f %.3f" $name $data $source \
                              [dict get $times [list $source max]] [dict get $times [list $source min]]]
            incr count
        }
        puts $handle [format "slew %s %s %.3f" $name $data [get_property $port slew_max_$data]]
    }
}
puts "check: $count output delays"

# Record each clock's latency at its registers
dict for {clock source} $clocks {
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -digits 3
    set report [sta::redirect_string_end]
    set found 0
    foreach {all edge} [regexp -all -inline {(rise|fall) -> (?:rise|fall)} $report] \
            {all low high} [regexp -all -inline {\n *([-0-9.]+) +([-0-9.]+) latency} $report] {
        puts $handle "latency $source $edge $low $high"
        incr found
    }
    if {$found != 2} { fail "clock latency report of $clock has $found edges" }
}
close $handle
puts "check: wrote $out/${mode}_$corner.txt"
