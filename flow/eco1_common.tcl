# START STATE
proc start_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

# The pins of every signal and clock net, by name.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# REGIONS OF NEW CELLS
# The floorplan's patterns, in its order: the west column, the channels and
# east fill slices, the release box and the lanes.
proc region_of {name} {
    global west_column_logic channel_logic east_strip_logic east_registers lane_pattern
    set name [string map {\\[ [ \\] ]} $name]
    foreach pattern $west_column_logic {
        if {[regexp $pattern $name]} { return west_column }
    }
    foreach {channel patterns} $channel_logic {
        lassign $patterns west east
        foreach pattern $west {
            if {[regexp $pattern $name]} { return channel$channel }
        }
        foreach pattern $east {
            if {[regexp $pattern $name]} { return fill_east$channel }
        }
    }
    foreach pattern [concat $east_strip_logic $east_registers] {
        if {[regexp $pattern $name]} { return release }
    }
    if {[regexp $lane_pattern $name -> index]} { return lane$index }
    return ""
}

# Only new cells join regions: a start cell that the vote would take into a
# region goes back to its own group, as it stands outside the region.
proc join_new_regions {start_groups} {
    join_regions
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_groups $name]} continue
        set group [$inst getGroup]
        set current [expr {$group eq "NULL" ? "" : [$group getName]}]
        if {$current eq [dict get $start_groups $name]} continue
        if {$group ne "NULL"} { $group removeInst $inst }
        if {[dict get $start_groups $name] ne ""} { [$block findGroup [dict get $start_groups $name]] addInst $inst }
    }
}

proc start_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set group [$inst getGroup]
        dict set groups [$inst getName] [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
    return $groups
}

# PLACES
proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clamp_to_group {inst x y} {
    set group [$inst getGroup]
    if {$group eq "NULL"} { return [list $x $y] }
    set best ""
    set best_distance inf
    foreach box [[$group getRegion] getBoundaries] {
        set cx [expr {min(max($x, [$box xMin] + 200), [$box xMax] - 1000)}]
        set cy [expr {min(max($y, [$box yMin] + 200), [$box yMax] - 500)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} { set best [list $cx $cy] ; set best_distance $distance }
    }
    return $best
}

# Rounds of averaging over the placed pins of each new cell's nets, nets of
# over 32 pins aside.
proc place_near_pins {cells} {
    set placed {}
    for {set round 0} {$round < 40} {incr round} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] > 32} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[lsearch -exact $cells $neighbour] >= 0 && ![dict exists $placed $neighbour]} continue
                    lassign [center_of $neighbour] x y
                    if {[[$neighbour getMaster] isBlock]} {
                        lassign [$other getAvgXY] found x y
                        if {!$found} continue
                    }
                    lappend xs $x
                    lappend ys $y
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend xs [$box xCenter]
                    lappend ys [$box yCenter]
                }
            }
            if {![llength $xs]} continue
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation {*}[clamp_to_group $inst $x $y]
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
    foreach inst $cells {
        if {![dict exists $placed $inst]} { error "eco: [$inst getName] has no placed neighbour" }
    }
}

# TAPS
# A new input on a net of record takes the copy of the signal nearest it:
# the net itself or one behind its buffers and inverter pairs (delay cells
# aside), because the old cones read far signals from chains beside them.
proc buffer_tree {net} {
    set tree [list [list $net 0]]
    set seen [dict create $net 1]
    for {set index 0} {$index < [llength $tree] && $index < 400} {incr index} {
        lassign [lindex $tree $index] current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set parity $inverted
            } elseif {[string match INV* $master]} {
                set parity [expr {!$inverted}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [dict exists $seen [$output getNet]]} continue
                dict set seen [$output getNet] 1
                lappend tree [list [$output getNet] $parity]
            }
        }
    }
    return [lmap entry $tree { expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]} }]
}

