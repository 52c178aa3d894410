include = "signoff/arlon_cov.limits.toml"
design = "design.json"

[files]
synth = "build/arlon_cov/synth/arlon_cov.v"
odb = "build/arlon_cov/route/final.odb"
gds = "build/arlon_cov/final/arlon_cov.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The four-state reset check must catch a lost reset on a control output
[[fault]]
name = "xcheck_lost_reset"
patch = "tests/faults/xcheck_lost_reset.patch"
command = "scripts/reset_xcheck.sh build/fault_xcheck"
says = "XCHECK FAIL"

# The scan shift simulation must catch a flop that loses its scan enable
[[fault]]
name = "scan_enable_cut"
build = "sh tests/faults/scan_enable_cut.sh"
command = "make scan-sim"
says = "SCAN SHIFT FAIL"

# The latency check must catch a reset on the pass-through
[[fault]]
name = "passthrough_reset"
build = "sh tests/faults/passthrough_reset.sh"
command = "make latencies"
says = "LATENCY FAIL"

# The latency check must catch an operand register that skips the queue read register
[[fault]]
name = "operand_bypass"
build = "sh tests/faults/operand_bypass.sh"
command = "make latencies"
says = "LATENCY FAIL"

# The outline check must catch a core of the wrong size
[[fault]]
name = "outline_shrink"
build = "openroad -exit -no_init tests/faults/outline_shrink.tcl"
command = "make outline"
says = "OUTLINE FAIL"
