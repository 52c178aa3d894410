# arlon_cov at the kit's Liberty, from the RTL through the whole flow
name = "arlon_cov"
include = ["signoff/arlon_cov_common.toml"]

[files]
synth = "build/arlon_cov/synth/arlon_cov.v"
odb = "build/arlon_cov/route/final.odb"
gds = "build/arlon_cov/final/arlon_cov.gds"

# The scan shift simulation must catch a flop that loses its scan enable
[[fault]]
name = "scan_enable_cut"
build = "sh tests/faults/scan_enable_cut.sh build/arlon_cov/final/arlon_cov.v"
command = "scripts/scan_shift_sim.sh build/arlon_cov/final/arlon_cov.v build/fault_scan"
says = "SCAN SHIFT FAIL"
needs = ["build/arlon_cov/final/arlon_cov.v"]

# The flow's shift-mode check must catch a hold miss in scan shift
[[fault]]
name = "shift_hold_uncertainty"
patch = "tests/faults/shift_hold_uncertainty.patch"
command = "make shift-check"
says = "shift: FAIL"
needs = ["build/arlon_cov/route/eco.odb", "build/arlon_cov/route/eco/slow.spef", "build/arlon_cov/route/eco/fast.spef"]

# The latency check must catch a reset on the pass-through
[[fault]]
name = "passthrough_reset"
build = "sh tests/faults/passthrough_reset.sh build/arlon_cov/final/arlon_cov.v"
command = "sh -c 'CHECK_NETLIST=build/arlon_cov/final/arlon_cov.v openroad -exit -no_init scripts/check_latencies.tcl'"
says = "LATENCY FAIL"
needs = ["build/arlon_cov/final/arlon_cov.v"]

# The latency check must catch a gate on the pass-through
[[fault]]
name = "passthrough_gate"
build = "sh tests/faults/passthrough_gate.sh build/arlon_cov/final/arlon_cov.v"
command = "sh -c 'CHECK_NETLIST=build/arlon_cov/final/arlon_cov.v openroad -exit -no_init scripts/check_latencies.tcl'"
says = "LATENCY FAIL"
needs = ["build/arlon_cov/final/arlon_cov.v"]

# The latency check must catch an operand register that skips the queue read register
[[fault]]
name = "operand_bypass"
build = "sh tests/faults/operand_bypass.sh build/arlon_cov/final/arlon_cov.v"
command = "sh -c 'CHECK_NETLIST=build/arlon_cov/final/arlon_cov.v openroad -exit -no_init scripts/check_latencies.tcl'"
says = "LATENCY FAIL"
needs = ["build/arlon_cov/final/arlon_cov.v"]

# The macro DRC check must catch two macro rows that touch
[[fault]]
name = "macro_touch"
build = "python3 tests/faults/macro_touch.py build/arlon_cov/final/arlon_cov.gds arlon_cov"
command = "python3 scripts/macro_drc.py build/arlon_cov/final/arlon_cov.gds arlon_cov build/fault_macro_drc --rows-at 744.66"
says = "MACRO DRC FAIL"
needs = ["build/arlon_cov/final/arlon_cov.gds"]

# The outline check must catch a core of the wrong size
[[fault]]
name = "outline_shrink"
build = "sh -c 'CHECK_DB=build/arlon_cov/route/final.odb openroad -exit -no_init tests/faults/outline_shrink.tcl'"
command = "sh -c 'CHECK_DB=build/arlon_cov/route/final.odb SYNTH_NETLIST=build/arlon_cov/synth/arlon_cov.v openroad -exit -no_init scripts/check_outline.tcl'"
says = "OUTLINE FAIL"
needs = ["build/arlon_cov/route/final.odb", "build/arlon_cov/synth/arlon_cov.v"]

# The reset timing check must catch an output register cleared through its clear pin
[[fault]]
name = "irq_clear_arc"
build = "openroad -exit -no_init tests/faults/irq_clear_arc.tcl"
command = "sh -c 'BUILD_DIR=build/arlon_cov FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc RESET_MODE=func openroad -exit -no_init scripts/reset_timing.tcl'"
says = "reset: FAIL"
needs = ["build/arlon_cov/route/final.odb", "build/arlon_cov/final/slow.spef", "build/arlon_cov/final/fast.spef"]

# Targets, kept from the library update: release 1.1's layout timed at the kit's Liberty 0.1.4 is the base
# cell area at most 1% above 1.1's 645,417 um2
[[goal]]
figure = "cell_area_um2"
max = 652000

# workload power at most 1% above 1.1's layout at 0.1.4, 58.968 mW on the same workload run and activity source
[[goal]]
figure = "power_mw"
max = 59.55

# no setup margin given away: 1.1's goal was +0.061 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.061

# no hold margin given away: 1.1's goal was +0.003 ns
[[goal]]
figure = "hold_slack_ns"
min = 0.003

# Hand-off views that neighbouring blocks and the top level read from the repository
# make hand-off copies them from the views that make views builds.
[[rebuilt]]
committed = "views/arlon_cov.lef"
built = "build/arlon_cov/views/arlon_cov.lef"

[[rebuilt]]
committed = "views/arlon_cov_slow.lib"
built = "build/arlon_cov/views/arlon_cov_slow.lib"

[[rebuilt]]
committed = "views/arlon_cov_fast.lib"
built = "build/arlon_cov/views/arlon_cov_fast.lib"

[[rebuilt]]
committed = "views/arlon_cov.pins"
built = "build/arlon_cov/views/arlon_cov.pins"
