# PARASITICS
# Drivers without parasitics, and with parasitics on part of their net only
# (the report lists the loads that lack them below each such driver).
# A driver with no load needs none (the carry-out of a full adder whose
# carry is not used, for instance), and the extraction writes no net for it,
# so it is not counted.
proc missing_parasitics {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set counts {unannotated 0 partial 0}
    set kind ""
    set listed 0
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> total found]} {
            set kind [expr {$found eq "unannotated" ? "unannotated" : "partial"}]
            incr listed $total
        } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
            incr listed -1
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                error "unannotated driver $name not found"
            }
            if {[has_load $pin]} {
                dict incr counts $kind
            }
        } elseif {$kind eq "partial" && [regexp {^  \S+$} $line]} {
            continue
        } elseif {[string trim $line] ne ""} {
            error "unread line in the annotation report: $line"
        }
    }
    if {$listed != 0} {
        error "the annotation report lists $listed drivers more or fewer than it counts"
    }
    return $counts
}

proc has_load {pin} {
    set found 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
            set found 1
            break
        }
    }
    $connected finish
    return $found
}

# Register clock pins that no rising clock edge reaches, so that no path
# into or out of their registers is timed.
proc registers_without_clock {} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set vertex [lindex [$pin vertices] 0]
        if {![sta::is_clock $pin] || [sta::vertex_worst_arrival_path_rf $vertex rise max] eq "NULL"} {
            lappend found $pin
        }
    }
    return $found
}
