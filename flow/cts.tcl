# Clock tree

source [file dirname [info script]]/setup.tcl
read_db $build/place/placed.odb
read_flow_constraints
set_wire_parasitics
file mkdir $build/cts

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { expr {$value / double($::dbu)} }

# Keep repairs off the clock gates, holds and scan flops
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlhq* sg13g2_dllr*}

# Take the bank clock pins off core_clk
# The banks get a branch of their own after the register tree is built, so that they can be
# clocked ahead of the registers by a set amount instead of being balanced with them.
set core_net [[$block findBTerm core_clk] getNet]
set bank_pins {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend bank_pins $iterm }
}
foreach iterm $bank_pins { $iterm disconnect }
puts "cts: [llength $bank_pins] bank clock pins taken off core_clk"

# Find the centre column and the mouths of the channel between macro rows 2 and 3
set core [$block getCoreArea]
set middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set column_x0 [microns [$core xMin]]
set column_x1 [microns [$core xMax]]
set mouth_a $middle
set mouth_b $middle
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[microns [$box xMin]] < [microns [expr {([$core xMin] + [$core xMax]) / 2}]]} {
        set column_x0 [expr {max($column_x0, [microns [$box xMax]])}]
        if {[microns [$box yMax]] > $middle - 1.0 && [microns [$box yMin]] < $middle + 1.0} {
            set mouth_a [expr {max($mouth_a, [microns [$box yMax]])}]
            set mouth_b [expr {min($mouth_b, [microns [$box yMin]])}]
        }
    } else {
        set column_x1 [expr {min($column_x1, [microns [$box xMin]])}]
    }
}
set centre [expr {($column_x0 + $column_x1) / 2}]

# Place a clock buffer and give its output a net of its own
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
proc clock_buffer {name master x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}
proc drive {driver loads} {
    set net [[$driver findITerm X] getNet]
    foreach load $loads { [$load findITerm A] connect $net }
}

# Split a clock net's flops between band A and band B, each behind a buffer at its mouth of the channel
# Metal1 to Metal4 are blocked over the macros, so a clock wire between the bands beside a macro
# column would detour through the centre column. With one branch for each band, the tree
# crosses between the bands only here, once for each clock net.
proc split_by_band {net name} {
    global block buffer_master centre middle mouth_a mouth_b dbu
    set loads [dict create a {} b {}]
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend loads [expr {$y / double($dbu) > $middle ? "a" : "b"}] $iterm
    }
    if {![llength [dict get $loads a]] || ![llength [dict get $loads b]]} { return 0 }
    foreach band {a b} y [list [expr {$mouth_a + 25.0}] [expr {$mouth_b - 30.0}]] {
        set buffer [clock_buffer ${name}_band_$band $buffer_master $centre $y]
        foreach iterm [dict get $loads $band] {
            $iterm disconnect
            $iterm connect [[$buffer findITerm X] getNet]
        }
        [$buffer findITerm A] connect $net
        puts "cts: [$net getName], [llength [dict get $loads $band]] flops in band $band"
    }
    return 1
}

# Split core_clk and each gated clock whose flops lie in both bands
# A gate that feeds both bands moves to the upper mouth, between its two branches.
split_by_band $core_net core_clock
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne $core_net} continue
    if {[split_by_band [[$inst findITerm GCLK] getNet] [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]]} {
        $inst setLocation [expr {round($centre * $dbu)}] [expr {round(($mouth_a + 40.0) * $dbu)}]
    }
}

# Build the trees below the band buffers, gated branches included
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so clusters hold at most 8 sinks.
# Small leaf buffers keep the load on the last trunk stage low.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_buffer sg13g2_buf_4 \
    -distance_between_buffers 200 -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Arrival of the rising core_clk at a pin, in ns at one corner, or nothing
proc pin_arrival {pin corner} {
    worst_slack -max -corner $corner
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times core_clk $corner]} { return {} }
    return [expr {[dict get $times core_clk $corner] * 1e9}]
}
foreach corner {slow fast} {
    puts [format "cts: core_clk mean register arrival %.3f ns at the %s corner" [mean_clock_arrival core_clk $corner] $corner]
}

