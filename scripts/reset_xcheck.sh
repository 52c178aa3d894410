#!/bin/sh
# Four-state simulation of the RTL in Icarus: no control output may be unknown after reset
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/xcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
cd "$root"

# Take the RTL file list from design.json
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

# Elaborate with Yosys first, since Icarus rejects some SystemVerilog that the RTL uses
echo "reset_xcheck: elaborating the RTL with Yosys"
yosys -q -l "$out/elaborate.log" -p "
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
    read_slang --top arlon_cov --ignore-assertions $files
    hierarchy -top arlon_cov
    proc
    opt_clean
    write_verilog -noattr $out/arlon_cov_elaborated.v
"

echo "reset_xcheck: compiling with Icarus"
iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s reset_xcheck_tb \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    "$out/arlon_cov_elaborated.v" tests/reset_xcheck_tb.sv > "$out/compile.log" 2>&1 || true
grep -v "sorry: ifnone" "$out/compile.log" || true
test -s "$out/xcheck.vvp"

# Fail on a port of the wrong width, since Icarus then leaves the missing bits unchecked
if grep -q "expects [0-9]* bit(s), given" "$out/compile.log"; then
    echo "XCHECK FAIL: the bench connects a port with the wrong width"
    exit 1
fi

echo "reset_xcheck: simulating"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
