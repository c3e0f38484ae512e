# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

# Swap every DFFHQN for the SDFH of the same drive and Vt
# Both have QN only, so the data path keeps its polarity. SI takes the
# flop's own QN until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 920 "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: swapped $swapped flops to SDFH"

# Join the inferred clock gates to scan_en
# Synthesis ties their SE low, which would stop the gated clocks in shift.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_en_net} continue
    $enable disconnect
    $enable connect $scan_en_net
    incr joined
}
puts "scan: joined $joined clock gates to scan_en"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" &&
            ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

# Fail on any flop left out of scan
# Only the reset synchronizers keep their asynchronous clear and stay off
# the chains, since no scan flop has one.
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left]} {
    utl::error FLW 921 "flops without scan: [join [lrange $left 0 9] {, }]"
}
