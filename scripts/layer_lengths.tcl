# Routed length by layer

# Write each routed signal net's wire length on Metal1 to Metal5, for scripts/fit_layer_rc.py
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set output [open $::env(LENGTHS_CSV) w]
puts $output "net,[join $layers ,]"

# Walk each wire's paths and add up the steps between points on one layer
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set length [dict create]
    foreach layer $layers { dict set length $layer 0 }
    set layer ""
    set previous ""
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode in {0 1 2 3}} {
            set layer [[$decoder getLayer] getName]
            set previous ""
        } elseif {$opcode in {4 5}} {
            set point [$decoder getPoint]
            if {$previous ne "" && [dict exists $length $layer]} {
                dict incr length $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
    }
    set row [list [$net getName]]
    foreach layer $layers { lappend row [expr {[dict get $length $layer] / double($dbu)}] }
    puts $output [join $row ,]
}
close $output
puts "layer_lengths: written $::env(LENGTHS_CSV)"
