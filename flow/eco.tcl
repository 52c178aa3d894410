# Timing repair on the routed design

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/repair.tcl

# Start from the routed design, or in the second round from the first round's result
# The second round sees the first round's nets extracted. Run 46's first round left a hold miss
# of 0.012 ns on a scan data pin whose driver net the setup repair had changed, so that the
# repair judged it by its placement estimate.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set routes $build/route
read_db [expr {$round == 1 ? "$routes/routed.odb" : "$routes/eco.odb"}]
set start_parasitics [expr {$round == 1 ? $routes : "$routes/eco"}]
set ::clock_tree_built 1

# Time the fourth round in scan shift, and every other in the functional mode
# In shift, test_mode routes each reset pin through the bypass and the reset tree to the other
# domain's synchronizer, a path that the functional repairs never see with test_mode at 0. Run 55's
# three rounds left it 0.66 ns short of its bound there, through an sg13g2_nand2_1 on the pin's net.
# The fourth round only buffers the slow drivers on such paths.
set shift_round [expr {$round == 4}]

# Time the hold of scan_en into the scan enables and clock-gate test enables of core_clk, which the
# shift mode times with the same 0 ns minimum at the mean arrival and the same uncertainty, so that
# the repair below covers it. Run 46 missed shift-mode hold there by 0.052 ns on flops clocked
# late, since every earlier stage holds scan_en at 0 as sign-off's functional mode does. Its
# setup and its paths to fabric_clk are left out: the shift mode times them at 40 ns, and the
# scan_en tree alone takes about 5 ns at the slow corner.
proc read_round_constraints {} {
    global shift_round
    if {$shift_round} {
        read_sdc $::env(SHIFT_SDC)
    } else {
        read_flow_constraints
    }
    set_propagated_clock [all_clocks]
    if {!$shift_round} {
        unset_case_analysis [get_ports scan_en]
        set_false_path -setup -from [get_ports scan_en]
        set_false_path -from [get_ports scan_en] -to [get_clocks fabric_clk]
    }
}
read_round_constraints

proc with_test_inputs_free {body} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    uplevel 1 $body
    set_case_analysis 0 [get_ports test_mode]
}
set_wire_parasitics
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlhq* sg13g2_dllr*}
foreach corner {slow fast} {
    read_spef -corner $corner $start_parasitics/$corner.spef
}

# Read the constraints again on the extracted parasitics
# at_mean_arrival picks the reference pin of every port budget when the constraints are read, and
# sign-off reads them after its extraction. Read before any parasitics, as up to run 58, the
# reference of core_clk sat 0.11 ns earlier than sign-off's, and run 58's port paths read that much
# more setup slack here than at sign-off (+0.095 against +0.010 ns, snap_tuser into the ingest).
read_round_constraints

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
set misses [expr {$shift_round ? 0 : [electrical_misses]}]
puts [format "eco: round %d, start, setup WNS %.3f ns, hold WNS %.3f ns, %d slew and capacitance misses" $round $setup $hold $misses]
if {$round > 1 && $setup >= $setup_target && $hold >= $hold_target && $misses == 0} {
    puts "eco: round $round, nothing to repair, $routes/eco.odb kept"
    exit
}

# Note every cell's master and place, and the nets that lose a load pin
set split_nets [dict create]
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
    read_spef -corner $corner $start_parasitics/$corner.spef
}

# Delay each reset pin into its synchronizer's first stage and pulse flop, for the hold and removal
# that the shift mode times there
# The functional mode has no hold check on those paths, since the synchronizer samples the pin, but
# in shift a capture edge takes the pin in from 0 ns at the mean arrival, and run 46 missed the hold
# at the first stage by 0.040 ns on fabric_rst_n. The pulse flop's clear pin sees the same arrival.
# Each cell sits on the flop's own pin, so that the reset bypass, whose shift-mode recovery lies
# close to its budget, keeps its delay. They are inserted after the incremental global route has
# started, which routes only the nets made after that.
if {$round == 1} {
    foreach domain {core fabric} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_${domain}_reset_sync.stage\[0\]*/D] \
            -buffer_name eco_${domain}_reset_delay -net_name eco_${domain}_reset_delay_net
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_${domain}_reset_sync.taken*/RESET_B] \
            -buffer_name eco_${domain}_pulse_delay -net_name eco_${domain}_pulse_delay_net
    }
}

