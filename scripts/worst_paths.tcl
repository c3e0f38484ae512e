# Worst setup paths by class at the slow corner
#
# Reads a database (PATHS_DB) with the slow corner's Liberty and a
# functional SDC (PATHS_SDC, default constraints/func.sdc). A database
# without wires is timed with ideal clocks and parasitics estimated from
# the placement; with PATHS_TREE = 1 it is timed with the built tree and
# placement parasitics, and with PATHS_SPEF with the built tree and the
# extracted parasitics. It prints the cell count, utilization, WNS and TNS,
# the worst path of each class of the PATHS_COUNT (2000) worst endpoints,
# the 20 worst endpoints, and the worst path of each port group, pk_ready
# first. A class is the unit of the start and the unit of the end, where a
# unit is the instance path up to the register, or the port's name.

set flow_home $::env(FLOW_HOME)
set platform $flow_home/platforms/asap7
set root [file normalize [file join [file dirname [info script]] ..]]
set database $::env(PATHS_DB)
set sdc [expr {[info exists ::env(PATHS_SDC)] ? $::env(PATHS_SDC) : "$root/constraints/func.sdc"}]
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 2000}]
if {![file exists $database]} {
    puts "paths: FAIL $database is missing"
    exit 1
}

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

# Constrain, with the built tree where there is a SPEF
if {$spef ne ""} {
    if {![file exists $spef]} {
        puts "paths: FAIL $spef is missing"
        exit 1
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    puts "paths: $database with $spef, propagated clocks, $sdc"
} elseif {[info exists ::env(PATHS_TREE)] && $::env(PATHS_TREE) eq "1"} {
    set ::clock_tree_built 1
    read_sdc $sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "paths: $database, propagated clocks, placement parasitics, $sdc"
} else {
    read_sdc $sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "paths: $database, ideal clocks, placement parasitics, $sdc"
}

# Cells and utilization, without taps and fill
set cells 0
set cell_area 0
set macro_area 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "paths: %d cells, %.2f%% SLVT, utilization %.1f%%" $cells \
    [expr {100.0 * $slvt / $cells}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Unit of a pin: the instance path up to its register, or the port
proc unit {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        regsub {\[\d+\]$} $name {[*]} name
        return $name
    }
    set inst [lindex [split $name /] 0]
    set parts [split $inst .]
    if {[llength $parts] > 1} { set parts [lrange $parts 0 end-1] }
    set unit [join $parts .]
    regsub -all {\[\d+\]} $unit {[*]} unit
    return $unit
}

proc slack_ps {path} { get_property $path slack }

set paths [find_timing_paths -path_delay max -sort_by_slack \
    -group_path_count $count -endpoint_path_count 1]
if {![llength $paths]} {
    puts "paths: FAIL no setup path found"
    exit 1
}
set wns [slack_ps [lindex $paths 0]]
set tns 0.0
set failing 0
foreach path $paths {
    set slack [slack_ps $path]
    if {$slack < 0} { set tns [expr {$tns + $slack}]; incr failing }
}
puts [format "paths: WNS %.1f ps, TNS %.1f ps over %d failing of the %d worst endpoints" \
    $wns $tns $failing [llength $paths]]

# Worst path of each class
set classes [dict create]
foreach path $paths {
    set class "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
    if {![dict exists $classes $class]} {
        dict set classes $class [list [slack_ps $path] 1 \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    } else {
        dict set classes $class [lreplace [dict get $classes $class] 1 1 \
            [expr {[lindex [dict get $classes $class] 1] + 1}]]
    }
}
puts "paths: classes of the [llength $paths] worst endpoints (worst slack, endpoints, worst path)"
set shown 0
foreach {class value} $classes {
    lassign $value slack endpoints from to
    puts [format "class %8.1f ps %5d  %s  (%s to %s)" $slack $endpoints $class $from $to]
    if {[incr shown] >= 25} break
}

# The 20 worst endpoints
puts "paths: the 20 worst endpoints"
foreach path [lrange $paths 0 19] {
    puts [format "worst %8.1f ps  %s -> %s" [slack_ps $path] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Port paths, pk_ready first
proc port_path {label args} {
    set found [find_timing_paths -path_delay max -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $found]} {
        puts "port  $label: no path"
        return
    }
    set path [lindex $found 0]
    puts [format "port %8.1f ps  %s: %s -> %s" [slack_ps $path] $label \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
port_path "pk_ready in" -from [get_ports pk_ready]
port_path "pk_valid, pk_data out" -to [get_ports {pk_valid pk_data[*]}]
port_path "in_valid, in_data, in_last in" -from [get_ports {in_valid in_data[*] in_last}]
port_path "in_ready out" -to [get_ports in_ready]
port_path "rst_core_n to the clears" -from [get_ports rst_core_n]
port_path "apb in" -from [get_ports apb_*]
port_path "apb out" -to [get_ports apb_*]
port_path "scan in" -from [get_ports scan_in*]
port_path "scan out" -to [get_ports scan_out*]

# rst_core_n through the synchronizer's clear to in_ready and pk_valid
# Timing does not pass a flop's asynchronous clear or preset arc unless
# told to (sign-off does not), so these two are timed here with the arcs
# on, against the SDC's rst_core_n bound.
set sta_preset_clear_arcs_enabled 1
port_path "rst_core_n to in_ready, clear arcs on" -from [get_ports rst_core_n] -to [get_ports in_ready]
port_path "rst_core_n to pk_valid, clear arcs on" -from [get_ports rst_core_n] -to [get_ports pk_valid]
set sta_preset_clear_arcs_enabled 0
puts "paths: done"
