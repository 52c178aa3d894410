# Floorplan and scan check

source [file dirname [info script]]/../flow/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place/placed.odb"}]
if {![file exists $database]} { error "check: $database is missing" }
read_db $database
read_sdc $::env(FUNC_SDC)

set failures 0
proc fail {message} {
    global failures
    puts "check: FAIL $message"
    incr failures
}
proc pass {message} { puts "check: ok   $message" }
proc microns {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set halo 20.0

# Outline, aspect and starting utilization from the floorplan's own report
set aspect [expr {$core_width / $core_height}]
if {$aspect < 1.25 || $aspect > 1.35} { fail "aspect $aspect, want near 1.3 with the long side east-west" } else { pass [format "core aspect %.3f" $aspect] }

# Hold the core to the outline fixed at RTL freeze
if {abs($core_width - 1895.52) > 0.005 || abs($core_height - 1459.08) > 0.005} {
    fail [format "core %.2f x %.2f um, want the frozen 1895.52 x 1459.08 um" $core_width $core_height]
} else {
    pass [format "core %.2f x %.2f um, the outline fixed at RTL freeze" $core_width $core_height]
}
set log $build/logs/floorplan.log
if {![file exists $log]} {
    fail "floorplan log $log is missing"
} else {
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {utilization ([0-9.]+)%} $text -> utilization]} {
        fail "floorplan log gives no starting utilization"
    } else {
        pass "starting utilization $utilization% with this netlist, on the outline fixed at 45.95%"
    }
}

# Macros, columns, rows and orientations
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} { fail "[llength $macros] macros, want 8" }
foreach master [list $queue_master $partial_master] {
    set column {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend column [list $inst [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
    }
    set column [lsort -real -decreasing -index 2 $column]
    if {[llength $column] != 4} { fail "$master: [llength $column] instances, want 4"; continue }
    set expected {R0 MX R0 MX}
    foreach row $column orientation $expected number {1 2 3 4} {
        lassign $row inst x0 y0 x1 y1 actual
        set name [$inst getName]
        if {$actual ne $orientation} { fail "$name in row $number is $actual, want $orientation" }
        if {$master eq $queue_master && abs($x0 - $core_x0) > 0.01} { fail "$name is not flush with the west core edge" }
        if {$master eq $partial_master && abs($x1 - $core_x1) > 0.01} { fail "$name is not flush with the east core edge" }
        if {$x0 < $core_x0 - 0.001 || $x1 > $core_x1 + 0.001 || $y0 < $core_y0 - 0.001 || $y1 > $core_y1 + 0.001} { fail "$name lies outside the core" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    }
    # Rows 2 and 3 stand back to back with a gap that holds the kit's NW.b1 (1.8 um of PWell between
    # NWell regions of different nets, as sign-off's DRC reads the macros' NWells) and takes no cell row
    set gap [expr {[lindex $column 1 2] - [lindex $column 2 4]}]
    if {$gap < 1.8 - 0.001 || $gap > 3.78 + 0.001} {
        fail [format "$master rows 2 and 3 are %.3f um apart, want 1.8 to 3.78 um" $gap]
    } else {
        pass [format "$master rows 2 and 3 back to back, %.3f um apart" $gap]
    }
    pass "$master: four rows R0 MX R0 MX in the [expr {$master eq $queue_master ? "west" : "east"}] column"
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}

# Keep-outs around the macros, except the sides flush with the core edge and the rows back to back
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set margin [expr {round(($halo - 0.01) * [$block getDefUnits])}]
        if {[$box xMin] < [$keep xMax] + $margin && [$keep xMin] - $margin < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $margin && [$keep yMin] - $margin < [$box yMax]} {
            incr intruders
            break
        }
    }
}
if {$intruders} { fail "$intruders cells inside the $halo um macro keep-outs" } else { pass "no cell inside the $halo um macro keep-outs" }

# Routing channel in the centre column between rows 2 and 3, free of rows and cells
set queue_height [microns [[[ord::get_db] findMaster $queue_master] getHeight]]
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set channel_x0 $core_x0
set channel_x1 $core_x1
foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $queue_master} {
        set channel_x0 [expr {max($channel_x0, [microns [$box xMax]])}]
    } else {
        set channel_x1 [expr {min($channel_x1, [microns [$box xMin]])}]
    }
}
set channel [list $channel_x0 [expr {$middle_y - $queue_height + 3.78}] $channel_x1 [expr {$middle_y + $queue_height - 3.78}]]
proc inside_channel {box} {
    global channel
    lassign $channel x0 y0 x1 y1
    expr {[microns [$box xMax]] > $x0 && [microns [$box xMin]] < $x1 && [microns [$box yMax]] > $y0 && [microns [$box yMin]] < $y1}
}
set channel_rows 0
foreach row [$block getRows] {
    if {[inside_channel [$row getBBox]]} { incr channel_rows }
}
set channel_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[inside_channel [$inst getBBox]]} { incr channel_cells }
}
if {$channel_rows || $channel_cells} {
    fail "$channel_rows rows and $channel_cells cells in the routing channel between rows 2 and 3"
} else {
    pass [format "routing channel x %.0f to %.0f, y %.0f to %.0f is free of rows and cells" \
        [lindex $channel 0] [lindex $channel 2] [lindex $channel 1] [lindex $channel 3]]
}

