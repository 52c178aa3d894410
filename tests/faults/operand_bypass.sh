#!/bin/sh
# Deliberate test bug: an operand register is loaded straight from a queue macro output
set -eu

netlist=${1:-$(make -s --no-print-directory check-netlist | tail -n 1)}

# Take the first net on a queue bank's B_DOUT bus
dout=$(grep -A1 '\.B_DOUT({' "$netlist" | sed -n '2{s/^ *//;s/ *,$//;p}')
test -n "$dout"

# Drive D of the first lane_i register from it, which skips the queue read register
awk -v dout="$dout" '
    /^ *sg13g2_/ { inside = !done && ($2 ~ /lane_i\\?\[/) }
    inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" dout " )"); inside = 0; done = 1 }
    { print }
    END { if (!done) exit 1 }
' "$netlist" > "$netlist.fault"
mv "$netlist.fault" "$netlist"
echo "deliberate test bug: first lane_i register loaded from $dout" >&2