# Find each bank's clock pins, the band that its pin edge faces and the place for its leaf buffer
# The leaf buffer sits just outside the keep-out in front of the pins.
set halo 20.0
set banks [dict create]
foreach iterm $bank_pins { dict lappend banks [[$iterm getInst] getName] $iterm }
set leaves [dict create]
dict for {name pins} $banks {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        set pin_box [$iterm getBBox]
        set x [expr {$x + [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] / [llength $pins]}]
        set y [expr {$y + [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] / [llength $pins]}]
    }
    if {$y > [microns [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        set leaf_y [expr {[microns [$box yMax]] + $halo + 1.0}]
    } else {
        set leaf_y [expr {[microns [$box yMin]] - $halo - 5.0}]
    }
    set band [expr {$leaf_y > $middle ? "a" : "b"}]
    set column [expr {$x < [microns [expr {([$core xMin] + [$core xMax]) / 2}]] ? "west" : "east"}]
    set leaf [clock_buffer bank_clock_leaf_[regsub -all {[^A-Za-z0-9]+} $name _] $leaf_master $x $leaf_y]
    set net [[$leaf findITerm X] getNet]
    foreach iterm $pins { $iterm connect $net }
    dict lappend leaves $column,$band $leaf
}

# Join the four bank leaves of each band at its mouth of the channel
# Each bank branch hangs beside its band's register branch, on the net that drives that branch,
# so the lead is the register branch's insertion less the bank branch's.
set band_buffers {}
foreach band {a b} y [list [expr {$mouth_a + 25.0}] [expr {$mouth_b - 30.0}]] {
    set buffer [clock_buffer bank_clock_band_$band $buffer_master $centre $y]
    drive $buffer [concat [dict get $leaves west,$band] [dict get $leaves east,$band]]
    [$buffer findITerm A] connect [[[$block findInst core_clock_band_$band] findITerm A] getNet]
    lappend band_buffers $buffer
}
detailed_placement
estimate_parasitics -placement

# Check the placement and connect the new buffers' supplies
global_connect
check_placement -verbose

# Report the bank lead at both corners
foreach corner {slow fast} {
    set earliest 1e9
    set latest -1e9
    foreach iterm $bank_pins {
        set time [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]
        set earliest [expr {min($earliest, $time)}]
        set latest [expr {max($latest, $time)}]
    }
    set mean [mean_clock_arrival core_clk $corner]
    puts [format "cts: %s corner, register mean %.3f ns, banks %.3f to %.3f ns, lead %.3f to %.3f ns" \
        $corner $mean $earliest $latest [expr {$mean - $latest}] [expr {$mean - $earliest}]]
}
write_db $build/cts/tree.odb

# Report the register arrivals against their mean
# Clock gates are left out, as they are from the mean.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk fabric_clk} {
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} [dict get $arrivals $clock] { lappend times [expr {[dict get $corners $corner] * 1e9}] }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "cts: %s %s corner, %d registers, mean arrival %.3f ns, earliest %+.3f ns, latest %+.3f ns" \
            $clock $corner [llength $times] $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
            [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
    }
}

# Report each clock gate's registers against the mean of all of core_clk's
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq {}} { return {} }
        if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}
foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    set gated [dict create]
    dict for {pin corners} [dict get $arrivals core_clk] {
        set gate [clock_gate_of [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]]
        if {$gate ne {}} { dict lappend gated $gate [expr {[dict get $corners $corner] * 1e9 - $mean}] }
    }
    dict for {gate offsets} $gated {
        puts [format "cts: %s corner, %s, %d registers, mean %+.3f ns, earliest %+.3f ns, latest %+.3f ns" \
            $corner $gate [llength $offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}

# Report where the fabric_clk tree lies
set fabric_box {}
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {![string match *fabric_clk* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$fabric_box eq {}} { set fabric_box [list $x $y $x $y] }
    lassign $fabric_box x0 y0 x1 y1
    set fabric_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
puts [format "cts: fabric_clk tree buffers within x %.0f to %.0f, y %.0f to %.0f um" \
    [microns [lindex $fabric_box 0]] [microns [lindex $fabric_box 2]] [microns [lindex $fabric_box 1]] [microns [lindex $fabric_box 3]]]

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners, and again once the repairs are legal
# The hold margin covers the step from estimated to extracted parasitics.
foreach pass {1 2} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.08 -setup_margin 0.0
    detailed_placement
    estimate_parasitics -placement
    puts [format "cts: repair pass %d, slow setup WNS %.3f ns, fast hold WNS %.3f ns" $pass \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $build/cts/cts.odb

# Report slack at both corners
foreach corner {slow fast} {
    puts [format "cts: %s corner, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts "cts: written $build/cts/cts.odb"
