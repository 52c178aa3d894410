# Placement reports

source [file dirname [info script]]/setup.tcl
read_db $build/place/placed.odb
read_sdc $::env(FUNC_SDC)
set_wire_parasitics
estimate_parasitics -placement
set reports $build/place/reports
file mkdir $reports

# Check that every endpoint is constrained
# The reset inputs carry a maximum delay instead of an input delay, so that check is left out.
sta::redirect_file_begin $reports/check_setup.rpt
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
sta::redirect_file_end
sta::redirect_file_begin $reports/electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Report setup at the slow corner and hold at the fast corner
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min -corner fast]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 30 -format end -digits 3 > $reports/setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $reports/hold_paths.rpt
set handle [open $reports/timing.txt w]
foreach {key value} [list setup_wns_ns $setup_wns setup_tns_ns $setup_tns hold_wns_ns $hold_wns hold_tns_ns $hold_tns] {
    puts $handle [format "%s %.3f" $key $value]
    puts [format "report: %s %.3f" $key $value]
}
close $handle

# Measure placement density by region
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set west_edge $core_x0
set east_edge $core_x1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $queue_master} {
        set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
    }
}
set middle [expr {($core_y0 + $core_y1) / 2}]
set quarter [expr {($core_y1 - $core_y0) / 4}]

# Bands run between the pin edges of the macro rows that face them
set band_a [list $middle $core_y1]
set band_b [list $core_y0 $middle]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    if {$low >= $middle - 0.01} {
        if {[$inst getOrient] eq "MX"} { lset band_a 0 [expr {max([lindex $band_a 0], $high)}] }
        if {[$inst getOrient] eq "R0"} { lset band_a 1 [expr {min([lindex $band_a 1], $low)}] }
    } else {
        if {[$inst getOrient] eq "MX"} { lset band_b 0 [expr {max([lindex $band_b 0], $high)}] }
        if {[$inst getOrient] eq "R0"} { lset band_b 1 [expr {min([lindex $band_b 1], $low)}] }
    }
}
set regions [dict create \
    band_a [list $core_x0 {*}[lrange $band_a 0 0] $core_x1 [lindex $band_a 1]] \
    band_b [list $core_x0 {*}[lrange $band_b 0 0] $core_x1 [lindex $band_b 1]] \
    band_a_west [list $core_x0 [lindex $band_a 0] $west_edge [lindex $band_a 1]] \
    band_a_east [list $east_edge [lindex $band_a 0] $core_x1 [lindex $band_a 1]] \
    band_b_west [list $core_x0 [lindex $band_b 0] $west_edge [lindex $band_b 1]] \
    band_b_east [list $east_edge [lindex $band_b 0] $core_x1 [lindex $band_b 1]] \
    centre_column [list $west_edge $core_y0 $east_edge $core_y1] \
    centre_middle [list $west_edge [lindex $band_b 1] $east_edge [lindex $band_a 0]]]
proc overlap {box region} {
    lassign $region x0 y0 x1 y1
    lassign $box a0 b0 a1 b1
    set width [expr {min($x1, $a1) - max($x0, $a0)}]
    set height [expr {min($y1, $b1) - max($y0, $b0)}]
    if {$width <= 0 || $height <= 0} { return 0.0 }
    return [expr {$width * $height}]
}
set handle [open $reports/density.txt w]
dict for {name region} $regions {
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [overlap [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] $region]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set cells [expr {$cells + [overlap [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] $region]}]
    }
    set line [format "%s x %.0f to %.0f, y %.0f to %.0f: cells %.0f um2 in %.0f um2 of rows, density %.1f%%" \
        $name {*}[lrange $region 0 0] [lindex $region 2] [lindex $region 1] [lindex $region 3] \
        $cells $rows [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
    puts $handle $line
    puts "report: $line"
}
close $handle

# Count signal nets with pins in both bands beside one macro column
# Metal2 and Metal4 are blocked over the macros, so each such net must detour through the centre column.
set spanning [dict create west 0 east 0]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set sides [dict create]
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set column [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "")}]
        if {$column ne ""} { dict set sides $column [expr {$y > $middle ? "a" : "b"}] 1 }
    }
    foreach column {west east} {
        if {[dict exists $sides $column a] && [dict exists $sides $column b]} { dict incr spanning $column }
    }
}
set line [format "nets with pins in both bands: west column %d, east column %d" [dict get $spanning west] [dict get $spanning east]]
puts "report: $line"
set handle [open $reports/density.txt a]
puts $handle $line
close $handle

