#!/bin/sh
# Lockstep of the released and the current RTL on every output port
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/gating_lockstep}
release=${LOCKSTEP_RELEASE:-95f9102}
starts=${LOCKSTEP_STARTS:-"zero ones"}
cycles=${LOCKSTEP_CYCLES:-1000000}
seed=${LOCKSTEP_SEED:-1}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
    echo "LOCKSTEP FAIL: $*"
    exit 1
}

say() {
    echo "gating_lockstep: $*"
}

# Check the tools and the kit models
for tool in verilator make git python3 perl timeout patch; do
    command -v "$tool" > /dev/null 2>&1 || fail "$tool is not installed"
done
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for model in $models; do
    test -f "$model" || fail "kit model $model is missing"
done
bench=$root/tests/gating_lockstep_tb.sv
test -f "$bench" || fail "$bench is missing"

rm -rf "$out/released" "$out/obj"
mkdir -p "$out/released"
cd "$root"

# Take the current file list from design.json
current=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") ||
    fail "cannot read the file list from design.json"
for file in $current; do
    test -f "$root/$file" || fail "$file is missing"
done

# Take the released RTL from git
git -C "$root" rev-parse -q --verify "$release^{commit}" > /dev/null 2>&1 ||
    fail "commit $release is not in the repository at $root"
say "taking the RTL of commit $release"
listed=$(git -C "$root" show "$release:design.json" | python3 -c 'import json,sys; print(" ".join(json.load(sys.stdin)["files"]))') ||
    fail "cannot read design.json at $release"
released=""
for file in $listed; do
    git -C "$root" show "$release:$file" > "$out/released/$(basename "$file")" || fail "cannot take $file from $release"
    released="$released $out/released/$(basename "$file")"
done

# Apply the functional changes made since the release, so that only the clock gating differs
reference_patch=$root/tests/lockstep_reference.patch
test -f "$reference_patch" || fail "$reference_patch is missing"
patch -s -d "$out/released" -p2 < "$reference_patch" || fail "$reference_patch does not apply to the RTL of $release"
say "applied $(grep -c '^+++ ' "$reference_patch") files of functional changes from tests/lockstep_reference.patch"

# Rename every released module, so that both copies link together
names=$(sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $released | sort -u)
test -n "$names" || fail "no module found in the released RTL"
pattern=$(echo $names | tr ' ' '|')
perl -pi -e "s/\\b($pattern)\\b/released_\$1/g" $released
grep -q "^module released_arlon_cov" "$out/released/arlon_cov.sv" || fail "the released top was not renamed"
say "renamed $(echo $names | wc -w) released modules with the prefix released_"

# Build both copies and the bench
say "verilating the current and the released RTL with the bench"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/obj" --cc --main --exe \
    --top-module gating_lockstep_tb -o lockstep --x-initial unique --x-assign unique -j 4 \
    $models $current $released "$bench" > "$out/verilate.log" 2>&1 ||
    fail "Verilator failed, see $out/verilate.log"
make -s -C "$out/obj" -f Vgating_lockstep_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 ||
    fail "the C++ build failed, see $out/compile.log"
test -x "$out/obj/lockstep" || fail "no simulator was built"

# Give the timing coroutines a large stack
ulimit -s 1000000 2> /dev/null || true

# Run from each starting state
failed=""
for start in $starts; do
    case $start in
        zero) state="+verilator+rand+reset+0" ;;
        ones) state="+verilator+rand+reset+1 +verilator+error+limit+1000" ;;
        random[0-9]*) state="+verilator+rand+reset+2 +verilator+seed+${start#random} +payload_with_valid +verilator+error+limit+1000" ;;
        *) fail "unknown start $start, use zero, ones or randomN" ;;
    esac
    say "running $cycles core cycles from the $start start, stimulus seed $seed"
    log=$out/$start.log
    set +e
    timeout 600 "$out/obj/lockstep" $state +seed="$seed" +cycles="$cycles" > "$log" 2>&1
    code=$?
    set -e
    grep -E "^LOCKSTEP|^gating_lockstep: .*edges compared|running:|done:" "$log" | sed "s/^/  $start: /"
    # A random or all-ones start may fire an assertion before the synchronizers have taken the reset in, but none may
    # fire after the release
    late=$(sed -n '/both resets released/,$p' "$log" | grep -c "%Error" || true)
    if [ "$late" -ne 0 ]; then
        echo "  $start: $late assertion(s) fired after the resets were released"
    fi
    if [ "$code" -ne 0 ] || [ "$late" -ne 0 ] || ! grep -q "^LOCKSTEP PASS" "$log"; then
        echo "  $start: no pass (simulator exit code $code), see $log"
        failed="$failed $start"
    fi
done

if [ -n "$failed" ]; then
    echo "LOCKSTEP FAIL: the copies differ or the run broke from the start(s):$failed"
    exit 1
fi
echo "LOCKSTEP PASS: the current RTL matches commit $release with the functional changes on every output from the start(s) $starts"
