#!/bin/sh
# Scan shift simulation of a netlist in Icarus
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "${1:?usage: scan_shift_sim.sh NETLIST [OUT]}")
out=$(realpath -m "${2:-$root/build/scan_sim}")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
cd "$root"
fail() {
    echo "scan_shift: $1"
    echo "SCAN SHIFT FAIL"
    exit 1
}
test -s "$netlist" || fail "netlist $netlist is missing"

# Trace the chains and write the delayed cell models
echo "scan_shift: tracing chains in $netlist"
rm -f "$out/trace.log" "$out/chains.txt" "$out/delayed_cells.v" "$out/scan_shift.vvp" "$out/scan_shift.log"
SCAN_NETLIST=$netlist SCAN_OUT=$out openroad -exit -no_init -threads 1 -log "$out/trace.log" \
    scripts/scan_shift_sim.tcl > /dev/null 2>&1 || true
grep '^scan_trace:' "$out/trace.log" | sed 's/^scan_trace/scan_shift/' || true
grep -q '^scan_trace: [0-9]* chains could not be traced' "$out/trace.log" && fail "chain tracing failed"
test -s "$out/delayed_cells.v" || fail "chain tracing did not finish, see $out/trace.log"
test "$(wc -l < "$out/chains.txt")" -eq 8 || fail "$(wc -l < "$out/chains.txt") of 8 chains traced"

# Point every flop instance of a copy of the netlist at its delayed model
masters=$(sed -n 's/^module \(.*\)_delayed .*/\1/p' "$out/delayed_cells.v" | paste -sd'|' -)
sed -E "s/^( *)($masters) /\1\2_delayed /" "$netlist" > "$out/netlist.v"

# Pass each chain's length and polarity to the testbench
plusargs=$(awk '{ printf "+length%d=%d +inverted%d=%d ", $1, $2, $1, $3 }' "$out/chains.txt")

echo "scan_shift: compiling with Icarus"
iverilog -g2012 -DFUNCTIONAL -o "$out/scan_shift.vvp" -s scan_shift_tb \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    "$out/delayed_cells.v" "$out/netlist.v" tests/scan_shift_tb.sv > "$out/compile.log" 2>&1 || true
grep -v 'sorry: ifnone' "$out/compile.log" || true
test -s "$out/scan_shift.vvp" || fail "Icarus could not compile the netlist"

echo "scan_shift: shifting every chain"
vvp -n "$out/scan_shift.vvp" $plusargs | tee "$out/scan_shift.log"
grep -q '^SCAN SHIFT PASS' "$out/scan_shift.log" || fail "the simulation did not end in a pass"
