# Library ECO's final timing, read as sign-off reads it

# Load the final database and its parasitics ahead of the functional constraints
# flow/finish.tcl reads the constraints before it extracts, so its port paths count from other
# reference registers than sign-off's. This report is the ECO's last timing.
source [file dirname [info script]]/setup.tcl
read_db $build/route/final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $build/final/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Report the slack at both corners and the worst paths
foreach corner {slow fast} {
    puts [format "final: %s corner, setup WNS %.4f ns, TNS %.4f ns, hold WNS %.4f ns, TNS %.4f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {cap slew} -digits 4 > $build/route/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 4 > $build/route/final_hold.rpt
puts "final: worst paths in $build/route/final_setup.rpt and final_hold.rpt"
