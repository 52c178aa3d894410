#!/bin/sh
# Deliberate test bug: one scan flop loses its scan enable
# The flop then captures its functional input during shift, so its chain no longer shifts. The
# flop is the first scan flop from the target-th on whose D and SCD nets differ: where the
# stitcher chained a functional shift register in its own order (SCD equal to D), a lost scan
# enable changes nothing in shift, as run 27 showed on u_bist.enable_trail[1].
set -eu

netlist=${1:-$(make -s --no-print-directory check-netlist | tail -n 1)}
target=${2:-1000}

# Tie SCE of the chosen scan flop low in the netlist
awk -v target="$target" '
    function flush(   d, scd, text) {
        text = block
        d = text; scd = text
        if (sub(/.*\.D\(/, "", d) && sub(/.*\.SCD\(/, "", scd)) {
            sub(/\).*/, "", d); sub(/\).*/, "", scd)
            if (!done && count >= target && d != scd) {
                sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)", text)
                done = 1
                chosen = name
            }
        }
        printf "%s", text
        block = ""; inside = 0
    }
    /^ *sg13g2_sdf/ { count++; inside = 1; name = $2; block = "" }
    inside { block = block $0 "\n"; if ($0 ~ /\);[ \t]*$/) flush(); next }
    { print }
    END {
        if (inside) printf "%s", block
        if (!done) exit 1
        print "deliberate test bug: SCE of " chosen " tied low" > "/dev/stderr"
    }
' "$netlist" > "$netlist.fault"
mv "$netlist.fault" "$netlist"
