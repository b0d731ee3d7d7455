source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
set stage_input $layout_dir/eco1_1_patch.odb
set ::clock_tree_built 1
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
# Only the nets that the patch stage left without wires are routed, on its
# global routes. The router cures the antennas that the rerouted long nets
# break with bridges, as the kit has no diode, and is run again while the
# check finds some, up to twice.
detailed_route -output_drc $layout_dir/6_3_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 0} {$round < 2} {incr round} {
    set antennas [check_antennas]
    puts "eco: antenna check $round, $antennas violations"
    if {!$antennas} break
    detailed_route -output_drc $layout_dir/6_3_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
}

write_db $layout_dir/6_3_eco.odb
write_def $layout_dir/6_3_eco.def
