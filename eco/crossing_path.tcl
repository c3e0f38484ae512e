# Path report of the ECO 1 crossing

# Read one corner as sign-off reads it
# CROSSING_LIBS lists the corner's Liberty files (the post-route ECO stage
# writes them to its objects folder), CROSSING_RESULTS the ECO's results.
suppress_message STA 1212
foreach lib $::env(CROSSING_LIBS) {
    read_liberty $lib
}
set results $::env(CROSSING_RESULTS)
read_db $results/6_final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $results/6_final.spef] 1]
read_spef $results/6_final.spef
sta::set_path_divider /
set ::clock_tree_built 1
source [file dirname [info script]]/../constraints/func.sdc

# Report the tile start from its flip-flop to the count
set start [get_cells -filter "ref_name =~ SDF*" {u_ingress.tile_start*}]
set ends [get_cells -filter "ref_name =~ SDF*" {u_peak_out.tile_sequence*}]
puts "crossing: setup, tile start to the count"
report_checks -path_delay max -from $start -to $ends -fields {slew cap input_pins} -digits 1
puts "crossing: hold, tile start to the count"
report_checks -path_delay min -from $start -to $ends -fields {slew cap input_pins} -digits 1
puts "crossing: slew on the crossing nets"
foreach net {eco1_tile_start_n eco1_tile_start_n1 eco1_tile_start_n2} {
    foreach pin [get_pins -of_objects [get_nets $net]] {
        puts [format "crossing: %-40s %-6s slew %.1f ps" [get_full_name $pin] \
            [get_property $pin direction] [get_property $pin slew_max]]
    }
}
