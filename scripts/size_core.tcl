# Core size check

set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} { set platform $::env(FLOW_HOME)/platforms/asap7 }
set results $root/build/reva/results/asap7/xtc/base
set target_utilization 45.0
set target_aspect 1.6

# Read the synthesized netlist
puts "size: reading $results/1_2_yosys.v"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_verilog $results/1_2_yosys.v
link_design xtc

# Sum the cell and macro areas, counting each flop as its scan twin
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master $dbu]}]
    incr cells
}
puts [format "size: %d cells (%d scan flops), %.0f um2 of cells, %.0f um2 of macros" \
    $cells $flops $cell_area $macro_area]

# Derive the core for the target utilization and aspect ratio
set core_area [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set width [expr {sqrt($core_area * $target_aspect)}]
set height [expr {$width / $target_aspect}]
puts [format "size: %.1f%% at %.1f:1 needs a core of %.1f x %.1f um" \
    $target_utilization $target_aspect $width $height]

# Compare with the committed outline
set config [open $root/flow/reva/config.mk]
set text [read $config]
close $config
if {![regexp -line {^export CORE_AREA = ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)} $text -> x0 y0 x1 y1]} {
    puts "size: FAIL no CORE_AREA in flow/reva/config.mk"
    exit 1
}
set committed_width [expr {$x1 - $x0}]
set committed_height [expr {$y1 - $y0}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($committed_width * $committed_height)}]
set aspect [expr {$committed_width / $committed_height}]
puts [format "size: committed core %.3f x %.3f um, %.2f%% utilization, %.3f:1" \
    $committed_width $committed_height $utilization $aspect]
if {abs($utilization - $target_utilization) > 1.0} {
    puts [format "size: FAIL utilization %.2f%% is more than one point from %.1f%%" $utilization $target_utilization]
    exit 1
}
if {abs($aspect - $target_aspect) > 0.02 * $target_aspect} {
    puts [format "size: FAIL aspect ratio %.3f is more than 2%% from %.1f" $aspect $target_aspect]
    exit 1
}
puts "size: committed outline passes"
