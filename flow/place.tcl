# Placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_stitch.tcl
read_db $build/floorplan/pdn.odb
read_flow_constraints
set_wire_parasitics
file mkdir $build/place

# Keep repairs off the clock gates, holds and scan flops
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlhq* sg13g2_dllr*}

# Place globally, timing driven
# A density above the average keeps logic at its macros and in the centre instead of spreading it over the bands.
set density 0.60
global_placement -timing_driven -density $density
write_db $build/place/global.odb

# Stitch the chains by location
stitch_scan_chains 7 1
write_db $build/place/stitched.odb

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design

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