# Delay the clock of port registers that the tree clocks far ahead of the mean register arrival
# Sign-off holds registers on port paths to 0.5 ns of the mean arrival of core_clk, and run 46's tree
# clocked five of them (on the snapshot input, the output buffer and the pass-through) 0.50 to
# 0.58 ns early at the slow corner. Each gets a buffer on its own clock pin, and another while it
# stays more than 0.45 ns early. The port registers are found as sign-off finds them, with scan_en
# at 0, and the partial banks' read registers, clocked late on purpose, are not touched.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} { return [expr {($early + $late) / 2.0}] }
    }
    return ""
}
if {$round == 1} {
    set_case_analysis 0 [get_ports scan_en]
    set flop_pins {}
    foreach pin [all_registers -rise_clock core_clk -clock_pins] {
        if {![string match *u_macro* [get_full_name $pin]]} { lappend flop_pins $pin }
    }
    set arrivals {}
    foreach pin $flop_pins { lappend arrivals [clock_arrival $pin] }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set data_pins [dict create]
    foreach pin [all_registers -edge_triggered -data_pins] { dict set data_pins [get_full_name $pin] 1 }
    foreach pin [all_registers -edge_triggered -async_pins] { dict unset data_pins [get_full_name $pin] }
    set port_cells [dict create]
    foreach pin [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] {
        if {[dict exists $data_pins [get_full_name $pin]]} { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {[get_property $pin is_register_clock]} { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    unset_case_analysis [get_ports scan_en]
    set skewed 0
    foreach pin $flop_pins arrival $arrivals {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $port_cells $cell] || $arrival >= $mean - 0.45} continue
        for {set step 0} {$step < 3 && [clock_arrival $pin] < $mean - 0.45} {incr step} {
            insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
            incr skewed
        }
        puts [format "eco: clock of %s from %.3f to %.3f ns against the mean %.3f ns" $cell $arrival [clock_arrival $pin] $mean]
    }
}

# Keep the weakest buffers and the delay cells out of the setup and electrical repairs
# The resizer judges a net that it adds or changes by its placement, which can't see a routed wire's
# detour. Runs 53 and 55 each extracted an ECO repeater, sg13g2_buf_1, driving 330 to 430 fF at 1.7
# to 2.7 ns of slew onto a partial bank's read enable, 0.6 to 0.8 ns short of setup. Without the
# delay cells here, the next smallest repeater that run 57's first try took was sg13g2_dlygate4sd2_1.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}

if {$misses > 0} {
    with_test_inputs_free { repair_design }
    puts "eco: after repair_design, [electrical_misses] slew and capacitance misses"
}

# Take out the weakest buffers with a single load on the paths near the setup target, from the third
# round on
# The routing stage's setup repair may put an sg13g2_buf_1 or sg13g2_buf_2 in front of one load of a net
# to take it off a path that its estimates called critical. Run 65's worst path after extraction,
# snap_tvalid into the ingest's occupancy[5] (+0.009 ns), ran through two of them, an sg13g2_buf_1 at
# 0.187 ns and an sg13g2_buf_2 at 0.135 ns, each driving the path's next gate alone; repair_timing
# can't rebuffer or unbuffer a routed net (RSZ-0074, RSZ-0075), and its third round stopped at
# +0.042 ns on its estimates. Taking both out read +0.084 ns on the same estimates; making them
# sg13g2_buf_4 read -0.029 ns, since the bigger input slows the weak gate ahead. The load goes back
# onto the buffer's input net, whose wires are routed again.
if {$round >= 3 && !$shift_round} {
    set weak [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max [expr {$setup_target + 0.05}] -group_path_count 50 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
            if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2}} { dict set weak [get_full_name $cell] 1 }
        }
    }
    foreach name [dict keys $weak] {
        set inst [$block findInst $name]
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm X] getNet]
        if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} continue
        set loads {}
        foreach iterm [$out_net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
        if {[llength $loads] != 1} continue
        set master [[$inst getMaster] getName]
        set load [lindex $loads 0]
        $load disconnect
        $load connect $in_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        dict set split_nets [$in_net getName] $in_net
        puts [format "eco: %s (%s) taken out, %s/%s back on %s" $name $master [[$load getInst] getName] \
            [[$load getMTerm] getName] [$in_net getName]]
    }
    # The extraction is read again for the nets that remain; its entries of the removed buffers and
    # their output nets are expected to be missing, so those two warnings alone are held back here
    estimate_parasitics -placement
    suppress_message STA 1648
    suppress_message STA 1650
    foreach corner {slow fast} {
        read_spef -corner $corner $start_parasitics/$corner.spef
    }
    unsuppress_message STA 1648
    unsuppress_message STA 1650
}