# To the nearest pin of record on the net.
proc net_distance {net here} {
    global new_cell_set
    set best inf
    foreach iterm [$net getITerms] {
        if {[dict exists $new_cell_set [$iterm getInst]]} continue
        set best [expr {min($best, [distance $here [center_of [$iterm getInst]]])}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set best [expr {min($best, [distance $here [list [$box xCenter] [$box yCenter]]])}]
    }
    return $best
}

# With isolate, the new inputs on a net of record share a buffer beside
# it where one of them is over tap_reach away or there are more than
# tap_loads, so that the net of record sees one small load and the new net
# can be buffered.
proc retap {isolate} {
    global new_cells new_nets tap_reach tap_loads tap_buffer new_cell_set
    set block [ord::get_db_block]
    set new_cell_set {}
    foreach inst $new_cells { dict set new_cell_set $inst 1 }
    set fresh {}
    foreach net $new_nets { dict set fresh $net 1 }
    set moved 0
    set far {}
    foreach inst $new_cells {
        set here [center_of $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $fresh $net]} continue
            set best $net
            set best_distance [net_distance $net $here]
            foreach candidate [lrange [buffer_tree $net] 1 end] {
                set d [net_distance $candidate $here]
                if {$d < $best_distance} { set best $candidate ; set best_distance $d }
            }
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                incr moved
            }
            dict lappend far $best [list $iterm $best_distance]
        }
    }
    puts "eco: $moved inputs moved to nearer copies of their signals"
    if {!$isolate} return
    set index 0
    set reach [expr {$tap_reach * [$block getDbUnitsPerMicron]}]
    dict for {net entries} $far {
        if {[llength $entries] <= $tap_loads && [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]] <= $reach} continue
        set iterms [lmap entry $entries { lindex $entry 0 }]
        set loads [lmap iterm $iterms { $iterm getInst }]
        set xs [lmap inst $loads { lindex [center_of $inst] 0 }]
        set ys [lmap inst $loads { lindex [center_of $inst] 1 }]
        set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set place ""
        set best inf
        foreach other [$net getITerms] {
            if {[lsearch -exact $loads [$other getInst]] >= 0} continue
            set at [center_of [$other getInst]]
            if {[[[$other getInst] getMaster] isBlock]} {
                lassign [$other getAvgXY] - x y
                set at [list $x $y]
            }
            if {[distance $at $middle] < $best} { set best [distance $at $middle] ; set place $at }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set at [list [$box xCenter] [$box yCenter]]
            if {[distance $at $middle] < $best} { set best [distance $at $middle] ; set place $at }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] eco1_tap_$index]
        set output [odb::dbNet_create $block eco1_tap_net_$index]
        lappend new_cells $buffer
        lappend new_nets $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        incr index
    }
    puts "eco: $index buffers isolate new inputs from their nets of record"
}

# Only cells that are not of the start move: start cells are locked around
# the legalizer and get their own status back after it.
proc lock_start {start} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_start {start} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name]} {
            $inst setPlacementStatus [lindex [dict get $start $name] 0]
        }
    }
}

proc legalize_new {start} {
    lock_start $start
    detailed_placement
    unlock_start $start
    check_placement -verbose
}

proc moved_cells {start} {
    set moved {}
    set block [ord::get_db_block]
    dict for {name record} $start {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[$inst getLocation] ne [lrange $record 1 2]} { lappend moved $name }
    }
    return $moved
}

proc report_eco_placement {start} {
    set moved [moved_cells $start]
    puts "eco: [llength $moved] start cells moved"
    if {[llength $moved]} { error "eco: start cells moved: [lrange $moved 0 9]" }
}

