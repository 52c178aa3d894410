# Estimated against extracted slack

# Stop with a message
proc fail {message} {
    puts "compare: $message"
    exit 1
}

# Check the inputs
foreach name {COMPARE_DB COMPARE_SPEF_DIR COMPARE_OUT FUNC_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set spefs [dict create slow $::env(COMPARE_SPEF_DIR)/slow.spef fast $::env(COMPARE_SPEF_DIR)/fast.spef]
foreach path [list $::env(COMPARE_DB) $::env(FUNC_SDC) {*}[dict values $spefs]] {
    if {![file readable $path]} { fail "cannot read $path" }
}
set out $::env(COMPARE_OUT)
file mkdir $out

source [file dirname [info script]]/../flow/setup.tcl
set_thread_count 4
read_db $::env(COMPARE_DB)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set slow [sta::find_scene slow]
set sources {placement saved_guides global_route extracted}
set estimates [lrange $sources 0 end-1]

# Note the endpoint slacks, limit violations and net loads of one parasitic source
# Setup is taken at the slow corner and hold at the fast one. Load and slew are taken at the slow
# corner, the slew as the largest over the net's pins.
proc record {source} {
    global slow slack figures load slew
    foreach {check corner delay} {setup slow max hold fast min} {
        set slacks [dict create]
        foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_full_name [$end pin]]
            set value [expr {[$end slack] * 1e9}]
            if {![dict exists $slacks $pin] || $value < [dict get $slacks $pin]} { dict set slacks $pin $value }
        }
        if {![dict size $slacks]} { fail "$source gives no $check endpoints" }
        set slack($source,$check) $slacks
    }
    set figures($source) [list [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts [format "compare: %s, %d setup and %d hold endpoints, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, %d slew and %d capacitance violations" \
        $source [dict size $slack($source,setup)] [dict size $slack($source,hold)] {*}$figures($source)]

    set loads [dict create]
    set slews [dict create]
    set vertices [sta::vertex_iterator]
    while {[$vertices has_next]} {
        set vertex [$vertices next]
        set pin [$vertex pin]
        set net [$pin net]
        if {$net eq "NULL" && [$pin term] ne "NULL"} { set net [[$pin term] net] }
        if {$net eq "NULL"} continue
        set name [get_full_name $net]
        if {![dict exists $loads $name]} { dict set loads $name [expr {[$net capacitance $slow max] * 1e15}] }
        foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge [list $slow] max false 6]
            if {![string is double -strict $value]} { fail "$source: cannot read the slew '$value' at [get_full_name $pin]" }
            if {![dict exists $slews $name] || $value > [dict get $slews $name]} { dict set slews $name $value }
        }
    }
    $vertices finish
    set load($source) $loads
    set slew($source) $slews
    puts "compare: $source, loads and slews of [dict size $loads] nets"
}

# Time on placement estimates
puts "compare: reading placement estimates"
estimate_parasitics -placement
record placement

# Time on the global routes saved in the database, which detailed routing followed
# With no global route run in this session, the estimate reads the saved guides.
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]]} { incr guided }
}
if {!$guided} { fail "[file tail $::env(COMPARE_DB)] holds no routing guides" }
puts "compare: reading the saved guides of $guided nets"
set_global_routing_settings
estimate_parasitics -global_routing
record saved_guides

# Route globally on the routed netlist
# The global router skips every net that holds a detailed wire, and the estimate would then fall
# back on the saved guides. The wires and guides are dropped in memory first, so that the netlist
# keeps its antenna diodes and fill. The database is not written back.
puts "compare: routing globally"
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr routed_nets
    }
}
grt::clear_route_guides
puts "compare: detailed wires dropped from $routed_nets nets"
utl::redirectStringBegin
set failed [catch {global_route -congestion_iterations 30 -verbose} message]
set report [utl::redirectStringEnd]
set handle [open $out/global_route.log w]
puts -nonewline $handle $report
close $handle
if {$failed} { fail "global route failed ($message), see $out/global_route.log" }
if {![regexp {Routed nets: (\d+)} $report -> count] || $count == 0} {
    fail "global route reports no routed nets, see $out/global_route.log"
}
if {![regexp {Total\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)} $report -> overflow]} {
    fail "cannot read the overflow in $out/global_route.log"
}
puts "compare: $count nets routed globally, overflow $overflow"

# Time on global-route estimates
estimate_parasitics -global_routing
record global_route

# Time on extracted parasitics
puts "compare: reading extracted parasitics"
foreach corner {slow fast} {
    read_spef -corner $corner [dict get $spefs $corner]
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot read the annotation report: $annotation"
}
puts "compare: $unannotated drivers without extracted parasitics"
record extracted

