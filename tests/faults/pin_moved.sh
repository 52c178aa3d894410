#!/bin/sh
# Deliberate test bug: one signal pin of a LEF abstract moves by one Metal2 track (0.48 um)
# Usage: pin_moved.sh IN_LEF OUT_LEF [PIN]
set -eu
pin=${3:-ahb_haddr[0]}
awk -v pin="$pin" '
    $1 == "PIN" && $2 == pin { inside = 1 }
    inside && $1 == "RECT" && !done { $2 = sprintf("%.2f", $2 + 0.48); $4 = sprintf("%.2f", $4 + 0.48); done = 1; $0 = "        " $0 }
    inside && $1 == "END" && $2 == pin { inside = 0 }
    { print }
    END {
        if (!done) exit 1
        print "deliberate test bug: pin " pin " moved by 0.48 um" > "/dev/stderr"
    }
' "$1" > "$2"
