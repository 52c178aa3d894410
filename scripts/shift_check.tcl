# Shift mode timing on the repaired design

source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(SHIFT_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SHIFT_SPEF_DIR)/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# Report setup and recovery at the slow corner, hold and removal at both
# The flow repairs in the functional mode only, so this is where the shift mode's own paths are
# seen before sign-off: the scan chains, the reset bypass with the reset pins' removal, and scan_en
# rising and falling at its input budget into every scan enable and clock gate test enable.
set failed 0
foreach {corner kind} {slow max slow min fast max fast min} {
    set slack [worst_slack -$kind -corner $corner]
    puts [format "shift: %s corner, %s, worst slack %.4f ns" $corner [dict get {max setup min hold} $kind] $slack]
    if {$slack < 0} { set failed 1 }
}
report_checks -path_delay min -corner fast -group_path_count 3 -digits 4 > $::env(SHIFT_REPORT)
if {$failed} {
    puts "shift: FAIL, a shift-mode path misses, see $::env(SHIFT_REPORT)"
    exit 1
}
puts "shift: PASS"
