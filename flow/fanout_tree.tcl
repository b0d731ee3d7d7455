# BALANCED FANOUT TREE
# The leaves, and the upper levels where keep_trunk is set, are kept from the
# later repairs, because these would leave the sinks at different depths.

proc sink_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Groups of at most limit items {x y payload}, by median cuts. With a span
# (dbu), no group's box is wider and higher than that together.
proc median_groups {items limit {span 0}} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ([llength $items] <= $limit && ($span <= 0 || $width + $height <= $span))} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    # Cut at a multiple of the limit where that keeps both halves near even,
    # so the leaves come out full.
    set groups [expr {([llength $items] + $limit - 1) / $limit}]
    set half [expr {(($groups + 1) / 2) * $limit}]
    if {$half >= [llength $items]} {
        set half [expr {[llength $items] / 2}]
    }
    return [concat [median_groups [lrange $sorted 0 $half-1] $limit $span] \
                   [median_groups [lrange $sorted $half end] $limit $span]]
}

# The loads behind the buffers that placement or synthesis put on a net,
# joined back to the net, and the buffers removed.
proc collapse_buffers {net {stops {}}} {
    set removed 0
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach branch $frontier {
            foreach iterm [$branch getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
                if {[dict exists $stops [$inst getName]]} continue
                set output [$inst findITerm Y]
                set load_net [$output getNet]
                odb::dbInst_destroy $inst
                incr removed
                if {$load_net eq "NULL"} continue
                foreach load [$load_net getITerms] {
                    $load disconnect
                    $load connect $net
                }
                foreach bterm [$load_net getBTerms] {
                    error "fanout tree: a buffer of [$net getName] drives the port [$bterm getName]"
                }
                odb::dbNet_destroy $load_net
                lappend next $net
            }
        }
        set frontier [lsort -unique $next]
    }
    return $removed
}

proc build_fanout_tree {net buffer_master max_fanout leaf_span trunk_master trunk_fanout keep_trunk} {
    set block [ord::get_db_block]
    set span [expr {round($leaf_span * [$block getDbUnitsPerMicron])}]
    if {$net eq "NULL"} { error "fanout tree: no net" }
    set net_name [$net getName]
    set removed [collapse_buffers $net]
    foreach name [list $buffer_master $trunk_master] {
        if {[[ord::get_db] findMaster $name] eq "NULL"} { error "fanout tree: no cell $name" }
    }

    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [concat [sink_point $iterm] [list $iterm]]
        }
    }
    set sinks [llength $items]
    set level 0
    set buffers 0
    set kept {}
    set limit $max_fanout
    set master [[ord::get_db] findMaster $buffer_master]
    set groups [median_groups $items $limit $span]
    while {[llength $groups] > 1} {
        incr level
        set next {}
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            # Buffer and branch net get distinct names: netlist readers such
            # as Verilator and Yosys refuse a wire named like an instance.
            set name [string map {[ _ ] _} ${net_name}_tree_${level}_$index]
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_out]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm Y] connect $branch
            set input [$buffer findITerm A]
            $input connect $net
            if {$level == 1 || $keep_trunk} {
                lappend kept $buffer $branch
            }
            lappend next [list $x $y $input]
            incr index
            incr buffers
        }
        set items $next
        # Above the leaves the branches span the level, so fewer and
        # stronger buffers keep their slew in bounds.
        set limit $trunk_fanout
        set master [[ord::get_db] findMaster $trunk_master]
        set groups [median_groups $items $limit]
    }
    set upper [expr {$keep_trunk ? "kept from" : "left to"}]
    foreach object $kept {
        $object setDoNotTouch 1
    }
    puts "fanout tree: $net_name drives $sinks sinks through $level levels of $buffer_master and $trunk_master ($buffers buffers, at most $max_fanout loads within $leaf_span um and $trunk_fanout above, upper levels $upper the repairs) in place of $removed buffers"
}

# TRUNK REBUILT AFTER THE REPAIRS
# At the top the upper branches span the die, and the repairs on the global
# routes give them repeaters unevenly, which leaves flops 7 to 31 buffers from
# the port. Afterwards the upper levels are taken out down to the kept leaves
# and built again from groups that also keep within trunk_span (half the
# perimeter, doubled only where a level would not shrink), so that each branch
# is short enough for one buffer, with a root buffer beside the port. The new
# trunk is kept from every later repair.
proc rebuild_tree_trunk {net trunk_master trunk_fanout trunk_span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $trunk_master]
    if {$master eq "NULL"} { error "fanout tree: no cell $trunk_master" }
    set net_name [$net getName]

    # The kept leaves are freed while their inputs move, and kept again after.
    set leaf_buffers {}
    foreach inst [$block getInsts] {
        if {[string match ${net_name}_tree_1_* [$inst getName]]} {
            dict set leaf_buffers [$inst getName] $inst
            $inst setDoNotTouch 0
        }
    }
    set removed [collapse_buffers $net $leaf_buffers]

    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [concat [sink_point $iterm] [list $iterm]]
        }
    }
    set leaves [llength $items]
    set level 1
    set created {}
    while {[llength $items] > 1} {
        set span [expr {round($trunk_span * $dbu)}]
        set groups [median_groups $items $trunk_fanout $span]
        while {[llength $groups] == [llength $items]} {
            set span [expr {2 * $span}]
            set groups [median_groups $items $trunk_fanout $span]
        }
        incr level
        set next {}
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            set name [string map {[ _ ] _} ${net_name}_tree_${level}_$index]
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_out]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm Y] connect $branch
            set input [$buffer findITerm A]
            $input connect $net
            lappend created $buffer $branch
            lappend next [list $x $y $input]
            incr index
        }
        set items $next
    }

    # ROOT AT THE PORT
    incr level
    set name [string map {[ _ ] _} ${net_name}_tree_${level}_0]
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_out]
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    lappend created $buffer $branch

    # A buffer that stands inside a fence joins that fence's group, because
    # the legalizer would otherwise carry it out of the fence.
    foreach inst [dict values $leaf_buffers] {
        $inst setDoNotTouch 1
    }
    set fenced 0
    foreach {inst branch} $created {
        $inst setDoNotTouch 1
        $branch setDoNotTouch 1
        set x [[$inst getBBox] xCenter]
        set y [[$inst getBBox] yCenter]
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL"} continue
            foreach boundary [$region getBoundaries] {
                if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                    $group addInst $inst
                    incr fenced
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
    set buffers [expr {[llength $created] / 2}]
    puts "fanout tree: $net_name trunk rebuilt above $leaves leaves, $buffers buffers of $trunk_master in [expr {$level - 1}] levels ($fenced in fences), in place of $removed buffers"
}
