# Library ECO on release 1.1's routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../flow/parasitics.tcl
source [file dirname [info script]]/../flow/repair.tcl
set routes $build/route
file mkdir $routes
read_db $::env(ECO_START)

# Read the extracted parasitics ahead of the constraints, as sign-off does
# Each port delay counts from a reference register that the constraints choose at the mean clock
# arrival when they are read. Read before the parasitics, they chose another register, and the
# snapshot input and matrix output paths, which bind here, read 0.025 ns off sign-off's in runs 37
# to 41 (occupancy[5] -0.042 against -0.067 ns, mat_tdata[59] +0.018 against +0.043 ns).
set parasitics $::env(ECO_SPEF_DIR)
foreach corner {slow fast} {
    read_spef -corner $corner $parasitics/$corner.spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlhq* sg13g2_dllr*}

# Time the start with its extracted parasitics
proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "eco: %s, %s corner, setup WNS %.4f ns, TNS %.4f ns, hold WNS %.4f ns, TNS %.4f ns" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
proc electrical_misses {} {
    with_test_inputs_free { set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] }
    return $misses
}
report_slack "release 1.1 at 0.1.4"
puts "eco: [electrical_misses] slew and capacitance misses"

# Targets
# The repair aims at release 1.1's ECO targets, 0.019 ns of setup and 0.007 ns of hold above the
# release's floors (0.061 and 0.003 ns). A round ends when its extracted slack is 5 ps and 3 ps
# above the floors, since the flow's extraction of the 1.1 layout read within 1 ps of sign-off's.
set setup_target 0.08
set hold_target 0.01
set setup_done 0.066
set hold_done 0.006

# Return the nets on the twenty worst paths to each endpoint within 0.02 ns of the setup target
proc critical_nets {} {
    global block setup_target
    set names {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 20 \
            -slack_max [expr {$setup_target + 0.02}]] {
        foreach point [get_property $path points] {
            if {$point eq "NULL"} continue
            set pin [get_property $point pin]
            if {$pin eq "NULL" || [get_property $pin is_port]} continue
            set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} { lappend names [$net getName] }
        }
    }
    return [lsort -unique $names]
}

# Return the wire capacitance of some nets at one corner
proc wire_capacitance {names corner} {
    set total 0.0
    foreach name $names {
        with_output_to_variable text [list report_net -corner $corner -digits 6 $name]
        if {![regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance]} {
            puts "eco: FAIL, no wire capacitance reported for net $name"
            exit 1
        }
        set total [expr {$total + $capacitance}]
    }
    return $total
}

# Scale the placement estimates to the extraction of the critical nets, corner by corner
# The estimates take the platform's signal wire figures (setRC.tcl: 2.07259e-3 kohm and 1.73072e-4 pF
# per um) at both corners along Steiner trees, while the extraction is scaled 12% up at the slow
# corner and follows the routes. On the start's critical nets the estimate read 15% less wire
# capacitance than the extraction at the slow corner, and the repair so took its changed nets for
# faster than they came out: 0.068 ns on the occupancy path in run 42.
set block [ord::get_db_block]
set calibration [critical_nets]
set extracted [dict create]
foreach corner {slow fast} {
    dict set extracted $corner [wire_capacitance $calibration $corner]
}
estimate_parasitics -placement
foreach corner {slow fast} {
    set ratio [expr {[dict get $extracted $corner] / [wire_capacitance $calibration $corner]}]
    set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-3 * $ratio}] -capacitance [expr {1.73072e-4 * $ratio}]
    puts [format "eco: %s corner, the extraction of %d critical nets reads %.3f times their placement estimate" \
        $corner [llength $calibration] $ratio]
}
foreach corner {slow fast} {
    read_spef -corner $corner $parasitics/$corner.spef
}

# Note every cell's master and place
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set start [cell_places]
set rounds [dict create]

# Return a net's pins with each cell's master and place
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

