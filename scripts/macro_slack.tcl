source $::env(TIMING_SETTINGS)
source [file join [file dirname [info script]] timing_common.tcl]
set report [open $report_file w]
puts $report "SESSION $design"

# LIBRARIES AND LAYOUT
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef
set missing [missing_parasitics]
puts $report "ANNOTATION [dict get $missing unannotated] [dict get $missing partial]"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set unclocked [registers_without_clock]
puts $report "UNCLOCKED [llength $unclocked] [expr {[llength $unclocked] ? [get_full_name [lindex $unclocked 0]] : "-"}]"

# MACRO PINS
# Worst setup slack through each data pin, over the paths that end at an
# input pin or start in the macro at an output
set macros [get_cells -quiet -filter "ref_name == $macro" *]
puts $report "MACROS [llength $macros]"
foreach cell $macros {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set direction [get_property $pin direction]
        puts $report "PIN [get_full_name $pin] $direction [get_property $pin slack_max]"
    }
}

set inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]

# CHECK MARGINS
# The setup and hold margin that the timer applies at each input pin, its
# derates included, on the worst path of each check
foreach delay {max min} {
    set path_ends [find_timing_paths -path_delay $delay -to $inputs -group_path_count [llength $inputs] -endpoint_path_count 1]
    foreach path_end $path_ends {
        set margin [format %.3f [expr {[$path_end margin] * 1e12}]]
        puts $report "CHECK [get_full_name [$path_end pin]] [$path_end check_role] [$path_end end_transition] $margin"
    }
}

# WORST PATHS
set outputs [get_pins -of_objects $macros -filter "direction == output"]
report_checks -path_delay max -to $inputs -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $paths_file.in
report_checks -path_delay min -to $inputs -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $paths_file.hold
report_checks -path_delay max -through $outputs -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $paths_file.out

puts $report "END"
close $report