# Buffer the slow drivers on the paths that still miss the setup target, from the third round on
# repair_timing can't build a buffer tree on a routed net, which has no global route (RSZ-0074), so it
# leaves a weak gate on a long wire as it stands. In run 52, whose routing stage repaired slew to the
# kit's limit, two rounds left the worst path through two sg13g2_o21ai_1 of BIST group 2 at 2.24 and
# 1.56 ns of slew, driving 150 and 94 fF. The second round, and a third without this step, repaired
# to +0.080 ns or more on their estimates and extracted 0.036 to 0.044 ns below them: a pin swap on
# such a gate makes the resizer estimate its wire from placement. The drivers are therefore read on
# the extracted parasitics, before the repair, on the paths up to 0.05 ns above the target, and each
# one above 1.0 ns gets an sg13g2_buf_4 beside it, ahead of all its loads.
if {$round >= 3} {
    set slow_drivers [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max [expr {$setup_target + 0.05}] -group_path_count 50 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > 1.0} { dict set slow_drivers [get_full_name $pin] $slew }
        }
    }
    # Find each new buffer as its driver's only load, since insert_buffer adds a number to the name
    set index 0
    dict for {name slew} $slow_drivers {
        set pin [get_pins $name]
        set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name eco_drive_${round}_$index \
            -net_name eco_drive_net_${round}_$index
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
        if {[llength $buffer] == 1 && $driver ne "NULL"} {
            [sta::sta_to_db_inst $buffer] setLocation {*}[$driver getLocation]
            puts [format "eco: %s after %s, slew %.3f ns, placed at the driver" [get_full_name $buffer] $name $slew]
        } else {
            puts [format "eco: sg13g2_buf_4 after %s, slew %.3f ns, left where it was inserted" $name $slew]
        }
        incr index
    }
}

# Drive each shift-mode path that still misses from the head of its buffer tree
# In shift the reset bypass takes each reset pin through its own domain's reset tree to the other
# domain's synchronizers. Run 61 read core_rst_n's path into the fabric side's first stage, through
# the bypass gates and then 12 buffers and an inverter of the tree, down to y = 525 um and back up to
# the first stage at (900, 1300), 0.66 ns over its bound after round 4's driver step. The load pin
# at the tree's end, or the input of the one gate between the tree and the endpoint, moves onto a
# new sg13g2_buf_4 (or sg13g2_inv_4 where the tree's stages between invert) on the net of the
# tree's first buffer, placed beside that buffer.
proc chain_cell {pin} {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} { return "" }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_buf_* $master]} { return buf }
    if {[string match sg13g2_inv_* $master]} { return inv }
    return ""
}
if {$shift_round} {
    set splits {}
    foreach path [find_timing_paths -path_delay max -slack_max 0.3 -group_path_count 20 -endpoint_path_count 1] {
        set pins {}
        foreach point [get_property $path points] { lappend pins [get_property $point pin] }
        # The load pin, and the chain of buffers and inverters that drives it
        set load [llength $pins]
        incr load -1
        if {[chain_cell [lindex $pins $load-1]] eq "" && $load >= 2 && ![get_property [lindex $pins $load-1] is_port]} {
            incr load -2
        }
        set chain {}
        for {set index [expr {$load - 1}]} {$index >= 1 && [chain_cell [lindex $pins $index]] ne ""} {incr index -2} {
            set chain [linsert $chain 0 [chain_cell [lindex $pins $index]]]
        }
        if {[llength $chain] < 3} continue
        set head [lindex $pins [expr {$index + 2}]]
        set inversions [llength [lsearch -all [lrange $chain 1 end] inv]]
        lappend splits [get_full_name [lindex $pins $load]] [get_full_name $head] [expr {$inversions % 2}] \
            [llength $chain] [get_property $path slack]
    }
    set index 0
    foreach {load_name head_name invert stages slack} $splits {
        set load_pin [get_pins $load_name]
        if {[get_full_name [get_nets -of_objects $load_pin]] eq [get_full_name [get_nets -of_objects [get_pins $head_name]]]} continue
        set head_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $head_name]]]
        set head_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $head_name]]]
        set load_iterm [sta::sta_to_db_pin $load_pin]
        set old_net [$load_iterm getNet]
        set master [expr {$invert ? "sg13g2_inv_4" : "sg13g2_buf_4"}]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_split_$index]
        set net [odb::dbNet_create $block eco_split_net_$index]
        $cell setLocation {*}[$head_inst getLocation]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $head_net
        $load_iterm disconnect
        $load_iterm connect $net
        [$cell findITerm [expr {$invert ? "Y" : "X"}]] connect $net
        dict set split_nets [$old_net getName] $old_net
        puts [format "eco: %s %s drives %s from %s's net, past %d tree stages, slack was %.3f ns" $master \
            [$cell getName] $load_name $head_name $stages $slack]
        incr index
    }
}

