source $::env(TIMING_SETTINGS)
set report [open $report_file w]
puts $report "SESSION $step $design $mode"

# LIBRARIES AND NETLIST
foreach lib $libs {
    read_liberty $lib
}
foreach {level lib insertion} $views {
    read_liberty $lib
    if {![llength [get_lib_cells -quiet */$level]]} {
        error "the view $lib holds no cell $level"
    }
    source $insertion
    if {![info exists partition_insertion] || ![dict exists $partition_insertion $level $corner]} {
        error "$insertion gives no insertion of $level at $corner"
    }
}
read_verilog $netlist
link_design $design
read_spef $spef

# BUDGETS
# Every set_input_delay and set_output_delay that a ports file makes is one
# budget group, known by its file and line. The commands are traced, not
# replaced, so the constraints read exactly as at sign-off.
proc caller {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [string match *_ports.tcl [dict get $frame file]]} {
            return [list [file tail [dict get $frame file]] [dict get $frame line]]
        }
    }
    return {- 0}
}

proc record_delay {command operation} {
    global report
    set side [dict get {set_input_delay in set_output_delay out} [lindex $command 0]]
    set clock -
    set limits {max min}
    set value ""
    set words [lrange $command 1 end-1]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock { set clock [get_name [get_clocks [lindex $words [incr index]]]] }
            -reference_pin { incr index }
            -max - -min { set limits [list [string range $word 1 end]] }
            -add_delay - -rise - -fall - -network_latency_included - -source_latency_included {}
            default { set value $word }
        }
    }
    if {"max" ni $limits} {
        return
    }
    set objects [lindex $command end]
    lassign [caller] file line
    puts $report "BUDGET $file $line $side $clock $value [llength $objects]"
    foreach object $objects {
        puts $report "MEMBER $file $line [get_full_name $object]"
    }
}

proc record_uncertainty {command operation} {
    global report
    if {[lsearch -exact $command -setup] < 0} {
        return
    }
    foreach clock [lindex $command end] {
        puts $report "UNCERTAINTY [get_name $clock] [lindex $command end-1]"
    }
}

if {$step eq "partition"} {
    trace add execution set_input_delay enter record_delay
    trace add execution set_output_delay enter record_delay
}
trace add execution set_clock_uncertainty enter record_uncertainty
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    puts $report "CLOCK [get_name $clock] [format %.2f [get_property $clock period]]"
}

# PIN TIMING
# Latest arrival and worst setup slack of each transition, or - where no
# timed path passes.
proc figure {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e9} {
        return -
    }
    return [format %.2f $value]
}

proc timing {pin} {
    lmap property {arrival_max_rise arrival_max_fall slack_max_rise slack_max_fall} { figure $pin $property }
}

proc arrival {pin} {
    set early [figure $pin arrival_min_rise]
    set late [figure $pin arrival_max_rise]
    if {$early eq "-" || $late eq "-"} {
        return -
    }
    return [format %.2f [expr {($early + $late) / 2.0}]]
}

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}

if {$step eq "partition"} {
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        set name [get_full_name $port]
        set kind [expr {$name in $clock_sources ? "clock" : [sta::pin_sim_logic_value $pin] in {0 1} ? "constant" : "data"}]
        puts $report "PORT $name [get_property $port direction] $kind [timing $pin]"
    }
} else {
    # Each partition's registers see their clock at its pin plus the mean
    # insertion inside it, which its view gives.
    foreach {instance level} $instances {
        set cell [get_cells -quiet $instance]
        if {![llength $cell] || [get_property $cell ref_name] ne $level} {
            error "no instance $instance of $level in $design"
        }
        dict for {clock inside} [dict get $partition_insertion $level $corner] {
            set pin [get_pins $instance/$clock]
            puts $report "INSTANCE $instance $level $clock [arrival $pin] $inside"
        }
        foreach pin [get_pins $instance/*] {
            set name [get_property $pin lib_pin_name]
            if {![llength [get_nets -quiet -of_objects $pin]]} {
                puts $report "PIN $instance $name [get_property $pin direction] open - - - -"
                continue
            }
            puts $report "PIN $instance $name [get_property $pin direction] connected [timing $pin]"
        }
    }

    # The worst path across each partition's edge, for the record.
    foreach {instance level} $instances {
        report_checks -path_delay max -through [get_pins $instance/*] -group_path_count 3 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 1 >> $paths_file
    }
}

puts $report "END"
close $report
