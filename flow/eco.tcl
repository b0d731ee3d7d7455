source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
# One session a mode: the database of the mode before is the input, and the
# functional mode goes last.
set eco_input [expr {[info exists ::env(FLOW_ECO_INPUT)] ? $::env(FLOW_ECO_INPUT) : "6_2_route"}]
set eco_output [expr {[info exists ::env(FLOW_ECO_OUTPUT)] ? $::env(FLOW_ECO_OUTPUT) : "6_3_eco"}]
set eco_mode [file rootname [file tail $::env(FLOW_SDC)]]
set stage_input $layout_dir/$eco_input.odb
set ::clock_tree_built 1
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $flow_dir/regions.tcl
source $flow_dir/parasitics.tcl

# Violations of the routed database: extracted timing at both corners,
# limits, and the router's own rule check.
proc count_violations {def} {
    global layout_dir eco_output
    read_extracted $def $layout_dir/$eco_output.spef
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set limits 0
    foreach kind {max_slew max_capacitance max_fanout} {
        set text [with_output_to_variable report [list report_check_types -$kind -violators]]
        incr limits [regexp -all {VIOLATED} $report]
    }
    set text [with_output_to_variable report { detailed_route -check_only -output_drc $layout_dir/$eco_output.drc.rpt }]
    set rules 0
    regexp {Number of violations = (\d+)} $report -> rules
    return [list setup [sta::time_sta_ui $setup] hold [sta::time_sta_ui $hold] limits $limits rules $rules]
}

set before [count_violations $layout_dir/$eco_input.def]
puts "eco $eco_mode: before [format {setup %.1f ps, hold %.1f ps, %d limit violations, %d rule violations} {*}[dict values $before]]"

# TIMING AND LIMITS
# Repairs on the extracted wires, to the same margins as before routing:
# sign-off read the intake's setup 3.4 ps worse than this extraction. The
# changed nets are routed again by the router from what is left of their
# wires.
set timing_missed [expr {[dict get $before setup] < $setup_margin || [dict get $before hold] < $hold_margin
                         || [dict get $before limits] > 0}]
set repaired [expr {$timing_missed || $eco_trim_delay_cells}]
if {$repaired} {
    global_route -start_incremental

    # SURPLUS DELAY CELLS
    # Hold repair on the estimates can leave delay cells on a path that
    # misses setup once extracted, or keeps less than eco_trim_below, where
    # hold is met by far more than the cell takes at the fast corner, and
    # setup repair does not take them out. Each is removed while the hold
    # slack behind it, less its own fast delay, stays a guard above the hold
    # margin.
    if {$eco_trim_delay_cells} {
        set trimmed 0
        set candidates [lsort -real -index 0 [lmap inst [get_cells -filter "ref_name =~ HB*"] {
            list [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max] [get_full_name $inst]
        }]]
        foreach entry $candidates {
            set name [lindex $entry 1]
            set output [get_pins $name/Y]
            set input [get_pins $name/A]
            if {[get_property $output slack_max] >= $eco_trim_below} continue
            set delay 0.0
            foreach edge {rise fall} {
                set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
            }
            set hold [get_property $output slack_min]
            if {$hold - $delay < $hold_margin + $eco_trim_guard} continue
            remove_buffers [list $name]
            incr trimmed
        }
        puts "eco $eco_mode: $trimmed delay cells removed from paths under [format %.1f $eco_trim_below] ps of setup slack"
    }

    if {$late_repair_design} {
        unset_case_analysis [get_ports scan_en]
        repair_design
        set_case_analysis 0 [get_ports scan_en]
    }
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use $hold_delay_cells
    # Hold repair also pads ends that meet the margin narrowly, and after
    # 187 delay cells were removed it added 128 (setup-3), so where cells
    # are removed it repairs only the ends that miss.
    if {$eco_trim_delay_cells} {
        repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    } else {
        repair_timing -hold -hold_margin $hold_margin
    }
    set_dont_use $hold_delay_cells
    join_regions
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    global_connect
}

# ROUTING RULES
# Where the router leaves violations, they stood at a partition's pins on
# its last M5 track, and routing the two nets again only moved them to the
# next pin. Every net with wires near a violation is routed again from its
# guides, which gives the router room to take another track.
proc violation_boxes {} {
    set boxes {}
    foreach category [[ord::get_db_block] getMarkerCategories] {
        if {[$category getName] ne "DRC"} continue
        foreach kind [$category getMarkerCategories] {
            foreach marker [$kind getMarkers] {
                set box [$marker getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc unroute_near {boxes reach} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set wire_box [$wire getBBox]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {[$wire_box xMin] <= $x2 + $reach && [$wire_box xMax] >= $x1 - $reach
                && [$wire_box yMin] <= $y2 + $reach && [$wire_box yMax] >= $y1 - $reach} {
                odb::dbWire_destroy $wire
                incr count
                break
            }
        }
    }
    return $count
}

if {$repaired || [dict get $before rules] > 0} {
    detailed_route -output_drc $layout_dir/$eco_output.drc.rpt -droute_end_iter $route_iterations -verbose 1
    set reach [ord::microns_to_dbu $reroute_reach]
    for {set round 1} {$round <= $reroute_rounds} {incr round} {
        set boxes [violation_boxes]
        if {[llength $boxes] == 0} break
        set nets [unroute_near $boxes $reach]
        puts "eco $eco_mode: round $round routes $nets nets again around [llength $boxes] rule violations"
        detailed_route -output_drc $layout_dir/$eco_output.drc.rpt -droute_end_iter $route_iterations -verbose 1
    }
}

# Saved before a last extraction, which drops the router's patches.
write_db $layout_dir/$eco_output.odb
write_def $layout_dir/$eco_output.def

set after [count_violations $layout_dir/$eco_output.def]
puts "eco $eco_mode: after  [format {setup %.1f ps, hold %.1f ps, %d limit violations, %d rule violations} {*}[dict values $after]]"
