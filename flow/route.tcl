# Routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
read_db $build/cts/cts.odb
set ::clock_tree_built 1

# Read the flow's constraints with a tighter slew limit on every pin
# The kit's cells allow 2.507 ns at the slow corner. Run 22's worst path at sign-off (-0.142 ns)
# had an sg13g2_o21ai_1 driving 153 fF of wire at 2.28 ns, within that limit, which the routed
# ECO, sizing on placement estimates, read as mended and did not mend. Run 22's routed design had
# 25 pins above 2.0 ns and 110 above 1.5 ns. With 2.0 ns here and the repair margin of 30%, nets
# above 1.4 ns on the global routes are buffered or their drivers sized up while the routes are
# still open. Sign-off's constraints keep the kit's limits.
proc read_route_constraints {} {
    read_flow_constraints
    set_max_transition 2.0 [current_design]
    set_propagated_clock [all_clocks]
}
read_route_constraints
set_wire_parasitics
set routes $build/route
file mkdir $routes
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlhq* sg13g2_dllr*}

# Route on Metal2 to Metal5 with the layer capacity that placement's trial route used
set_global_routing_settings

# Route globally and stop on any overflow
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $routes/congestion.rpt -verbose} message]} {
    puts "route: global route left overflow, see $routes/congestion.rpt ($message)"
    exit 1
}
write_db $routes/global.odb

# Insert antenna diodes first, so that the repairs below see their load
# This must come before the first parasitic estimate. Diodes inserted after it leave the
# estimator's record of changed nets behind, and repair_design then stops (EST-0104).
# The margin leaves room for the wires that the detailed router adds to each net.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# Report slack on the global routes
proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "route: %s, %s corner, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
estimate_parasitics -global_routing

# Read the constraints again on the global routes' parasitics
# at_mean_arrival picks the reference pin of every port budget when the constraints are read. The
# pin chosen on placement estimates arrived 0.33 ns after the mean on run 22's global routes at
# the fast corner, and every output port then read that much hold short.
read_route_constraints
report_slack "global route"

# Route the nets that a repair changed, or every net again where that leaves overflow
# In runs 24 and 25 the incremental route after the hold repair ended with congestion (GRT-0116),
# although the first global route of the same placement had no overflow at 31% usage: it reroutes
# only the changed nets, around the routes of all the others. A full global route then starts from
# the whole netlist. The incremental route's congestion report is kept for reading.
proc end_incremental_route {step} {
    global routes
    if {[catch {global_route -end_incremental -congestion_iterations 30 -congestion_report_file $routes/congestion_$step.rpt} message]} {
        puts "route: incremental global route after $step ended with overflow ($message); routing every net again"
        if {[catch {global_route -congestion_iterations 30 -congestion_report_file $routes/congestion_${step}_full.rpt -verbose} message]} {
            puts "route: global route after $step left overflow, see $routes/congestion_${step}_full.rpt ($message)"
            exit 1
        }
    }
}

# Repair electrical limits and then timing on the global routes
# The routes detour around the banks, which placement's estimates can't see. Each repair is
# legalized and its nets routed again incrementally. The margins come from run 13's routed
# netlist timed on its own global routes and extracted (scripts/slack_compare.tcl):
# - Slew and capacitance 25%. Pins above half their limit came out at up to 1.33 times their
#   global-route estimate, which needs 25%. At 30% the first repair here inserted 1,151 buffers
#   in run 29, and the routed ECO repairs what is left on extracted parasitics.
# - Setup 0. The estimate was pessimistic at 99% of the endpoints within 1 ns of their limit
#   (median 0.41 ns), so any margin only over-repairs.
# - Hold 0.08 ns. Flops came out at most 0.136 ns below their estimate, and SRAM data pins up to
#   0.214 ns, from the bank branch's clock. 0.08 ns left 40 endpoints short after extraction, 38
#   of them at SRAM pins, which the routed ECO repairs on extracted parasitics. Covering them
#   here would move thousands of endpoints.
# - Recovery. Cells on paths with setup slack on this estimate are sized down before hold is
#   repaired, with no margin for the same reason as setup's.
with_test_inputs_free { repair_design -slew_margin 25 -cap_margin 25 }
global_route -start_incremental
detailed_placement
end_incremental_route repair_design
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100
puts "route: [remove_buffer_chains] chained buffers removed"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100
set area_before [rsz::design_area]
set_dont_use {sg13g2_dlygate*}
repair_timing -recover_power 100 -setup_margin 0.0
unset_dont_use {sg13g2_dlygate*}
puts [format "route: recovery took back %.0f um2 of cells" [expr {($area_before - [rsz::design_area]) * 1e12}]]

# Repair what the recovery broke
# The recovery judges setup paths only. In run 21 it sized the reset tree's buffers and a BIST
# select tree down to sg13g2_buf_1 with slews up to 2.4 ns, which left recovery checks 0.77 ns
# short and a macro's BIST mask pins 1.52 ns short. Delay cells are kept from it, because in run
# 22 it swapped repeaters for sg13g2_dlygate4sd3_1 of 1.5 ns each on a crossbar path.
# This last setup repair can string buffers in chains again: run 30 kept 47 chained rebuffer
# cells from it, and its worst path after the ECO (+0.012 ns) ran through eleven of them. They
# are removed once more, and setup repaired again.
with_test_inputs_free { repair_design -slew_margin 25 -cap_margin 25 }
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100
puts "route: [remove_buffer_chains] chained buffers removed after the recovery"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100
puts [format "route: after the repair, recovery kept %.0f um2" [expr {($area_before - [rsz::design_area]) * 1e12}]]
repair_hold 0.08 0.0
global_route -start_incremental
detailed_placement
end_incremental_route repair_timing
estimate_parasitics -global_routing
report_slack "global route repaired"
write_db $routes/global_repaired.odb

# Check the antennas again on the repaired routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# Route in detail on the global routing layers, with pin access down to Metal1
detailed_route -output_drc $routes/drc.rpt -verbose 1

# Repair the antennas that the detailed routes still break, and route those nets again
# Detailed routes differ from the global ones, so some nets break the rule again.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $routes/drc.rpt -verbose 1
}

# Fill the rows with plain fill cells only
# Decap cells break the kit's Metal1 spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $routes/routed.odb

# Count router markers and antenna violations
set markers 0
if {[file exists $routes/drc.rpt]} {
    set handle [open $routes/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set antennas [check_antennas -report_file $routes/antenna.rpt]
puts "route: $markers router markers, $antennas nets with antenna violations"

# Time the routed design with extracted parasitics at both corners
source [file dirname [info script]]/parasitics.tcl
extract_corners $routes
report_slack extracted
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 > $routes/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $routes/hold_paths.rpt
# Leave the verdict on markers and antennas to sign-off's DRC and antenna checks, so that the GDS
# and its whole report are still written
if {$markers || $antennas} {
    puts "route: the routed design is not clean"
}
puts "route: written $routes/routed.odb"
