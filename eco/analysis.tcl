# Release 1.1's final layout timed at one Liberty revision

# Load the routed database with 1.1's extracted parasitics
set revision $::env(ANALYSIS_REVISION)
if {$revision eq "0.1.4"} {
    source [file dirname [info script]]/setup.tcl
} else {
    source [file dirname [info script]]/../flow/setup.tcl
}
set out $::env(ANALYSIS_DIR)
file mkdir $out
read_db $build/route/final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $build/final/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Return the unit of a pin: the core's own units, else the top's instance, else the top
proc unit_of {pin} {
    set parts [split [regsub {/[^/]*$} $pin {}] .]
    if {[llength $parts] == 1} { return top }
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} { return [join [lrange $parts 0 1] .] }
    return [lindex $parts 0]
}

# Count the endpoints under each bound, by unit
# report_checks in end format gives one line an endpoint: pin, its cell, required, arrival, slack.
# with_output_to_variable runs its body in a scope of its own, so the command is built as a list.
proc endpoint_slacks {kind corner bound} {
    with_output_to_variable text [list report_checks -path_delay $kind -corner $corner -format end \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound -digits 4]
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin required arrival slack]} {
            lappend slacks [list $pin $slack]
        }
    }
    return $slacks
}

# Write each corner's counts, worst and total under 0, the goal and the ECO's target
set handle [open $out/endpoints_$revision.tsv w]
puts $handle "revision\tcheck\tcorner\tbound_ns\tunit\tendpoints\tworst_ns\ttotal_ns"
foreach {kind check corner bounds} {max setup slow {0 0.061 0.09} min hold fast {0 0.003 0.03} min hold slow {0 0.003 0.03}} {
    foreach bound $bounds {
        set units [dict create]
        foreach entry [endpoint_slacks $kind $corner $bound] {
            lassign $entry pin slack
            if {$slack >= $bound} continue
            foreach unit [list all [unit_of $pin]] {
                dict update units $unit tally {
                    if {![info exists tally]} { set tally {0 1e9 0.0} }
                    lassign $tally count worst total
                    set tally [list [incr count] [expr {min($worst, $slack)}] [expr {$total + min($slack, 0.0)}]]
                }
            }
        }
        if {![dict exists $units all]} { dict set units all {0 {} 0.0} }
        dict for {unit tally} $units {
            lassign $tally count worst total
            puts $handle [join [list $revision $check $corner $bound $unit $count $worst [format %.4f $total]] \t]
        }
        lassign [dict get $units all] count worst
        puts "analysis: $revision $check $corner, $count endpoints under $bound ns, worst $worst ns"
    }
}
close $handle

# Report the ten worst setup paths at the slow corner and hold paths at the fast corner, arc by arc
# A second session at the other revision reports the same start and end points, so that the
# delays of each arc can be set side by side.
set pairs_file $out/worst_pairs.txt
if {[file exists $pairs_file] && $revision ne "0.1.4"} {
    set handle [open $pairs_file]
    set pairs [split [string trim [read $handle]] \n]
    close $handle
} else {
    set pairs {}
    foreach {kind corner} {max slow min fast} {
        set found {}
        foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 10 -endpoint_path_count 1] {
            lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
        foreach path [lrange [lsort -real -index 0 $found] 0 9] {
            lappend pairs [list $kind $corner {*}[lrange $path 1 2]]
        }
    }
    set handle [open $pairs_file w]
    puts $handle [join $pairs \n]
    close $handle
}
proc pin_or_port {name} {
    set port [get_ports -quiet $name]
    if {[llength $port] > 0} { return $port }
    return [get_pins $name]
}
set handle [open $out/worst_paths_$revision.rpt w]
foreach pair $pairs {
    lassign $pair kind corner from to
    with_output_to_variable text [list report_checks -path_delay $kind -corner $corner -from [pin_or_port $from] \
        -to [pin_or_port $to] -fields {input_pin} -digits 4 -format full_clock_expanded]
    puts $handle "path: $kind $corner $from $to"
    puts $handle $text
}
close $handle
puts "analysis: $revision, [llength $pairs] worst paths in $out/worst_paths_$revision.rpt"
