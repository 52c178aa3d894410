# Reset and scan enable paths to the ports

source [file dirname [info script]]/../flow/setup.tcl
read_db [expr {[info exists ::env(RESET_DB)] ? $::env(RESET_DB) : "$build/route/final.odb"}]
set ::clock_tree_built 1
set mode $::env(RESET_MODE)
set report $build/final/reset_timing_$mode.rpt
file delete $report

set failures 0
proc fail {message} {
    global failures
    puts "reset: FAIL $message"
    incr failures
}

# Report the worst path of a group at both corners, and fail on a miss or on no path at all
proc judge {mode label from {to {}}} {
    global report
    set ends [expr {[llength $to] > 0 ? [list -to $to] : {}}]
    foreach {corner kind} {slow max fast min} {
        set paths [find_timing_paths -from $from {*}$ends -path_delay $kind -corner $corner -group_path_count 1]
        if {[llength $paths] == 0} {
            fail "$mode, $label: no $kind path at the $corner corner"
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        puts [format "reset: %s, %s, %s corner, %s slack %.4f ns" $mode $label $corner \
            [dict get {max setup min hold} $kind] $slack]
        if {$slack < 0} {
            fail "$mode, $label misses at the $corner corner"
        }
        report_checks -from $from {*}$ends -path_delay $kind -corner $corner -format full_clock_expanded \
            -fields {cap slew fanout} -digits 4 >> $report
    }
}

# Read the mode's constraints with the final parasitics, one mode a session
read_sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/final/$corner.spef
}

if {$mode == "func"} {
    # Time each synchronized reset into the outputs that it clears or gates
    set core_reset [get_pins {u_core_reset_sync.stage[1]*/CLK}]
    set fabric_reset [get_pins {u_fabric_reset_sync.stage[1]*/CLK}]
    judge func "core reset to snap_tready" $core_reset [get_ports snap_tready]
    judge func "core reset to the matrix stream" $core_reset [get_ports {mat_tvalid mat_tdata* mat_tlast mat_tuser*}]
    judge func "fabric reset to ahb_hreadyout" $fabric_reset [get_ports ahb_hreadyout]
    judge func "fabric reset to ahb_hrdata" $fabric_reset [get_ports ahb_hrdata*]

    # Time the registers that clear synchronously and drive a port alone, into them and out to the port
    judge func "core reset into the bist_rdata register" $core_reset [get_pins {bist_rdata*$_SDFF*/D}]
    judge func "bist_rdata register to its port" [get_pins {bist_rdata*$_SDFF*/CLK}] [get_ports bist_rdata*]
    judge func "fabric reset into the irq register" $fabric_reset [get_pins {irq$_SDFF*/D}]
    judge func "irq register to its port" [get_pins {irq$_SDFF*/CLK}] [get_ports irq]

    # List the outputs that a reset still reaches through a clear arc
    # With the arcs enabled, only ahb_hrdata may be reached, and only while ahb_hreadyout holds the transfer.
    set ::sta_preset_clear_arcs_enabled 1
    set clear_pins [all_registers -async_pins]
    foreach {label from} [list core $core_reset fabric $fabric_reset] {
        set reached {}
        foreach path [find_timing_paths -from $from -through $clear_pins -to [all_outputs] -path_delay max \
                          -corner slow -group_path_count 1000 -endpoint_path_count 1] {
            set port [get_full_name [get_property $path endpoint]]
            if {![string match {ahb_hrdata*} $port] && ![string match {scan_out*} $port]} {
                lappend reached $port
            }
        }
        puts "reset: $label reset reaches [llength $reached] stream, AHB control, interrupt or BIST outputs through a clear arc"
        if {[llength $reached] > 0} {
            fail "$label reset reaches [lsort -unique $reached] through a clear arc"
        }
    }
} else {
    # Time scan_en into every scan enable and clock gate test enable
    judge shift "scan_en to every register and clock gate" [get_ports scan_en]
}

if {$failures > 0} {
    puts "reset: FAIL, $failures findings, see $report"
    exit 1
}
puts "reset: PASS, paths in $report"
