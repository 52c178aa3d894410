# Clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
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
# Small leaf buffers keep the load on the last trunk stage low. The trunk takes sg13g2_buf_8 at
# most and the builder adds no dummy loads: in release 1.0 its 480 sg13g2_buf_16 drew 8.7 mW at
# the workload and 336 dummy loads took 3,881 um2, and on the same placement the smaller trunk
# left the registers' arrival spread unchanged. The builder also gives the root buffer's master to
# each tree's root, to the buffers named __f_ and to its delay buffers: with sg13g2_buf_16 as the
# root, run 25's tree had 299 of them and 39 delay buffers (15,332 um2), and 235 of those drove
# only four to six flops. With the root at sg13g2_buf_8 and both sizes in the list, the builder
# took sg13g2_buf_8 for all of them and for its whole trunk: run 29's tree had 753 (17,760 um2,
# beside 447 sg13g2_buf_4 leaf buffers of 6,490 um2). 540 of them drive four to eight loads, as a
# leaf buffer does, and the rest at most three over at most 200 um. The builder therefore gets
# sg13g2_buf_4 only, as the root and in the list.
clock_tree_synthesis -root_buf sg13g2_buf_4 -buf_list {sg13g2_buf_4} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_buffer sg13g2_buf_4 \
    -distance_between_buffers 200 -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Split the clock nets that the builder left over the fanout limit
# In run 22 two small gated trees kept one buffer for 32 and 16 clock pins. Each group of at most
# 8 loads, in order along x, gets an sg13g2_buf_8 at its centre.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[[$iterm getInst] getLocation]] }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double($dbu)}]
        set buffer [clock_buffer clock_split_$split $leaf_master $x $y]
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect [[$buffer findITerm X] getNet]
        }
        [$buffer findITerm A] connect $net
        incr split
    }
}
puts "cts: $split buffers split clock nets over the fanout limit"

detailed_placement

# Split the clock nets whose loads lie far apart
# Sign-off allows 150 ps of slew at a register's clock pin at the typical corner. On the tree of
# run 27 the six nets over it spanned 730 to 1,493 um (half-perimeter of their loads): gated
# trees whose flops lie in strips or at the four BIST groups, where the builder's last levels
# drive a few loads across the die (253 to 264 ps on the BIST gate's branches, 191 to 239 ps on
# the MAC store gate's). The widest net under it spanned 834 um, and no net under 600 um came
# within 40 ps of it. Each net over 500 um, its driver included, has its loads taken in order
# along its longer side into groups of at most 300 um and 8 loads, each behind an sg13g2_buf_8 at
# its centre, so that a far driver reaches a close group through one buffer too. Only
# nets with register clock pins among their loads count, since the limit is a register's, and a
# net split once, whose loads are then the group buffers, is not split again. The limit leaves
# room for legalization, which moved tree buffers out of the MAC regions and made two of run 28's
# nets grow from under 600 um to 730 and 738 um after a split before it. So the nets are split on
# legal places, twice, with legalization after each round.
set spread_limit 500.0
set group_span 300.0
set spread 0
proc split_spread_nets {} {
    global block dbu leaf_master spread_limit group_span spread
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads {}
        set driver {}
        set registers 0
        set split_before 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [list $iterm {*}[[$iterm getInst] getLocation]] }
            if {![$iterm isInputSignal]} continue
            lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} { incr registers }
            if {[string match clock_spread_* [[$iterm getInst] getName]]} { set split_before 1 }
        }
        if {$driver eq {} || !$registers || $split_before} continue
        set xs [lmap load [concat $loads [list $driver]] {lindex $load 1}]
        set ys [lmap load [concat $loads [list $driver]] {lindex $load 2}]
        set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
        set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        if {$width + $height <= $spread_limit} continue
        set axis [expr {$width >= $height ? 1 : 2}]
        set groups {}
        set group {}
        foreach load [lsort -integer -index $axis $loads] {
            if {[llength $group] && ([llength $group] == 8 ||
                [microns [expr {[lindex $load $axis] - [lindex $group 0 $axis]}]] > $group_span)} {
                lappend groups $group
                set group {}
            }
            lappend group $load
        }
        lappend groups $group
        puts [format "cts: %s spans %.0f um, %d loads in %d groups" [$net getName] [expr {$width + $height}] [llength $loads] [llength $groups]]
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double($dbu)}]
            set buffer [clock_buffer clock_spread_$spread $leaf_master $x $y]
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect [[$buffer findITerm X] getNet]
            }
            [$buffer findITerm A] connect $net
            incr spread
        }
    }
}
foreach round {1 2} {
    split_spread_nets
    detailed_placement
}
puts "cts: $spread buffers split clock nets whose loads lie far apart"
estimate_parasitics -placement

