#!/bin/sh
# Deliberate test bug: one scan flop loses its scan enable
# The flop then captures its functional input during shift, so its chain no longer shifts.
set -eu

netlist=${1:-$(make -s --no-print-directory check-netlist | tail -n 1)}
target=${2:-1000}

# Tie SCE of the chosen scan flop low in the netlist
awk -v target="$target" '
    /^ *sg13g2_sdf/ { count++; if (count == target) { inside = 1; name = $2 } }
    inside && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); inside = 0; done = 1 }
    { print }
    END {
        if (!done) exit 1
        print "deliberate test bug: SCE of " name " tied low" > "/dev/stderr"
    }
' "$netlist" > "$netlist.fault"
mv "$netlist.fault" "$netlist"
