# Floorplan

source [file dirname [info script]]/setup.tcl
read_views
read_verilog $build/synth/$top.v
link_design $top
read_flow_constraints

# Remove the buffers that synthesis left
remove_buffers

# Size the core from the netlist
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.48
set row_height 3.78

# Keep the core that RTL freeze fixed
# It was sized from the frozen netlist for 46% starting utilization at 1.3:1. Sized again from
# each netlist, it had moved by three sites after the changes that followed the freeze.
set core_width 1895.52
set core_height 1459.08
puts [format "floorplan: cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um (%.3f:1), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Leave a margin on the sites' and rows' grid for the pins between die and core
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Put routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the banks by master, in bank order
proc banks {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    if {[llength $found] != 4} { error "expected four instances of $master, found [llength $found]" }
    return [lsort -dictionary $found]
}
set queue_banks [banks $queue_master]
set partial_banks [banks $partial_master]

# Stack four rows in each column, flush with the west and east core edges
# Rows 1 and 3 face south (R0) and rows 2 and 4 face north (MX), so each pair of rows faces one band
# and rows 2 and 3 stand back to back at the middle, macro_gap apart. The kit's SRAM layouts draw
# NWell out to their outline and Metal2 to within 0.03 um of the edge that rows 2 and 3 turn to each
# other, so the two rows may not touch: touching, they break the kit's NW.b (0.62 um) and M2.b
# (0.21 um) rules, which sign-off does not see, since it reads the kit's macros as black boxes.
# The gap must also hold NW.b1, 1.8 um of PWell between NWell regions of different nets, since
# sign-off's DRC, without the macros' taps, takes the two macros' NWells as different nets.
# make macro-drc checks the result with the macros' full layouts.
set macro_gap 2.52
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set middle [expr {$core_y0 + $core_height / 2}]
proc snap {value} { expr {round($value * 200) / 200.0} }
proc place_column {names master x} {
    global core_y0 core_y1 middle macro_gap dbu
    set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
    set rows [list \
        [list [expr {$core_y1 - $height}] R0] \
        [list [expr {$middle + $macro_gap / 2}] MX] \
        [list [expr {$middle - $macro_gap / 2 - $height}] R0] \
        [list $core_y0 MX]]
    foreach name $names row $rows {
        lassign $row y orientation
        set inst [[ord::get_db_block] findInst $name]
        $inst setOrient $orientation
        $inst setLocation [expr {round([snap $x] * $dbu)}] [expr {round([snap $y] * $dbu)}]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "floorplan: %s %s at (%.3f %.3f) to (%.3f %.3f)" $name $orientation \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set queue_width [expr {[[[ord::get_db] findMaster $queue_master] getWidth] / double($dbu)}]
set partial_width [expr {[[[ord::get_db] findMaster $partial_master] getWidth] / double($dbu)}]
place_column $queue_banks $queue_master $core_x0
place_column $partial_banks $partial_master [expr {floor(($core_x1 - $partial_width) * 200) / 200.0}]

# Remove rows under the macros and their halos
set halo 20
cut_rows -halo_width_x $halo -halo_width_y $halo

# Report the bands and the centre column
set column_x0 [expr {$core_x0 + $queue_width}]
set column_x1 [expr {$core_x1 - $partial_width}]

# Keep the centre column free of cells between rows 2 and 3
# Metal1 to Metal4 are blocked over both macro columns, so every net between band A and band B
# crosses here on Metal2 and Metal4. Rows are removed instead of placing a blockage, because a
# blockage is counted into every placement region by global placement.
set queue_height [expr {[[[ord::get_db] findMaster $queue_master] getHeight] / double($dbu)}]
set channel [list $column_x0 [expr {$middle - $queue_height}] $column_x1 [expr {$middle + $queue_height}]]
set removed 0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] / double($dbu) > [lindex $channel 1] - 0.01 && [$box yMax] / double($dbu) < [lindex $channel 3] + 0.01 &&
        [$box xMin] / double($dbu) > [lindex $channel 0] - 0.01 && [$box xMax] / double($dbu) < [lindex $channel 2] + 0.01} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts [format "floorplan: routing channel x %.2f to %.2f, y %.2f to %.2f, %d rows removed" \
    [lindex $channel 0] [lindex $channel 2] [lindex $channel 1] [lindex $channel 3] $removed]
puts [format "floorplan: centre column x %.2f to %.2f (%.1f um, %.1f um inside halos)" \
    $column_x0 $column_x1 [expr {$column_x1 - $column_x0}] [expr {$column_x1 - $column_x0 - 2 * $halo}]]

# Spread a group of pins evenly along a stretch of one edge
# Pins alternate between the two layers given, so neighbours sit on different layers.
proc place_group {names edge from to layers} {
    global die_width die_height
    set count [llength $names]
    if {$count == 0} { error "no pins for the $edge edge between $from and $to" }
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north { set location [list $position $die_height]; set size {0.2 1.0} }
            south { set location [list $position 0]; set size {0.2 1.0} }
            west { set location [list 0 $position]; set size {1.0 0.2} }
            east { set location [list $die_width $position]; set size {1.0 0.2} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    return [lsort -dictionary $names]
}

# West and east edges, band A between rows 1 and 2
set partial_height [expr {[[[ord::get_db] findMaster $partial_master] getHeight] / double($dbu)}]
set west_band [list [expr {$middle + $queue_height + $halo}] [expr {$core_y1 - $queue_height - $halo}]]
set east_band [list [expr {$middle + $partial_height + $halo}] [expr {$core_y1 - $partial_height - $halo}]]
place_group [port_names snap_*] west {*}$west_band {Metal3}
place_group [port_names mat_*] east {*}$east_band {Metal3}

# North edge over the centre column, registers west of centre, clock and cube bus at the centre
set centre [expr {($column_x0 + $column_x1) / 2}]
set cube_half 60
place_group [concat [port_names ahb_*] [port_names irq] [port_names fabric_rst_n]] north \
    [expr {$column_x0 + 2}] [expr {$centre - $cube_half - 8}] {Metal2 Metal4}
place_pin -pin_name fabric_clk -layer Metal4 -location [list [expr {$centre - $cube_half - 6}] $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
place_pin -pin_name core_clk -layer Metal4 -location [list [expr {$centre - $cube_half - 2}] $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer Metal2 -location [list [expr {$centre - $cube_half - 4}] $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
place_group [port_names cube_in_*] north [expr {$centre - $cube_half}] [expr {$centre + $cube_half}] {Metal2 Metal4}

# South edge, cube bus at the centre, scan, test and BIST east of it
place_group [port_names cube_out_*] south [expr {$centre - $cube_half}] [expr {$centre + $cube_half}] {Metal2 Metal4}
place_group [concat [port_names scan_*] [port_names test_mode] [port_names bist_*]] south \
    [expr {$centre + $cube_half + 8}] [expr {$column_x1 - 2}] {Metal2 Metal4}

# Swap every flop for its scan twin before the grid, where scan_replace still works
scan_replace

# Save
file mkdir $build/floorplan
write_db $build/floorplan/floorplan.odb
puts "floorplan: written $build/floorplan/floorplan.odb"
