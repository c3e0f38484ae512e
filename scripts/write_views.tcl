# Hand-off views

set flow_home $::env(FLOW_HOME)
set platform $flow_home/platforms/asap7
set root [file normalize [file join [file dirname [info script]] ..]]
set database $::env(VIEW_DB)
set spef $::env(VIEW_SPEF)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
puts "views: $database at the $corner corner into $out"
foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "views: FAIL $file is missing"
        exit 1
    }
}
file mkdir $out

# Read one corner only
# With both corners loaded, the fast model takes the slow clock-to-output
# and hides hold misses at the SoC level.
switch $corner {
    slow { set tag SS }
    fast { set tag FF }
    default { puts "views: FAIL unknown corner $corner"; exit 1 }
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $database

# Constrain and annotate
set ::clock_tree_built 1
set ::xtc_timing_model 1
read_sdc $root/constraints/func.sdc
read_spef $spef

# Write the timing model
write_timing_model -library_name xtc_$corner $out/xtc_$corner.lib
puts "views: wrote $out/xtc_$corner.lib"

# Write the other views once, from the slow session
if {$corner eq "slow"} {
    write_verilog $out/xtc.v
    write_abstract_lef -bloat_occupied_layers $out/xtc.lef
    puts "views: wrote $out/xtc.v and $out/xtc.lef"
}
