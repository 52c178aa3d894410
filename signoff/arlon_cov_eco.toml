# Release 1.2: release 1.1's layout repaired by the library ECO at the kit's Liberty 0.1.4
name = "arlon_cov"
include = ["signoff/arlon_cov_common.toml"]

[files]
synth = "build/arlon_cov/synth/arlon_cov.v"
odb = "build/arlon_cov/library_eco/route/final.odb"
gds = "build/arlon_cov/library_eco/final/arlon_cov.gds"

# The ECO starts from release 1.1's final database, as make rebuilds it from the unchanged flow
# Start cells may move: on the start, 6 of the 8 cells that the first sizing pass enlarged had no
# free site beside them, so the ECO can't meet its setup goal with every start cell in place.
[frozen]
start = "build/arlon_cov/route/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "a library ECO changes sizes and buffers only, on release 1.1's clock tree, pins and outline"

# The scan shift simulation must catch a flop that loses its scan enable
[[fault]]
name = "scan_enable_cut"
build = "sh tests/faults/scan_enable_cut.sh build/arlon_cov/library_eco/final/arlon_cov.v"
command = "scripts/scan_shift_sim.sh build/arlon_cov/library_eco/final/arlon_cov.v build/fault_scan"
says = "SCAN SHIFT FAIL"
needs = ["build/arlon_cov/library_eco/final/arlon_cov.v"]

# The flow's shift-mode check must catch a hold miss in scan shift
[[fault]]
name = "shift_hold_uncertainty"
patch = "tests/faults/shift_hold_uncertainty.patch"
command = "make library-shift-check"
says = "shift: FAIL"
needs = ["build/arlon_cov/library_eco/route/final.odb", "build/arlon_cov/library_eco/final/slow.spef", "build/arlon_cov/library_eco/final/fast.spef"]

# The latency check must catch a reset on the pass-through
[[fault]]
name = "passthrough_reset"
build = "sh tests/faults/passthrough_reset.sh build/arlon_cov/library_eco/final/arlon_cov.v"
command = "sh -c 'CHECK_NETLIST=build/arlon_cov/library_eco/final/arlon_cov.v openroad -exit -no_init scripts/check_latencies.tcl'"
says = "LATENCY FAIL"
needs = ["build/arlon_cov/library_eco/final/arlon_cov.v"]

# The latency check must catch a gate on the pass-through
[[fault]]
name = "passthrough_gate"
build = "sh tests/faults/passthrough_gate.sh build/arlon_cov/library_eco/final/arlon_cov.v"
command = "sh -c 'CHECK_NETLIST=build/arlon_cov/library_eco/final/arlon_cov.v openroad -exit -no_init scripts/check_latencies.tcl'"
says = "LATENCY FAIL"
needs = ["build/arlon_cov/library_eco/final/arlon_cov.v"]

# The latency check must catch an operand register that skips the queue read register
[[fault]]
name = "operand_bypass"
build = "sh tests/faults/operand_bypass.sh build/arlon_cov/library_eco/final/arlon_cov.v"
command = "sh -c 'CHECK_NETLIST=build/arlon_cov/library_eco/final/arlon_cov.v openroad -exit -no_init scripts/check_latencies.tcl'"
says = "LATENCY FAIL"
needs = ["build/arlon_cov/library_eco/final/arlon_cov.v"]

# The outline check must catch a core of the wrong size
[[fault]]
name = "outline_shrink"
build = "sh -c 'CHECK_DB=build/arlon_cov/library_eco/route/final.odb openroad -exit -no_init tests/faults/outline_shrink.tcl'"
command = "sh -c 'CHECK_DB=build/arlon_cov/library_eco/route/final.odb SYNTH_NETLIST=build/arlon_cov/synth/arlon_cov.v openroad -exit -no_init scripts/check_outline.tcl'"
says = "OUTLINE FAIL"
needs = ["build/arlon_cov/library_eco/route/final.odb", "build/arlon_cov/synth/arlon_cov.v"]

# Targets of release 1.2, against release 1.1 timed at the kit's Liberty 0.1.4 (make eco-analysis)
# cell area at most 1% above 1.1's 645,417 um2
[[goal]]
figure = "cell_area_um2"
max = 652000

# workload power at most 1% above 1.1's layout at 0.1.4, 58.968 mW on the same workload run and activity source
[[goal]]
figure = "power_mw"
max = 59.55

# no setup margin given away for the library: 1.1's goal was +0.061 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.061

# no hold margin given away for the library: 1.1's goal was +0.003 ns
[[goal]]
figure = "hold_slack_ns"
min = 0.003

# start cells moved by legalization, each one a resized cell that no longer fits where it stood
[[goal]]
figure = "cells_moved"
max = 10

# Hand-off views that neighbouring blocks and the top level read from the repository
# make hand-off copies them from the views that make views builds.
[[rebuilt]]
committed = "views/arlon_cov.lef"
built = "build/arlon_cov/library_eco/views/arlon_cov.lef"

[[rebuilt]]
committed = "views/arlon_cov_slow.lib"
built = "build/arlon_cov/library_eco/views/arlon_cov_slow.lib"

[[rebuilt]]
committed = "views/arlon_cov_fast.lib"
built = "build/arlon_cov/library_eco/views/arlon_cov_fast.lib"

[[rebuilt]]
committed = "views/arlon_cov.pins"
built = "build/arlon_cov/library_eco/views/arlon_cov.pins"
