#!/bin/sh
# Four-state simulation of the RTL in Icarus: no control output may be unknown after reset
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/xcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Take the RTL file list from design.json
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

echo "reset_xcheck: compiling with Icarus"
cd "$root"
iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s reset_xcheck_tb \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $files tests/reset_xcheck_tb.sv

echo "reset_xcheck: simulating"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
