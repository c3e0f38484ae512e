# SLVT share check

set root [file normalize [file join [file dirname [info script]] ..]]
set default_db $root/build/reva/results/asap7/xtc/base/6_final.odb
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $default_db}]
set limit 28.0
puts "slvt: $database, limit $limit% of the standard cells"
if {![file exists $database]} {
    puts "slvt: FAIL $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Count the standard cells by threshold flavour
# Fill, taps, end caps and decaps carry no logic and are left out, as are
# the SRAM macros.
array set count {SLVT 0 LVT 0 RVT 0 other 0}
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [regexp {^(TAPCELL|FILLER|DECAP|ENDCAP)} $name]} {
        incr skipped
        continue
    }
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { incr count(SLVT) }
        {_ASAP7_75t_L$} { incr count(LVT) }
        {_ASAP7_75t_R$} { incr count(RVT) }
        default { incr count(other); lappend unknown $name }
    }
}
set total [expr {$count(SLVT) + $count(LVT) + $count(RVT) + $count(other)}]
puts "slvt: $skipped physical cells and macros left out"

# Report
puts [format "slvt: %-6s %8s %8s" flavour cells share]
foreach flavour {SLVT LVT RVT other} {
    set share [expr {$total ? 100.0 * $count($flavour) / $total : 0.0}]
    puts [format "slvt: %-6s %8d %7.2f%%" $flavour $count($flavour) $share]
}
puts [format "slvt: %-6s %8d" total $total]

# Judge
set failures {}
if {$total == 0} { lappend failures "no standard cells were counted" }
if {$count(other)} {
    lappend failures "$count(other) cells of no known flavour ([join [lrange [lsort -unique $unknown] 0 4] {, }])"
}
set slvt_share [expr {$total ? 100.0 * $count(SLVT) / $total : 0.0}]
if {$slvt_share > $limit} {
    lappend failures [format "SLVT is %.2f%% of the cells, over %.0f%%" $slvt_share $limit]
}
if {[llength $failures]} {
    foreach failure $failures { puts "slvt: FAIL $failure" }
    exit 1
}
puts [format "slvt: PASS SLVT is %.2f%% of %d cells" $slvt_share $total]