# Repeat the electrical, setup and hold repair on extracted parasitics until the slack holds
# The repair estimates the nets that it changes from their placement, and after the first round's
# routing and extraction run 38 read 0.069 ns less setup slack than the repair had estimated. Each
# further round starts from the extraction of the last.
for {set round 1} {$round <= 3} {incr round} {
    set before [cell_places]

    # Take the wires off the nets on the paths that the repair will work on
    # The incremental global route takes each routed net's global route from its detailed wires, and
    # on this database such a route can miss a pin of its net. Buffering then stops with RSZ-0074
    # ("found route to 2 pins, expected 3") and buffer removal crashes. Nets without wires get a
    # global route of their own. The wires of the critical nets are therefore detached, and after
    # the repair they go back on each net whose pins and cells the repair left as they were.
    # Rerouted instead, such nets made the path to mat_tdata[59] 0.04 ns slower in run 38.
    set held [dict create]
    foreach name [critical_nets] {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        dict set held $name [list $wire [net_pins $net]]
        $wire detach
    }
    puts "eco: round $round, wires of [dict size $held] nets on near-critical paths detached for the repair"

    # Repair on incremental global routes, with changed nets estimated from their placement
    # Every net that the repair leaves alone keeps its extracted parasitics.
    set_global_routing_settings
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $parasitics/$corner.spef
    }

    # Repair electrical limits, then setup by sizing before buffering, then hold
    # Each kind of move repeats while it gains, since one pass of repair_timing stops early. A resized
    # cell makes the repair estimate the nets on its pins from their placement, which read up to
    # 0.04 ns faster on one path than their extraction in run 39, although sizing leaves their wires
    # as they are. So the extracted parasitics are read again after each sizing pass, and the pass
    # is judged by them. Pin swaps wait for the buffering passes: a swapped pin no longer matches
    # the extraction (STA-1651, "not connected to net").
    if {[electrical_misses] > 0} {
        with_test_inputs_free { repair_design }
        puts "eco: round $round, after repair_design, [electrical_misses] slew and capacitance misses"
    }
    set slack [worst_slack -max]
    for {set pass 1} {$pass <= 4 && $slack < $setup_target} {incr pass} {
        repair_timing -setup -setup_margin $setup_target -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_pin_swap
        foreach corner {slow fast} {
            read_spef -corner $corner $parasitics/$corner.spef
        }
        puts [format "eco: round %d, sizing pass %d, setup WNS %.4f ns" $round $pass [worst_slack -max]]
        if {[worst_slack -max] <= $slack + 0.001} break
        set slack [worst_slack -max]
    }
    # Buffer with sg13g2_buf_2 and larger, and remove no buffer
    # Buffer removal crashed the resizer in the third round of run 42.
    # In run 40 the repair put two sg13g2_buf_1 in a row on the ingest's occupancy path, which the
    # estimate took for a gain and the extraction read 0.11 and 0.13 ns each.
    set_dont_use sg13g2_buf_1
    for {set pass 1} {$pass <= 4 && $slack < $setup_target} {incr pass} {
        repair_timing -setup -setup_margin $setup_target -skip_gate_cloning -skip_buffer_removal
        puts [format "eco: round %d, buffering pass %d, setup WNS %.4f ns" $round $pass [worst_slack -max]]
        if {[worst_slack -max] <= $slack + 0.001} break
        set slack [worst_slack -max]
    }
    unset_dont_use sg13g2_buf_1
    if {[worst_slack -min] < $hold_target} {
        repair_hold [expr {$hold_target + 0.04}] $setup_target
        puts [format "eco: round %d, hold WNS %.4f ns" $round [worst_slack -min]]
    }

    # Legalize the new and resized cells only
    # Cells that kept their master are locked, so that legalization does not push them and lengthen
    # the routed nets around them. A resized cell that no longer fits where it stands moves to the
    # nearest free sites.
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
    report_slack "round $round, repaired on estimates"
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {cap slew} -digits 4 > $routes/round_${round}_estimated.rpt

    # Put the detached wires back on the nets that the repair left as they were
    set restored 0
    set touched {}
    dict for {name entry} $held {
        lassign $entry wire pins
        set net [$block findNet $name]
        if {$net ne "NULL" && [net_pins $net] eq $pins} {
            $wire attach $net
            incr restored
        } else {
            odb::dbWire_destroy $wire
            lappend touched $name
        }
    }
    puts "eco: round $round, wires of $restored nets put back"

    # Remove the wires of every net on a new, resized or moved cell, so that both routers redo them
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend touched [$net getName] }
        }
    }
    set rerouted 0
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    puts "eco: round $round, $rerouted nets rerouted"

    # Route the touched nets globally, and stop on overflow with its report kept
    # A full global route would give every net new guides and the detailed router would then redo
    # the whole block, so overflow here is read before any such fallback.
    if {[catch {global_route -end_incremental -congestion_report_file $routes/congestion_$round.rpt} message]} {
        puts "eco: FAIL, round $round's incremental global route ended with overflow ($message), see $routes/congestion_$round.rpt"
        exit 1
    }

    # Route in detail, repair the antennas that the new routes break, and fill again
    detailed_route -output_drc $routes/drc.rpt -verbose 1
    for {set repair 1} {$repair <= 3 && [check_antennas] > 0} {incr repair} {
        repair_antennas sg13g2_antennanp -iterations 1
        detailed_route -output_drc $routes/drc.rpt -verbose 1
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect

    # Count router markers and antenna violations
    set markers 0
    if {[file exists $routes/drc.rpt]} {
        set handle [open $routes/drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    set antennas [check_antennas -report_file $routes/antenna.rpt]
    puts "eco: round $round, $markers router markers, $antennas nets with antenna violations"
    if {$markers || $antennas} {
        puts "eco: FAIL, round $round left the design unclean"
        exit 1
    }

    # Write the round, and time it with its extraction from a session of its own
    # Extraction in this session rewrote every net's wires and dropped the router's min-area patches,
    # so the database of run 44 broke the Metal2 to Metal4 minimum area on 9,600 wires and its
    # abstract's antenna areas came out wrong. The round is written first and extracted from its file.
    write_db $routes/round_$round.odb
    set parasitics $routes/round_$round
    file mkdir $parasitics
    exec env ECO_EXTRACT_DB=$routes/round_$round.odb ECO_EXTRACT_DIR=$parasitics \
        openroad -exit -no_init -log $routes/round_${round}_extract.log [file dirname [info script]]/extract.tcl >& /dev/null
    foreach corner {slow fast} {
        read_spef -corner $corner $parasitics/$corner.spef
    }
    report_slack "round $round, extracted"
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {cap slew} -digits 4 > $routes/round_${round}_extracted.rpt
    set result [list [worst_slack -max] [worst_slack -min] [electrical_misses]]
    dict set rounds $round $result
    if {[lindex $result 0] >= $setup_done && [lindex $result 1] >= $hold_done && [lindex $result 2] == 0} break
}

# Keep the round with the most setup slack among those that meet hold and the electrical limits
# A round's repair can lose slack that the estimate promised, so a later round is not always better.
set best 0
dict for {number result} $rounds {
    lassign $result setup hold misses
    if {$hold < $hold_done || $misses > 0} continue
    if {$best == 0 || $setup > [lindex [dict get $rounds $best] 0]} { set best $number }
}
if {$best == 0} {
    puts "eco: FAIL, no round met hold and the electrical limits"
    exit 1
}

# Count the changes of the kept round against the start
# The database in memory is the last round's. The kept round's counts are read from its own file
# by sign-off's frozen check; the ones printed here are the last round's.
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        if {![string match FILLER* $name]} { incr added }
        continue
    }
    lassign [dict get $start $name] master location orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
}
set removed 0
dict for {name entry} $start {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} { incr removed }
}
puts "eco: last round, $added cells added, $resized resized, $removed removed, $moved start cells moved"
lassign [dict get $rounds $best] setup hold
file copy -force $routes/round_$best.odb $routes/eco.odb
puts [format "eco: kept round %d, extracted setup WNS %.4f ns, hold WNS %.4f ns" $best $setup $hold]
if {$setup < $setup_done} {
    puts [format "eco: short of the setup target, %.4f ns against %.3f ns" $setup $setup_done]
}
puts "eco: written $routes/eco.odb"
