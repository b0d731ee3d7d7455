source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
set stage_input $layout_dir/5_cts.odb
set ::clock_tree_built 1
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $flow_dir/regions.tcl
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# REGISTER FILE PIN ACCESS
# The register files' signal pins lie on their edge, 24 nm from their own M4
# supply rails. A via dropped onto such a pin from M5 spreads its M4 enclosure
# into that gap, so M5 is closed over the column of pins and each pin is
# entered along its M4 track from outside.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {![info exists macro_master] || [[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    set pin_x {}
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin_box [$iterm getBBox]
        lappend pin_x [$pin_box xMin] [$pin_box xMax]
        lappend pin_y [$pin_box yMin] [$pin_box yMax]
    }
    set keep_out [expr {round($pin_access_keep_out * $dbu)}]
    set x_min [expr {[tcl::mathfunc::min {*}$pin_x] - $keep_out}]
    set x_max [expr {[tcl::mathfunc::max {*}$pin_x] + $keep_out}]
    odb::dbObstruction_create $block $m5 $x_min [tcl::mathfunc::min {*}$pin_y] $x_max [tcl::mathfunc::max {*}$pin_y]
}

# GLOBAL ROUTE
global_route -congestion_report_file $layout_dir/6_1_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Same order and margins as after the tree
global_route -start_incremental
if {$late_repair_design} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
} else {
    # SCAN ENABLE TRUNK
    # Where no net is repaired on the global routes (the top), the scan
    # enable tree's upper levels, which span the die, are built again here
    # over the kept leaves, so that every flop stands the same number of
    # buffers from the port once routed.
    source $flow_dir/fanout_tree.tcl
    rebuild_tree_trunk [[$block findBTerm scan_en] getNet] $tree_trunk_buffer $tree_trunk_fanout $tree_trunk_span
}
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
# The setup and hold repairs' new buffers can break slew limits on the
# longer routes again.
if {$late_repair_design} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}
join_regions
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $layout_dir/6_1_groute.congestion_repair.rpt
global_connect
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $layout_dir/6_1_groute.odb
write_def $layout_dir/6_1_groute.def
write_guides $layout_dir/6_1_groute.guide
