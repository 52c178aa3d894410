# Kit views and corners

# Pin the thread count, so that runs repeat exactly
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

set top arlon_cov
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set queue_master RM_IHPSG13_2P_256x32_c2_bm_bist
set partial_master RM_IHPSG13_1P_256x64_c2_bm_bist

# Read the libraries at the slow and fast corners
# The standard cells come from the kit's Liberty, the revision that sign-off reads. The flow
# platform keeps an older copy whose cells are faster, and repair against it leaves setup short.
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
# Repair times exactly the functional mode that sign-off times, with scan_en and test_mode at 0.
# The scan data pins keep their hold checks there, since the kit's checks on SCD carry no
# condition on SCE, so the chains are repaired for hold in this mode as well.
# The reset pins reach only their synchronizers in this mode, and through the synchronizers' gates the
# other domain's req and ack synchronizers. In scan shift they drive every flop through the bypass,
# and the routed ECO's fourth round and make shift-check time that mode.
proc read_flow_constraints {} {
    read_sdc $::env(FUNC_SDC)
}

# Set wire parasitics for estimates
# The platform's figures put Metal5 at 0.086 fF/um, but extraction of this block's routed nets
# reads 0.183 fF/um there (scripts/fit_layer_rc.py on the first routed database), so the long
# nets that global routing lifts to Metal5 looked twice as fast as they are. Each layer takes the
# larger of the two figures, scaled like the extracted corners (12% up slow, 12% down fast).
proc set_wire_parasitics {} {
    source $::platform/setRC.tcl
    set capacitance {Metal2 1.69121e-4 Metal3 1.82832e-4 Metal4 1.66454e-4 Metal5 1.833e-4}
    set resistance {Metal2 2.53519e-3 Metal3 1.54329e-3 Metal4 6.31424e-4 Metal5 6.84051e-4}
    foreach {corner scale} {slow 1.12 fast 0.88} {
        foreach layer [dict keys $capacitance] {
            set_layer_rc -corner $corner -layer $layer -resistance [dict get $resistance $layer] \
                -capacitance [expr {[dict get $capacitance $layer] * $scale}]
        }
    }
}

# Set the global routing layers and capacity for placement's trial route and the routing stage
# Metal2 keeps 35% of its tracks and Metal3 half, which leaves room for pin access and shortens
# detailed routing. The routing channel between rows 2 and 3 holds no cells, so the Metal2
# adjustment costs capacity there without need. It is kept because the channel has room to spare.
proc set_global_routing_settings {} {
    set_routing_layers -signal Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}
