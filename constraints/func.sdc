# Functional mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift and the reset bypass off, as in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# West, snapshot stream
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3.2 [get_ports {snap_tvalid snap_tdata* snap_tlast snap_tuser}]
set_input_delay {*}$core -min 0.0 [get_ports {snap_tvalid snap_tdata* snap_tlast snap_tuser}]
set_output_delay {*}$core -max 3.2 [get_ports snap_tready]
set_output_delay {*}$core -min 0.0 [get_ports snap_tready]

# East, matrix stream
set_input_delay {*}$core -max 2.9 [get_ports mat_tready]
set_input_delay {*}$core -min 0.0 [get_ports mat_tready]
set_output_delay {*}$core -max 2.9 [get_ports {mat_tvalid mat_tdata* mat_tlast mat_tuser*}]
set_output_delay {*}$core -min 0.0 [get_ports {mat_tvalid mat_tdata* mat_tlast mat_tuser*}]

# North to south, cube write bus
set_input_delay {*}$core -max 3.6 [get_ports cube_in_*]
set_input_delay {*}$core -min 0.0 [get_ports cube_in_*]
set_output_delay {*}$core -max 3.6 [get_ports cube_out_*]
set_output_delay {*}$core -min 0.0 [get_ports cube_out_*]

# South, scan, test and BIST on core_clk
set south_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] test_mode bist_en bist_sel* bist_we bist_re bist_upper bist_addr* bist_wdata*}]
set south_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] bist_rdata*}]
set_input_delay {*}$core -max 3.6 $south_inputs
set_input_delay {*}$core -min 0.0 $south_inputs
set_output_delay {*}$core -max 3.6 $south_outputs
set_output_delay {*}$core -min 0.0 $south_outputs

# North, AHB-Lite and interrupt on fabric_clk
set fabric [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric -max 5.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 4.5 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]

# South, the fabric_clk scan chain
set_input_delay {*}$fabric -max 3.6 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 3.6 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# Resets reach only their synchronizers, which sample them on their own clock, and through the
# synchronizers' gates the other domain's req and ack synchronizers. Bound the wire from the pin
# instead of timing it against either clock. The input delays only give the bound a launching clock.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock fabric_clk [get_ports fabric_rst_n]
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Crossings, fabric_clk to core_clk
set fabric_to_core [get_pins {
    u_link_core.u_req_sync.stage[0]*/D
    u_link_core.u_fabric_reset_sync.stage[0]*/D
    enable$*/D
    held_enabled*/D
    det_count*/D
    group_count*/D}]

# The first synchronizer stages and the settings that the synchronized request qualifies are
# bounded to one core_clk period without clock latency, and have no hold check across clocks.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks fabric_clk] -to $fabric_to_core
set_false_path -hold -from [get_clocks fabric_clk] -to $fabric_to_core

# Crossings, core_clk to fabric_clk
set core_to_fabric [get_pins {
    u_link_fabric.u_ack_sync.stage[0]*/D
    u_link_fabric.u_core_reset_sync.stage[0]*/D
    status_*/D
    snapshot_count*/D
    matrix_count*/D
    frame_count*/D
    drop_count*/D
    u_link_fabric.delivered_events*/D}]

# The first synchronizer stages and the status and events that the synchronized acknowledge
# qualifies are bounded to one core_clk period without clock latency, and have no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fabric
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fabric
