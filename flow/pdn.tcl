# Power grid

source [file dirname [info script]]/setup.tcl
read_db $build/floorplan/floorplan.odb

# Connect every supply pin, the banks' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, rails on Metal1, Metal5 straps east to west and TopMetal1 straps as the block's pins
# Each Metal5 strap is centred between two rails. A strap centred on a rail cuts that rail's
# stacked vias up to TopMetal1 along its whole length, and pdngen then stops on unrepairable
# channels (PDN-0179) in the centre column.
# The TopMetal1 offset keeps every strap at least 2 um clear of the macro columns' inner edges.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 90.72 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 90.72 -offset 34.02 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Bank grids, Metal5 across each macro's upright Metal4 supply pins
# The pitch is kept short so that the split VDD! and VDDARRAY! pins are each crossed.
define_pdn_grid -name banks -macro -cells [list $queue_master $partial_master] -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer Metal5 -width 2.2 -pitch 22.68 -offset 5.67
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# Check both nets
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/floorplan/pdn.odb
puts "pdn: written $build/floorplan/pdn.odb"
