# Kit views and corners

set_thread_count 8

set top arlon_cov
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set queue_master RM_IHPSG13_2P_256x32_c2_bm_bist
set partial_master RM_IHPSG13_1P_256x64_c2_bm_bist

# Read the libraries at the slow and fast corners
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master [list $queue_master $partial_master] {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Read the physical views unless a database brings them
proc read_views {} {
    global kit queue_master partial_master
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/$queue_master.lef
    read_lef $kit/sg13g2_sram/lef/$partial_master.lef
}

# Load the functional constraints for optimization
# Scan enable and test mode are left free so that repair also sees the shift paths into SCD.
# Their own fanout is timed in shift mode at 25 MHz, so the flow does not time it at 140 MHz.
proc read_flow_constraints {} {
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports {scan_en test_mode}]
}

# Set wire parasitics for estimates
proc set_wire_parasitics {} {
    source $::platform/setRC.tcl
}
