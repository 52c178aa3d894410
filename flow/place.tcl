# Placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/repair.tcl
read_db $build/floorplan/pdn.odb
read_flow_constraints
set_wire_parasitics
file mkdir $build/place

# Keep repairs off the clock gates, holds and scan flops
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlhq* sg13g2_dllr*}

# Find the east end of band A from the partial banks' pin edges
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_a_low [$core yMax]
set band_a_high [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partial_master} continue
    set box [$inst getBBox]
    if {[$box yMin] < $middle} continue
    if {[$inst getOrient] eq "MX"} { set band_a_low [$box yMax] } else { set band_a_high [$box yMin] }
}
set halo [expr {20 * $dbu}]

# Hold the output buffer in that region during global placement
# The group takes the buffer's registers and clock gates and the multiplexer cone back from the
# mat_ outputs. Left free, the placer spreads the entries over both bands beside the partial
# banks, and their nets then cross rows 2 and 3, where only Metal5 is open. The 30 um strip at
# the edge stays outside for the port buffers.
set region [odb::dbRegion_create $block output_buffer]
odb::dbBox_create $region [expr {[$core xMax] - 350 * $dbu}] [expr {$band_a_low + $halo}] \
    [expr {[$core xMax] - 30 * $dbu}] [expr {$band_a_high - $halo}]
set group [odb::dbGroup_create $region output_buffer]
set members [dict create]
foreach inst [$block getInsts] {
    if {[string match u_core.u_output.* [$inst getName]]} { dict set members $inst 1 }
}
set front {}
foreach bterm [$block getBTerms] {
    if {[string match mat_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} { lappend front [$bterm getNet] }
}
while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $members $inst] || [[$inst getMaster] isSequential]} continue
        dict set members $inst 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend front [$input getNet] }
        }
    }
}
foreach inst [dict keys $members] { $group addInst $inst }
puts "place: output buffer region holds [dict size $members] cells"

# Find the logic of each MAC cell
# A cell takes its pipeline and accumulator registers, and every register or gate whose output
# reaches that cell's registers and no other cell's, which brings in its operand lane copies, the
# start value multiplexers and the whole of its adders. The adders' sum bits also feed the partial
# store's write registers at the banks, and with those gates left out the placer split the carry
# chain of cell (0, 1) between the region and the banks, behind a 1.5 ns wire. Synthesis names the array's start flags after a port of cell (0, 0), so
# registers are matched by their own names, not by the cell's prefix. Scan connections are not
# made yet, so they do not join cells.
set mac_label [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_mac_array\.gen_row\\?\[(\d+)\\?\]\.gen_column\\?\[(\d+)\\?\]\.gen_\w+\.u_cell\.(partial_low|partial_high|product_sum|accumulator)} \
            [$inst getName] -> row column]} {
        dict set mac_label $inst mac_$row$column
    }
}
set mac_reach [dict create]
proc mac_reach_of {inst} {
    global mac_reach mac_label
    if {[dict exists $mac_reach $inst]} { return [dict get $mac_reach $inst] }
    dict set mac_reach $inst {}
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]]} { lappend found none }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            if {[[$other getMaster] isBlock]} {
                lappend found none
            } elseif {[[$other getMaster] isSequential]} {
                lappend found [expr {[dict exists $mac_label $other] ? [dict get $mac_label $other] : "none"}]
            } else {
                lappend found {*}[mac_reach_of $other]
            }
        }
    }
    set found [lsort -unique $found]
    dict set mac_reach $inst $found
    return $found
}
set mac_members [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    if {[dict exists $mac_label $inst]} {
        dict lappend mac_members [dict get $mac_label $inst] $inst
        continue
    }
    set cells [lsearch -all -inline -not -exact [mac_reach_of $inst] none]
    if {[llength $cells] == 1} { dict lappend mac_members [lindex $cells 0] $inst }
}

# Hold each MAC cell in a region of its own band during global placement
# In run 13 the placer spread cell (0, 1) over both bands, and its nets crossed the east macro
# column. The pair cells hold about 68,000 um2 of cells each and the diagonal cells 28,000, so
# band A takes the three diagonal cells and cell (0, 1), and band B the other two pair cells.
# Each region spans its band's height and ends west of the output buffer's region, except that
# band A's regions leave the top of the centre column to the register slave and the link, whose
# paths to the AHB pins above it missed by 0.64 ns when a MAC region covered it.
set band_b_low [$core yMin]
set band_b_high [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partial_master} continue
    set box [$inst getBBox]
    if {[$box yMin] > $middle} continue
    if {[$inst getOrient] eq "MX"} { set band_b_low [$box yMax] } else { set band_b_high [$box yMin] }
}
set mac_boxes [dict create \
    mac_22 [list 330 700 a 0] mac_00 [list 700 1000 a 1150] mac_01 [list 1050 1400 a 0] mac_11 [list 1400 1546 a 0] \
    mac_02 [list 700 1160 b 0] mac_12 [list 1160 1620 b 0]]