# Go on when the setup repair stops on a net without a whole global route
# The resizer builds a net's tree from its global route, which the incremental router holds for few
# nets of a routed database. Run 61's second round stopped the session there with RSZ-0074, on a net
# whose route reached one of its four pins, before the repair had changed anything. The round then
# goes on with what the repair did, and the next round's driver step and repair see the extraction.
if {!$shift_round && [worst_slack -max] < $setup_target} {
    if {[catch {repair_timing -setup -setup_margin $setup_target -skip_gate_cloning} message]} {
        puts "eco: setup repair stopped, $message"
    }
}
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}

# The second round asks more, because the estimate of a net that the repair adds or changes read up
# to 0.05 ns more hold than its extraction in run 46 (0.050 ns repaired, 0.003 ns extracted).
set hold_margin [expr {$hold_target + ($round == 1 ? 0.04 : 0.08)}]
if {!$shift_round && [worst_slack -min] < $hold_margin} {
    repair_hold $hold_margin $setup_target
}

# Mend the hold misses that repair_timing leaves (RSZ-0064) with a buffer at the endpoint
# Run 46 kept a miss of 0.011 ns on a scan data pin beside its chain neighbour. A delay cell goes
# where the endpoint has setup to spare for it, and a plain buffer elsewhere.
# The paths are read out first, since a later timing update frees them.
set hold_misses {}
foreach path [expr {$shift_round ? {} : [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 50 \
                                              -endpoint_path_count 1]}] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} { lappend hold_misses [get_full_name $pin] [get_property $path slack] }
}
set mended 0
foreach {name slack} $hold_misses {
    set pin [get_pins $name]
    set cell [expr {[get_property $pin slack_max] > $setup_target + 0.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_1"}]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    puts [format "eco: %s before %s, hold slack %.3f ns" $cell $name $slack]
    incr mended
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
foreach pin [expr {$shift_round ? {} : [limit_violators]}] {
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
dict for {name net} $split_nets { dict set touched $name $net }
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

# Route again, in the first round, the nets of the cells beside each marker of sign-off's DRC deck that
# the router's own check passes
# Run 47's sign-off found one Metal2 notch at (373.92, 1081.75), a 5 nm jog that the routing stage
# left in a net between two cells of the synthesized logic, in runs 46 and 47 alike.
if {$round == 1} {
    set dbu [$block getDbUnitsPerMicron]
    foreach {x y} {373.92 1081.75} {
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set reach [expr {round(1.0 * $dbu)}]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $px - $reach || [$box xMin] > $px + $reach ||
                [$box yMax] < $py - $reach || [$box yMin] > $py + $reach} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                dict set touched [$net getName] $net
                puts "eco: net [$net getName] of [$inst getName] routed again for the marker at ($x, $y)"
            }
        }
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
read_round_constraints
foreach corner {slow fast} {
    puts [format "eco: extracted, %s corner, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
if {$markers || $antennas} {
    puts "eco: the repaired design is not clean"
}
puts "eco: written $routes/eco.odb"