# Pins by side and position
set column_x0 $core_x0
set column_x1 $core_x1
foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $queue_master} {
        set column_x0 [expr {max($column_x0, [microns [$box xMax]])}]
    } else {
        set column_x1 [expr {min($column_x1, [microns [$box xMin]])}]
    }
}
set centre [expr {($column_x0 + $column_x1) / 2}]
set middle [expr {($core_y0 + $core_y1) / 2}]
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
proc pin_place {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
}
set rules {
    {snap_*      west  band_a   {Metal3}}
    {mat_*       east  band_a   {Metal3}}
    {cube_in_*   north centre   {Metal2 Metal4}}
    {cube_out_*  south centre   {Metal2 Metal4}}
    {ahb_*       north west     {Metal2 Metal4}}
    {irq         north west     {Metal2 Metal4}}
    {fabric_clk  north west     {Metal2 Metal4}}
    {fabric_rst_n north west    {Metal2 Metal4}}
    {core_clk    north column   {Metal2 Metal4}}
    {core_rst_n  north column   {Metal2 Metal4}}
    {scan_*      south east     {Metal2 Metal4}}
    {test_mode   south east     {Metal2 Metal4}}
    {bist_*      south east     {Metal2 Metal4}}
}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rule {}
    foreach candidate $rules {
        if {[string match [lindex $candidate 0] $name]} { set rule $candidate; break }
    }
    if {$rule eq {}} { fail "pin $name has no side rule"; continue }
    lassign $rule pattern side position layers
    set place [pin_place $bterm]
    if {$place eq {}} { fail "pin $name is not placed"; continue }
    lassign $place x y layer
    set on_side [switch $side {
        west { expr {$x < 1.0} }
        east { expr {$x > $die_x1 - 1.0} }
        north { expr {$y > $die_y1 - 1.0} }
        south { expr {$y < 1.0} }
    }]
    set in_place [switch $position {
        band_a { expr {$y > $middle && $y < $core_y1} }
        centre { expr {abs($x - $centre) < 0.25 * ($column_x1 - $column_x0)} }
        column { expr {$x > $column_x0 && $x < $column_x1} }
        west { expr {$x > $column_x0 && $x < $centre} }
        east { expr {$x > $centre && $x < $column_x1} }
    }]
    if {!$on_side || !$in_place} { fail [format "pin %s at (%.1f %.1f), want %s edge, %s" $name $x $y $side $position] }
    if {$layer ni $layers} { fail "pin $name on $layer, want one of $layers" }
    incr checked
}
pass "$checked pins checked for side, position and layer"

# Routing layers, nothing above Metal5 but the supply straps, and nothing on TopMetal2
foreach file [glob [file dirname [info script]]/../flow/*.tcl] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match layer} [regexp -all -inline {set_routing_layers -signal Metal\d-(\S+)} $text] {
        if {$layer ne "Metal5"} { fail "[file tail $file] routes signals up to $layer" }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    fail "[$net getName] has a shape on TopMetal2"
                    break
                }
            }
        }
        continue
    }
}
pass "signal layers end at Metal5, no TopMetal2"

# Supply pins, every one on its net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr floating }
    }
}
if {$floating} { fail "$floating supply pins off their net" } else { pass "every supply pin on its net" }

# Scan chains, traced from scan_in through the SCD pins to scan_out
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        set found {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set found $iterm; break }
        }
        if {$found eq {}} { return [list port $net] }
        set inst [$found getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list inst $inst]
    }
    return {}
}
set domain [dict create]
foreach clock {core_clk fabric_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set stitched 0
set lengths {}
for {set index 0} {$index < 8} {incr index} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set trace [driver_through_buffers [$scan_out getNet]]
    set length 0
    set clocks {}
    set first 1
    while {[lindex $trace 0] eq "inst"} {
        set inst [lindex $trace 1]
        set name [$inst getName]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { fail "chain $index passes $name, which is no scan flop"; break }
        if {$first && [regexp {sync[^.]*\.stage\\?\[0\\?\]} $name]} { fail "chain $index ends on the first synchronizer stage $name" }
        set first 0
        lappend clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
        set enable [driver_through_buffers [[$inst findITerm SCE] getNet]]
        if {[lindex $enable 0] ne "port" || [lindex $enable 1] ne $scan_enable} { fail "$name: SCE is not driven from scan_en" }
        incr length
        incr stitched
        set trace [driver_through_buffers [[$inst findITerm SCD] getNet]]
    }
    if {[lindex $trace 0] ne "port" || [lindex $trace 1] ne [[$block findBTerm "scan_in\[$index\]"] getNet]} {
        fail "chain $index does not start at scan_in\[$index\]"
    }
    set want [expr {$index < 7 ? "core_clk" : "fabric_clk"}]
    set mixed [lsort -unique $clocks]
    if {$mixed ne $want} { fail "chain $index clocks are $mixed, want $want" }
    lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { incr flops }
    if {[string match sg13g2_df* $master]} { fail "[$inst getName] is not a scan flop" }
}
if {$stitched != $flops} { fail "$stitched of $flops scan flops are on a chain" }
set core_lengths [lrange $lengths 0 6]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 0.02 * [tcl::mathfunc::max {*}$core_lengths] + 2} {
    fail "core_clk chains are unbalanced: $core_lengths"
}
pass "8 chains, lengths $lengths, $stitched of $flops scan flops"

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: all passed"