# NEW NETS ONLY
# Start cells and nets are dont_touch while the repairs run, and free again
# before the database is saved, so that no path of record is buffered anew.
# Setup repair moves even dont_touch cells, so they are locked as well.
proc hold_start {start} {
    global start_pins kept_cells kept_nets
    lock_start $start
    set block [ord::get_db_block]
    set kept_cells {}
    set kept_nets {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} { lappend kept_cells $inst }
        if {[dict exists $start [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} { lappend kept_nets $net }
        if {[dict exists $start_pins [$net getName]]} { $net setDoNotTouch 1 }
    }
}

# The marks of record, on the scan enable tree, come back.
proc release_start {start} {
    global kept_cells kept_nets
    unlock_start $start
    set block [ord::get_db_block]
    foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
    foreach net [$block getNets] { $net setDoNotTouch 0 }
    foreach inst $kept_cells { $inst setDoNotTouch 1 }
    foreach net $kept_nets { $net setDoNotTouch 1 }
}

# Nets whose pins changed lose their wires, so the global route takes them
# anew and the router routes them again from their guides.
proc reroute_changed {start_pins} {
    set touched {}
    set current [net_pins]
    set block [ord::get_db_block]
    dict for {name pins} $current {
        if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend touched $name
    }
    puts "eco: [llength $touched] nets with changed pins to route again"
    return $touched
}

# SCAN CHAINS
# A chain is {index clock names}, names in shift order.
# The chain list as the scan stage writes it, one chain to a line pair.
proc read_chains {path} {
    set channel [open $path]
    set chains {}
    while {[gets $channel line] >= 0} {
        if {[regexp {"index": (\d+),.*"clock": "(\w+)"} $line -> index clock]} continue
        if {[regexp {^\s*"flops": } $line]} {
            lappend chains [list $index $clock [lmap {- name} [regexp -all -inline {"([^"]*)"} [regsub {^\s*"flops": } $line {}]] { set name }]]
        }
    }
    close $channel
    if {![llength $chains]} { error "eco: no chain in $path" }
    return $chains
}

proc write_chains {chains path} {
    set channel [open $path w]
    set entries {}
    foreach chain $chains {
        lassign $chain index clock names
        set quoted [join [lmap name $names { string cat \" [string map {\\[ [ \\] ]} $name] \" }] {, }]
        lappend entries "    \{\"index\": $index, \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"clock\": \"$clock\", \"length\": [llength $names],\n     \"flops\": \[$quoted\]\}"
    }
    puts $channel "\{\n  \"design\": \"[[ord::get_db_block] getName]\",\n  \"cell\": \"SDFH\",\n  \"inverting_stages\": true,\n  \"chains\": \[\n[join $entries ",\n"]\n  \]\n\}"
    close $channel
}

proc find_flop {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: chain flop $name is not in the database" }
    return $inst
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The core clock's chains, link by link: each link is the scan input of a
# flop or of the chain's scan_out buffer, with the places at both its ends.
proc splice_flop {chains inst} {
    global scan_out_buffer figures
    set block [ord::get_db_block]
    set here [center_of $inst]
    set best ""
    set best_cost inf
    foreach chain $chains {
        lassign $chain index clock names
        if {$clock ne "clk"} continue
        set previous [[[$block findBTerm scan_in\[$index\]] getBBox] xCenter]
        set previous [list $previous [[[$block findBTerm scan_in\[$index\]] getBBox] yCenter]]
        set position 0
        foreach name [concat $names [list scan_out_buffer_$index]] {
            set sink [$block findInst $name]
            if {$sink eq "NULL"} { set sink [find_flop $name] }
            set there [center_of $sink]
            set cost [expr {[distance $previous $here] + [distance $here $there] - [distance $previous $there]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index $position [expr {[string match scan_out_buffer_* $name] ? [$sink findITerm A] : [$sink findITerm SI]}]]
            }
            set previous $there
            incr position
        }
    }
    lassign $best index position sink

    # Delay cells and buffers that serve the link alone stay in front of its
    # sink: the new flop goes in ahead of them, because they pad a link
    # between clock branches that the new flop's own link does not cross.
    set net [$sink getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
        set cell [$driver getInst]
        if {![regexp {^(HB|BUF)} [[$cell getMaster] getName]]} break
        set sink [$cell findITerm A]
        set net [$sink getNet]
    }
    $sink disconnect
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    $sink connect [$output getNet]
    set updated {}
    foreach chain $chains {
        lassign $chain chain_index clock names
        if {$chain_index == $index} {
            set names [linsert $names $position [$inst getName]]
            dict lappend figures chains $index
        }
        lappend updated [list $chain_index $clock $names]
    }
    puts [format "eco: %s spliced into chain %d at %d, %.1f um of link added" [$inst getName] $index $position [expr {$best_cost / 1000.0}]]
    return $updated
}

# Leaf nets of a tree: the nets on one pin of the top's core-clock chain
# flops.
proc leaf_nets {pin chains} {
    set nets {}
    foreach chain $chains {
        lassign $chain index clock names
        if {$clock ne "clk"} continue
        foreach name $names {
            set iterm [[find_flop $name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} { dict set nets [$iterm getNet] 1 }
        }
    }
    return [dict keys $nets]
}

# The leaf whose nearest sink is nearest, among those under the fanout.
proc connect_nearest {iterm nets fanout} {
    global figures
    set here [center_of [$iterm getInst]]
    set best ""
    set best_distance inf
    foreach net $nets {
        set sinks [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
        if {[llength $sinks] >= $fanout} continue
        foreach other $sinks {
            set d [distance $here [center_of [$other getInst]]]
            if {$d < $best_distance} { set best $net ; set best_distance $d }
        }
    }
    if {$best eq ""} { error "eco: no leaf under $fanout sinks for [[$iterm getInst] getName]" }
    # The scan enable tree is dont_touch, kept from the repairs.
    set kept [$best isDoNotTouch]
    $best setDoNotTouch 0
    $iterm connect $best
    $best setDoNotTouch $kept
    dict lappend figures leaves_[[$iterm getMTerm] getName] [$best getName]
    puts [format "eco: %s/%s on %s, %d sinks, nearest %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [llength [$best getITerms]] [expr {$best_distance / 1000.0}]]
}

# FIGURES
proc write_eco_figures {path start removed touched} {
    global figures
    set block [ord::get_db_block]
    set added 0
    set resized 0
    set kinds {flops 0 cone_gates 0 taps 0 repair_cells 0}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} {
            incr added
            if {[[$inst getMaster] isSequential]} {
                dict incr kinds flops
            } elseif {[regexp {^eco1_tap_} $name]} {
                dict incr kinds taps
            } elseif {[regexp {(^|\.)eco1_\d+$} $name]} {
                dict incr kinds cone_gates
            } else {
                dict incr kinds repair_cells
            }
        } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start $name] 3]} {
            incr resized
        }
    }
    set channel [open $path w]
    puts $channel "cells_added $added"
    dict for {kind count} $kinds {
        puts $channel "added_$kind $count"
    }
    puts $channel "cells_removed [llength $removed]"
    puts $channel "cells_resized $resized"
    puts $channel "cells_moved [llength [moved_cells $start]]"
    puts $channel "nets_rerouted [llength $touched]"
    dict for {key values} $figures {
        puts $channel "$key [lsort -unique $values]"
    }
    close $channel

    # Names for the sign-off's frozen exceptions: removed start cells and
    # the added flops, which join the clock tree.
    set channel [open [file rootname $path].names w]
    foreach record $removed {
        puts $channel "removed [string map {\\[ [ \\] ]} [lindex $record 0]]"
    }
    foreach inst [$block getInsts] {
        if {![dict exists $start [$inst getName]] && [[$inst getMaster] isSequential]} {
            puts $channel "flop [string map {\\[ [ \\] ]} [$inst getName]]"
        }
    }
    close $channel
}
set figures {}
