# Timing repair on the routed design

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/repair.tcl
read_db $build/route/routed.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set routes $build/route
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlhq* sg13g2_dllr*}
foreach corner {slow fast} {
    read_spef -corner $corner $routes/$corner.spef
}

# Keep the routed design where its extracted slack meets the targets and the electrical limits are met
# The targets leave about 0.02 ns of setup and 0.007 ns of hold above the release's floors
# (0.061 and 0.003 ns) for the reroute of the ECO's own nets. The flow's extraction read run 13
# within 1 ps of sign-off's.
set setup_target 0.08
set hold_target 0.01
proc electrical_misses {} {
    with_test_inputs_free { set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] }
    return $misses
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set misses [electrical_misses]
puts [format "eco: routed design, setup WNS %.3f ns, hold WNS %.3f ns, %d slew and capacitance misses" $setup $hold $misses]
if {$setup >= $setup_target && $hold >= $hold_target && $misses == 0} {
    write_db $routes/eco.odb
    file mkdir $routes/eco
    foreach corner {slow fast} {
        file copy -force $routes/$corner.spef $routes/eco/$corner.spef
    }
    puts "eco: nothing to repair, written $routes/eco.odb"
    exit
}

# Note every cell's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair on incremental global routes, with new nets estimated from their placement
# Buffering builds each net's tree from its global route, and on a routed database the
# incremental router holds no route for most nets (RSZ-0074, "failed to build tree from global
# routes"). The resizer therefore estimates the nets it changes from placement, with the fitted
# layer capacitance, while every other net keeps its extracted parasitics.
set_global_routing_settings
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $routes/$corner.spef
}
if {$misses > 0} {
    with_test_inputs_free { repair_design }
    puts "eco: after repair_design, [electrical_misses] slew and capacitance misses"
}

if {[worst_slack -max] < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -skip_gate_cloning
}
if {[worst_slack -min] < $hold_target} {
    repair_hold [expr {$hold_target + 0.04}] $setup_target
}
puts [format "eco: repaired on estimates, setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]

# Buffer the drivers of the nets that still break a slew or capacitance limit
# repair_design judges a net that it changes by its placement, and on run 11's routed design it
# left one net over the slew limit, 460 um from band A to band B over the east macro column. A
# strong buffer beside the driver then takes the whole wire.
proc limit_violators {} {
    with_test_inputs_free { with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 4} }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return $pins
}
set violating [dict create]
foreach pin [limit_violators] {
    set slash [string last / $pin]
    if {$slash < 0} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]]
    if {$inst eq "NULL"} {
        puts "eco: no cell found for $pin"
        continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {[$iterm getNet] ne "NULL"} { dict set violating [[$iterm getNet] getName] [$iterm getNet] }
}
set buffered [dict create]
dict for {name net} $violating {
    set driver NULL
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        puts "eco: no driver to buffer on [$net getName]"
        continue
    }
    set index [dict size $buffered]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] eco_limit_buffer_$index]
    set stub [odb::dbNet_create $block eco_limit_net_$index]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    $driver disconnect
    $driver connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    dict set buffered [$net getName] $buffer
    puts "eco: buffered [$net getName] after [[$driver getInst] getName]"
}
global_connect

# Legalize the new and resized cells only
# Cells that kept their master are locked, so that legalization does not push them and lengthen
# the routed nets around them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Remove the wires of every net on a new, resized or moved cell, so that both routers redo them
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $routes/eco_congestion.rpt

# Route in detail, repair the antennas that the new routes break, and fill again
detailed_route -output_drc $routes/eco_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $routes/eco_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $routes/eco.odb

# Count router markers and antenna violations
set markers 0
if {[file exists $routes/eco_drc.rpt]} {
    set handle [open $routes/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set antennas [check_antennas -report_file $routes/eco_antenna.rpt]
puts "eco: $markers router markers, $antennas nets with antenna violations"

# Time the repaired design with extracted parasitics
file mkdir $routes/eco
extract_corners $routes/eco
foreach corner {slow fast} {
    puts [format "eco: extracted, %s corner, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
if {$markers || $antennas} {
    puts "eco: the repaired design is not clean"
}
puts "eco: written $routes/eco.odb"