# Read the edge times of every clock
# The table is rounded to the report digits, which are raised while it is written.
set digits $sta_report_default_digits
set sta_report_default_digits 6
tee -quiet -variable clock_table {report_clock_properties}
set sta_report_default_digits $digits
set clock_edges [dict create]
foreach line [split $clock_table \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name rise fall]} {
        dict set clock_edges $name [dict create ^ $rise v $fall]
    }
}

# Arrival of a clock at a pin, in ns after the clock edge at one corner, or nothing
# The time is the mean of the early and late arrival of the edge that the pin acts on. With
# upright set, only that same edge of the clock counts, so an inverted arrival is left out.
# Note that report_arrival also counts data launched by the clock, which can reach a clock pin
# only through a gate other than an integrated clock gate. The tree has no such gate.
proc clock_arrival {pin clock corner edge upright} {
    tee -quiet -variable report [list report_arrival -scene $corner -digits 6 $pin]
    set times {}
    foreach line [split $report \n] {
        if {![regexp {\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark \
            rise_early rise_late fall_early fall_late]} continue
        if {$name ne $clock || ($upright && $mark ne [dict get {rise ^ fall v} $edge])} continue
        foreach time [list [set ${edge}_early] [set ${edge}_late]] {
            if {$time ne "---"} { lappend times [expr {$time - [dict get $::clock_edges $clock $mark]}] }
        }
    }
    if {![llength $times]} { return {} }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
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
        set time [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] core_clk $corner rise 1]
        set earliest [expr {min($earliest, $time)}]
        set latest [expr {max($latest, $time)}]
    }
    set mean [mean_clock_arrival core_clk $corner]
    puts [format "cts: %s corner, register mean %.3f ns, banks %.3f to %.3f ns, lead %.3f to %.3f ns" \
        $corner $mean $earliest $latest [expr {$mean - $latest}] [expr {$mean - $earliest}]]
}
write_db $build/cts/tree.odb

# Find the register clock pins of each clock
# Banks are left out, and so are clock gates, as they are from the mean.
set registers [dict create]
foreach clock {core_clk fabric_clk} {
    foreach edge {rise fall} {
        foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[[[ord::get_db] findMaster $master] isBlock] || [string match sg13g2_*lgcp* $master]} continue
            dict lappend registers $clock $pin $edge
        }
    }
}

# Report the register arrivals against their mean
set arrivals [dict create]
foreach clock {core_clk fabric_clk} {
    foreach corner {slow fast} {
        set times {}
        foreach {pin edge} [dict get $registers $clock] {
            set time [clock_arrival $pin $clock $corner $edge 0]
            dict set arrivals $clock $pin $corner $time
            lappend times $time
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "cts: %s %s corner, %d registers, mean arrival %.3f ns, earliest %+.3f ns, latest %+.3f ns" \
            $clock $corner [llength $times] $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
            [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
    }
}

# Find the clock gate above each core_clk register
# The walk climbs through the tree's buffers and remembers the gate above each net that it passes.
# Gates are reported by their database names, in which brackets are escaped.
set gate_above [dict create]
proc clock_gate_of {pin} {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $::gate_above $name]} {
        set gate {}
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver ne {}} {
            set cell [get_cells -of_objects $driver]
            if {[string match sg13g2_*lgcp* [get_property $cell ref_name]]} {
                set gate [get_full_name $cell]
            } else {
                set gate [clock_gate_of [get_pins -of_objects $cell -filter "lib_pin_name==A"]]
            }
        }
        dict set ::gate_above $name $gate
    }
    return [dict get $::gate_above $name]
}
set gate_names [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        dict set gate_names [get_full_name [get_cells [$inst getName]]] [$inst getName]
    }
}
set gate_of [dict create]
foreach {pin edge} [dict get $registers core_clk] {
    set gate [clock_gate_of $pin]
    if {$gate ne {}} { dict set gate_of $pin [dict get $gate_names $gate] }
}

# Report each clock gate's registers against the mean of all of core_clk's
foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    set gated [dict create]
    dict for {pin gate} $gate_of { dict lappend gated $gate [expr {[dict get $arrivals core_clk $pin $corner] - $mean}] }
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
# On run 13's routed netlist the placement estimate's setup slack exceeded the extracted one by
# 0.05 ns in the median near the limit, which the setup margin covers. Its hold error lies about 0
# (median +0.005 ns, 5% and 95% at -0.07 and +0.19 ns). Hold was repaired here with 0.08 ns,
# because run 21, which repaired to 0 here, took 158 cells here and then 1,132 on the global
# routes, most of them for output ports read against a stale reference pin. The global routes
# now read the constraints again and repair hold on their own estimate (101 cells in run 29),
# while 0.08 ns here took 420 delay cells (6,900 um2) in run 29, of which about half were for
# endpoints between 0.04 and 0.08 ns on its tree (209 endpoints under 0.04 ns, 422 under 0.08).
# Hold is therefore repaired here to 0.04 ns.
foreach pass {1 2} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    puts "cts: repair pass $pass, [remove_buffer_chains] chained buffers removed"
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_hold 0.04 0.0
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
