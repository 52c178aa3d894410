# Scan shift mode

source /opt/signoff/sdc.tcl

# core_clk, shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric_clk, shift rate
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 1.2 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift with the reset synchronizers bypassed, so the reset pins drive every flop directly
# scan_en stays free, so that its 16 ns budget is timed to every scan flop and clock gate, rising
# into shift and falling before a capture edge.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Ports on core_clk
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n snap_tvalid snap_tdata* snap_tlast snap_tuser mat_tready cube_in_*
    scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] test_mode
    bist_en bist_sel* bist_we bist_re bist_upper bist_addr* bist_wdata*}]
set core_outputs [get_ports {snap_tready mat_tvalid mat_tdata* mat_tlast mat_tuser* cube_out_*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] bist_rdata*}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ports on fabric_clk
set fabric [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {fabric_rst_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
    scan_in[7]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq scan_out[7]}]
set_input_delay {*}$fabric -max 16.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 16.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Crossings, fabric_clk to core_clk
set fabric_to_core [get_pins {
    u_link_core.u_req_sync.stage[0]*/D
    u_link_core.u_fabric_reset_sync.stage[0]*/D
    enable$*/D
    held_enabled*/D
    det_count*/D
    group_count*/D}]

# Keep the functional bound on the first synchronizer stages and qualified settings, since no chain crosses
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

# Keep the functional bound on the first synchronizer stages and qualified status, since no chain crosses
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fabric
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fabric

# In shift, test_mode routes each reset pin straight to the other domain's synchronizer of that reset,
# and through the gate on its req or ack to the other domain's synchronizer of that handshake.
# Bound those crossings from the pin, allowing the pin's 16 ns budget plus one functional period of wire,
# because the clock bounds above would count the input delay against 7.142 ns.
set_max_delay 23.142 -ignore_clock_latency -from [get_ports fabric_rst_n] \
    -to [get_pins {u_link_core.u_fabric_reset_sync.stage[0]*/D u_link_core.u_req_sync.stage[0]*/D}]
set_max_delay 23.142 -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_pins {u_link_fabric.u_core_reset_sync.stage[0]*/D u_link_fabric.u_ack_sync.stage[0]*/D}]
