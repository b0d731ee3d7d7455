source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
set stage_input $::env(ECO_START_DB)
set ::clock_tree_built 1
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $flow_dir/regions.tcl
source $flow_dir/eco1_common.tcl

# START
# Places, statuses and connections of record, to hold every start cell in
# place and to find the nets whose pins change.
remove_fillers
set start_cells [start_cells]
set start_groups [start_groups]
set start_pins [net_pins]
global_route -start_incremental

# CHANGED CONES
# The cone script compares the netlists of record and of the change and
# writes the new cones as calls of the procedures below, taking every net of
# record that still stands in the database.
set dump [open $layout_dir/eco1_1_patch.database w]
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            puts $dump [join [list net [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]] \t]
        }
    }
}
foreach inst [$block getInsts] {
    puts $dump [join [list inst [$inst getName] [[$inst getMaster] getName]] \t]
}
close $dump
set lib_dir $platform_dir/lib/NLDM
file mkdir $layout_dir/eco1_proofs
exec python3 [file dirname $flow_dir]/scripts/eco_cones.py \
    --old $::env(ECO_START_NETLIST) --new $::env(FLOW_NETLIST) \
    {*}[concat {*}[lmap lef [concat $cell_lefs $partition_lefs] { list --lef $lef }]] \
    {*}[concat {*}[lmap group {INVBUF_RVT_TT_nldm_220122 SIMPLE_RVT_TT_nldm_211120 AO_RVT_TT_nldm_211120 OA_RVT_TT_nldm_211120} { list --lib $lib_dir/asap7sc7p5t_$group.lib.gz }]] \
    --database $layout_dir/eco1_1_patch.database --work $layout_dir/eco1_proofs \
    --patch $layout_dir/eco1_1_patch.cones.tcl --report $layout_dir/eco1_1_patch.cones.rpt >@ stdout 2>@ stderr

set new_cells {}
set new_nets {}
set old_inputs {}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

proc cone_net {kind args} {
    global block new_nets
    switch $kind {
        new {
            set name eco1_net_[lindex $args 0]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                lappend new_nets $net
            }
        }
        net {
            set net [$block findNet [lindex $args 0]]
        }
        port {
            set net [[$block findBTerm [lindex $args 0]] getNet]
        }
        pin {
            lassign $args inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco1_output_[incr ::pin_nets]]
                lappend new_nets $net
                $iterm connect $net
            }
        }
    }
    if {$net eq "NULL"} { error "eco: no net for $kind $args" }
    return $net
}
set pin_nets 0

proc eco_gate {name master_name out_pin net_index inputs} {
    global block new_cells
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    [$inst findITerm $out_pin] connect [cone_net new $net_index]
    foreach {pin source} $inputs {
        [$inst findITerm $pin] connect [cone_net {*}$source]
    }
}

# New flops are the scan twins of what synthesis gives, as in the scan stage.
# The database keeps a bracket in a flop's name escaped, as the DEF and the
# extraction's SPEF write it.
proc eco_register {name master_name} {
    global block new_cells scan_twins
    regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> kind vt
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $kind]_ASAP7_75t_$vt] $name]
    lappend new_cells $inst
}

proc eco_connect {name pin kind args} {
    global block old_inputs
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_inputs $old
    }
    $iterm connect [cone_net $kind {*}$args]
}

source $layout_dir/eco1_1_patch.cones.tcl
set new_flops [lmap inst $new_cells { expr {[[$inst getMaster] isSequential] ? $inst : [continue]} }]

# REGIONS
# New cells join the region that the floorplan's patterns give their
# names, and the others that of most cells on their nets.
foreach inst $new_cells {
    set region [region_of [$inst getName]]
    if {$region ne ""} {
        [$block findGroup $region] addInst $inst
    }
}
join_new_regions $start_groups

# FIRST PLACES AND TAPS
# Each new cell starts at the mean of the pins that it connects, inside its
# region, before the legalizer takes it to free sites. Its inputs move to
# the nearest copies of their signals before the old cones are swept, so
# that buffer chains which now serve the new cones stay.
place_near_pins $new_cells
retap 0
place_near_pins $new_cells
set tap_reach 15.0                       ;# um
set tap_loads 2
set tap_buffer BUFx2_ASAP7_75t_R
retap 1

# DEAD GATES
# The old cones lose their register inputs. A gate whose output has no load
# left goes, and its inputs become candidates in turn.
set removed_cells {}
set candidates $old_inputs
while {[llength $candidates]} {
    set net [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[catch {$net getName}] || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [llength [$inst getITerms]] > 16} continue
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend candidates [$iterm getNet] }
    }
    lappend removed_cells [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
set new_cells [lmap inst $new_cells { expr {[catch {$inst getName}] ? [continue] : $inst} }]
puts "eco: [llength $new_cells] cells added ([llength $new_flops] flops), [llength $removed_cells] cells of the old cones removed"

# SCAN
# Each new flop is spliced into the top's core-clock chain at the link where
# it adds the least wire, and takes the nearest scan enable leaf.
set chains [read_chains $::env(ECO_START_CHAINS)]
foreach inst $new_flops {
    set chains [splice_flop $chains $inst]
    connect_nearest [$inst findITerm SE] [leaf_nets SE $chains] $tree_fanout
}
write_chains $chains $layout_dir/scan_chains.json

# CLOCK
# New flops hang on the nearest leaf of the core clock tree. No clock cell
# moves or changes.
foreach inst $new_flops {
    connect_nearest [$inst findITerm CLK] [leaf_nets CLK $chains] [expr {$clock_cluster_size + 4}]
}

# LEGAL PLACES
legalize_new $start_cells
report_eco_placement $start_cells

# CHANGED NETS
# Long nets of the change are buffered and its paths repaired while every
# start cell and net stays untouched. Setup is repaired on the global
# routes, because the west column's routes run longer than the placement
# estimates, up to three rounds.
estimate_parasitics -placement
hold_start $start_cells
repair_design
release_start $start_cells
join_new_regions $start_groups
legalize_new $start_cells
report_eco_placement $start_cells
set touched [reroute_changed $start_pins]
global_route -end_incremental -congestion_report_file $layout_dir/eco1_1_patch.congestion.rpt

for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -global_routing
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "eco: global route %d, worst slack %.1f ps" $round $worst]
    if {$worst >= $setup_margin} break
    global_route -start_incremental
    hold_start $start_cells
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
    release_start $start_cells
    join_new_regions $start_groups
    legalize_new $start_cells
    report_eco_placement $start_cells
    set touched [reroute_changed $start_pins]
    global_route -end_incremental -congestion_report_file $layout_dir/eco1_1_patch.congestion.rpt
}

# Hold is repaired to a wider margin than the flow's, because sign-off's
# derates took 10 ps more than this stage's estimate from a spliced scan
# link whose two flops hang on different clock leaves.
set eco_hold_margin 20.0                 ;# ps
global_route -start_incremental
hold_start $start_cells
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
set_dont_use $hold_delay_cells
release_start $start_cells
join_new_regions $start_groups
legalize_new $start_cells
report_eco_placement $start_cells
set touched [reroute_changed $start_pins]
global_route -end_incremental -congestion_report_file $layout_dir/eco1_1_patch.congestion.rpt
global_connect

# JUDGEMENT ON THE GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1

write_eco_figures $layout_dir/eco1_1_patch.figures $start_cells $removed_cells $touched
write_db $layout_dir/eco1_1_patch.odb
write_def $layout_dir/eco1_1_patch.def