# Choose the endpoints and nets to compare
# Endpoints within 0.5 ns of violating in extraction join those below 1.0 ns setup or 0.3 ns hold
# in any source, so that every compared endpoint also appears in the files.
foreach {check limit} {setup 1.0 hold 0.3} {
    set chosen($check) [dict create]
    foreach source $sources {
        dict for {pin value} $slack($source,$check) {
            if {$value < $limit || ($source eq "extracted" && $value < 0.5)} { dict set chosen($check) $pin 1 }
        }
    }
    foreach source $sources {
        foreach pin [dict keys $chosen($check)] {
            if {![dict exists $slack($source,$check) $pin]} { fail "$pin has no $check slack on $source" }
        }
    }
}
set heavy {}
dict for {name value} $load(extracted) {
    if {$value <= 50.0} continue
    foreach source $estimates {
        if {![dict exists $load($source) $name] || [dict get $load($source) $name] <= 0 ||
            ![dict exists $slew($source) $name] || [dict get $slew($source) $name] <= 0} {
            fail "$name has no load or slew on $source"
        }
    }
    lappend heavy $name
}
if {![llength $heavy]} { fail "no net above 50 fF extracted" }

# Write one file per source
foreach source $sources {
    set handle [open $out/$source.csv w]
    puts $handle "kind,name,setup_slack_ns,hold_slack_ns,load_ff,slew_ns"
    foreach pin [lsort [dict keys [dict merge $chosen(setup) $chosen(hold)]]] {
        set row [list endpoint $pin]
        foreach check {setup hold} {
            lappend row [expr {[dict exists $slack($source,$check) $pin] ? [format %.4f [dict get $slack($source,$check) $pin]] : ""}]
        }
        puts $handle [join [concat $row {{} {}}] ,]
    }
    foreach name [lsort $heavy] {
        puts $handle [format "net,%s,,,%.2f,%.4f" $name [dict get $load($source) $name] [dict get $slew($source) $name]]
    }
    close $handle
    puts "compare: written $out/$source.csv"
}

# Summarize
proc quantiles {values} {
    set values [lsort -real $values]
    set last [expr {[llength $values] - 1}]
    lmap fraction {0 0.01 0.05 0.5 0.95 0.99 1} { lindex $values [expr {round($fraction * $last)}] }
}
set lines [list "Parasitic estimates against extraction on $::env(COMPARE_DB)" \
    "Extracted parasitics from $::env(COMPARE_SPEF_DIR); $unannotated drivers unannotated; global route overflow $overflow" \
    "Sources: placement estimate, the saved guides, a new global route of the same netlist, extraction" \
    "Setup at the slow corner, hold at the fast corner, load and slew at the slow corner; quantiles by nearest rank" "" \
    [format "%-13s %9s %10s %9s %10s %6s %6s" source "setup WNS" "setup TNS" "hold WNS" "hold TNS" slew cap]]
foreach source $sources {
    lappend lines [format "%-13s %9.3f %10.3f %9.3f %10.3f %6d %6d" $source {*}$figures($source)]
}
set heading [format "%-13s %7s %7s %7s %7s %7s %7s %7s" "" min 1% 5% 50% 95% 99% max]
foreach check {setup hold} {
    set near [dict keys [dict filter $slack(extracted,$check) script {pin value} {expr {$value < 0.5}}]]
    lappend lines "" "$check slack, estimate minus extracted (ns), over [llength $near] endpoints below 0.5 ns extracted" $heading
    foreach source $estimates {
        set errors($source,$check) [lmap pin $near {
            list $pin [expr {[dict get $slack($source,$check) $pin] - [dict get $slack(extracted,$check) $pin]}]
        }]
        lappend lines [format "%-13s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $source \
            {*}[quantiles [lmap row $errors($source,$check) {lindex $row 1}]]]
    }
}
foreach {title table} {"load, extracted / estimated" load "slew, extracted / estimated" slew} {
    lappend lines "" "$title, over [llength $heavy] nets above 50 fF extracted" $heading
    foreach source $estimates {
        set ratios [lmap name $heavy {expr {[dict get [set ${table}(extracted)] $name] / [dict get [set ${table}($source)] $name]}}]
        lappend lines [format "%-13s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $source {*}[quantiles $ratios]]
    }
}
foreach source $estimates {
    lappend lines "" "Largest optimistic hold errors on $source (ns)" [format "%-8s %8s %9s  %s" estimate extracted error endpoint]
    foreach row [lrange [lsort -real -decreasing -index 1 $errors($source,hold)] 0 19] {
        lassign $row pin error
        lappend lines [format "%8.3f %8.3f %9.3f  %s" [dict get $slack($source,hold) $pin] [dict get $slack(extracted,hold) $pin] $error $pin]
    }
}
set handle [open $out/summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "compare: written $out/summary.txt"