set mac_groups {}
dict for {cell insts} $mac_members {
    lassign [dict get $mac_boxes $cell] west east band top
    set low [expr {($band eq "a" ? $band_a_low : $band_b_low) + $halo}]
    set high [expr {($band eq "a" ? $band_a_high : $band_b_high) - $halo}]
    if {$top > 0} { set high [expr {min($high, $top * $dbu)}] }
    set mac_region [odb::dbRegion_create $block $cell]
    odb::dbBox_create $mac_region [expr {$west * $dbu}] $low [expr {$east * $dbu}] $high
    set mac_group [odb::dbGroup_create $mac_region $cell]
    foreach inst $insts { $mac_group addInst $inst }
    lappend mac_groups $mac_group $mac_region $insts
    puts "place: MAC cell region $cell holds [llength $insts] cells"
}

# Place globally, timing driven
# A density above the average keeps logic at its macros and in the centre instead of spreading it over the bands.
# Buffers from the placer's own repair are not kept, because they would join no group and be
# pushed out of the region. repair_design buffers the nets again once the region is gone.
set density 0.60
global_placement -timing_driven -density $density -keep_resize_below_overflow 0 -max_phi_coef 1.03
write_db $build/place/global.odb

# Drop the regions, which have done their work
# check_placement in this OpenROAD fails on a design that still holds a region.
foreach inst [dict keys $members] { $group removeInst $inst }
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
foreach {mac_group mac_region insts} $mac_groups {
    foreach inst $insts { $mac_group removeInst $inst }
    odb::dbGroup_destroy $mac_group
    odb::dbRegion_destroy $mac_region
}

# Pull each macro's read registers and their enable logic to its output pins
# The read registers take the word in the cycle of the macro's long clock-to-output, so they
# belong at the pins. The placer weighs their fanout to the crossbar and the MAC array more,
# and in run 9 it put a read register of queue bank 1 in the other band, 330 um from its
# enable gate across two macro rows, which missed setup by 0.142 ns after routing.
proc read_cone {net} {
    set cells {}
    set front [list $net 0]
    while {[llength $front] > 0} {
        set front [lassign $front current depth]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || $inst in $cells} continue
            lappend cells $inst
            if {[[$inst getMaster] isSequential] || $depth >= 3} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] [expr {$depth + 1}] }
            }
        }
    }
    return $cells
}
set pulled 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {([$pin yMin] + [$pin yMax]) / 2 < ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMin] - $halo - 2 * $dbu}]
        } else {
            set y [expr {[$box yMax] + $halo + 2 * $dbu}]
        }
        foreach cell [read_cone [$iterm getNet]] {
            $cell setLocation $x $y
            incr pulled
        }
    }
}
puts "place: $pulled read registers and enable gates pulled to the macro output pins"

# Stitch the chains by location
stitch_scan_chains 7 1
write_db $build/place/stitched.odb

# Share tie cells between nearby loads
# Synthesis gives every constant pin a tie cell of its own, mostly on the RESET_B pins of flops
# without a reset, which made 11% of the cells. Loads are gathered in squares of 60 um and each
# tie serves at most 8 of them, which is the kit's fanout limit. A tie on a port's net is left
# alone. The new tie sits at its loads' centre, so none of its loads is more than 85 um away.
# Its net takes a name of its own, since a net named like an instance made the extracted SPEF's
# name map ambiguous.
proc share_ties {master_name fanout reach} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster $master_name]
    set port [lindex [lmap mterm [$master getMTerms] { if {[$mterm getSigType] ne "SIGNAL"} continue; set mterm }] 0]
    set squares [dict create]
    set old 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set net [[$inst findITerm [$port getName]] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [[$iterm getInst] getLocation] x y
            dict lappend squares [list [expr {int($x / ($reach * $dbu))}] [expr {int($y / ($reach * $dbu))}]] [list $iterm $x $y]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr old
    }
    set new 0
    dict for {square loads} $squares {
        set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
        for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
            set group [lrange $loads $first [expr {$first + $fanout - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set tie [odb::dbInst_create $block $master ${master_name}_shared_$new]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${master_name}_shared_net_$new]
            [$tie findITerm [$port getName]] connect $net
            foreach load $group { [lindex $load 0] connect $net }
            incr new
        }
    }
    puts "place: $old $master_name cells replaced by $new shared ones"
}
share_ties sg13g2_tiehi 8 60.0
share_ties sg13g2_tielo 8 60.0
global_connect

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
with_test_inputs_free {
    buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
    repair_design
}

# Size up the weak buffer trees that repair_design leaves on the lane fanout
repair_timing -setup -setup_margin 0.05
global_connect
write_db $build/place/repaired.odb

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/place/placed.odb

# Check that every endpoint is constrained, with the functional case analysis back in place
# The reset inputs carry a maximum delay instead of an input delay, so that check is left out.
read_sdc $::env(FUNC_SDC)
sta::redirect_file_begin $build/place/check_setup.rpt
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
sta::redirect_file_end
puts "place: written $build/place/placed.odb"