# Draw the placement as SVG: macros with their pin edge, flops, other cells and pins
set scale 0.6
set die [$block getDieArea]
set width [expr {int([$die xMax] / double($dbu) * $scale) + 1}]
set height [expr {int([$die yMax] / double($dbu) * $scale) + 1}]
set handle [open $build/place/layout.svg w]
puts $handle "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"$height\">"
puts $handle "<rect x=\"0\" y=\"0\" width=\"$width\" height=\"$height\" fill=\"#ffffff\" stroke=\"#000000\"/>"
proc svg_box {handle box color} {
    global dbu scale height
    set x [expr {[$box xMin] / double($dbu) * $scale}]
    set y [expr {$height - [$box yMax] / double($dbu) * $scale}]
    set w [expr {max(0.4, ([$box xMax] - [$box xMin]) / double($dbu) * $scale)}]
    set h [expr {max(0.4, ([$box yMax] - [$box yMin]) / double($dbu) * $scale)}]
    puts $handle [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>} $x $y $w $h $color]
}
# Draw the registers of each MAC cell in a colour of its own
set mac_colors [dict create 00 "#e07000" 01 "#c000c0" 02 "#00a0a0" 11 "#d0b000" 12 "#8000ff" 22 "#ff4080"]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        svg_box $handle $box "#b0b0b0"
        set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
        set y [expr {$height - $edge / double($dbu) * $scale}]
        puts $handle [format {<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" stroke="#c00000" stroke-width="3"/>} \
            [expr {[$box xMin] / double($dbu) * $scale}] $y [expr {[$box xMax] / double($dbu) * $scale}] $y]
    } elseif {[regexp {u_mac_array\.gen_row\\?\[(\d+)\\?\]\.gen_column\\?\[(\d+)\\?\]\.gen_\w+\.u_cell\.(partial_low|partial_high|product_sum|accumulator)} [$inst getName] -> row column]} {
        svg_box $handle [$inst getBBox] [dict get $mac_colors $row$column]
    } elseif {[string match sg13g2_sdf* $name]} {
        svg_box $handle [$inst getBBox] "#2050c0"
    } elseif {![string match sg13g2_fill* $name]} {
        svg_box $handle [$inst getBBox] "#70a070"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { svg_box $handle $box "#e00000" }
    }
}
puts $handle "</svg>"
close $handle

# Try a global route for congestion
set_global_routing_settings
file delete -force $reports/congestion.rpt
# Bound the rip-up rounds, since this route is only read for congestion
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -congestion_iterations 30 -verbose

# Sum the overflow by column and direction from the congestion report
set overflow [dict create]
foreach column {west centre east} { foreach direction {Horizontal Vertical} { dict set overflow $column $direction 0 } }
# The router writes no report when nothing overflows
set text ""
if {[file exists $reports/congestion.rpt]} {
    set handle [open $reports/congestion.rpt]
    set text [read $handle]
    close $handle
}
foreach {match direction amount x0 x1} [regexp -all -inline \
    {violation type: (\w+) congestion\s+srcs:[^\n]*\s+comment: capacity:\d+ usage:\d+ overflow:(\d+)\s+bbox = \(([0-9.]+), [0-9.]+\) - \(([0-9.]+),} $text] {
    set x [expr {($x0 + $x1) / 2}]
    set column [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "centre")}]
    dict set overflow $column $direction [expr {[dict get $overflow $column $direction] + $amount}]
}
set handle [open $reports/column_crossings.txt w]
foreach column {west centre east} {
    set line [format "global route overflow, %s column: horizontal %d, vertical %d" $column \
        [dict get $overflow $column Horizontal] [dict get $overflow $column Vertical]]
    puts "report: $line"
    puts $handle $line
}
close $handle

# Count the nets that cross the middle of the centre column on each upright layer
set tech [ord::get_db_tech]
set crossings [dict create Metal2 0 Metal4 0]
foreach cut [list [expr {$middle + $quarter}] $middle [expr {$middle - $quarter}]] {
    set counts [dict create Metal2 0 Metal4 0]
    foreach net [$block getNets] {
        set seen {}
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni {Metal2 Metal4} || $layer in $seen} continue
            set box [$guide getBox]
            if {[$box xMax] / double($dbu) < $west_edge || [$box xMin] / double($dbu) > $east_edge} continue
            if {[$box yMin] / double($dbu) < $cut && [$box yMax] / double($dbu) > $cut} {
                dict incr counts $layer
                lappend seen $layer
            }
        }
    }
    set tracks [expr {int(($east_edge - $west_edge) / 0.48)}]
    set line [format "centre column at y %.0f: Metal2 %d nets, Metal4 %d nets, of %d tracks each" \
        $cut [dict get $counts Metal2] [dict get $counts Metal4] $tracks]
    puts "report: $line"
    set handle [open $reports/column_crossings.txt a]
    puts $handle $line
    close $handle
}
write_db $build/place/global_route.odb
