#!/bin/sh
# Deliberate test bug: a pass-through register gets the core reset
set -eu

netlist=${1:-$(make -s --no-print-directory check-netlist | tail -n 1)}

# Connect RESET_B of the first stage of cube_in_data[5] to core_rst_n
awk '
    /^ *sg13g2_/ { inside = ($2 ~ /stage1_data\\?\[5\\?\]/) }
    inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(core_rst_n)"); inside = 0; done = 1 }
    { print }
    END { if (!done) exit 1 }
' "$netlist" > "$netlist.fault"
mv "$netlist.fault" "$netlist"
echo "deliberate test bug: stage 1 of cube_in_data[5] reset by core_rst_n" >&2
