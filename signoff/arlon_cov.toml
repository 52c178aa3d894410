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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The four-state reset check must catch a lost reset on a control output
[[fault]]
name = "xcheck_lost_reset"
patch = "tests/faults/xcheck_lost_reset.patch"
command = "scripts/reset_xcheck.sh build/fault_xcheck"
says = "XCHECK FAIL"
