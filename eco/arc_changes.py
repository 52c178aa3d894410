#!/usr/bin/env python3
"""Arc delays of the worst paths at two Liberty revisions, side by side."""
import re
import sys

ROW = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
LIBRARY = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+library (setup|hold) time")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack")


def read_paths(name):
    paths = []
    with open(name) as handle:
        for line in handle:
            if line.startswith("path: "):
                kind, corner, start, end = line.split()[1:5]
                paths.append({"kind": kind, "corner": corner, "start": start, "end": end,
                              "arcs": {}, "order": [], "slack": None, "section": "launch"})
                continue
            if not paths:
                continue
            path = paths[-1]
            if "data arrival time" in line:
                path["section"] = "capture"
            match = ROW.match(line)
            if match:
                key = (path["section"], match.group(4), match.group(3))
                path["arcs"][key] = (float(match.group(1)), match.group(5))
                path["order"].append(key)
            match = LIBRARY.match(line)
            if match:
                key = ("capture", f"library {match.group(3)} time", "")
                path["arcs"][key] = (float(match.group(1)), "check")
                path["order"].append(key)
            match = SLACK.match(line)
            if match:
                path["slack"] = float(match.group(1))
    return paths


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: arc_changes.py OLD.rpt NEW.rpt ARCS_PER_PATH")
    old_paths = read_paths(sys.argv[1])
    new_paths = read_paths(sys.argv[2])
    count = int(sys.argv[3])
    if not new_paths or len(old_paths) != len(new_paths):
        sys.exit(f"arcs: FAIL, {len(old_paths)} paths at the old revision and {len(new_paths)} at the new one")
    failed = False
    for number, (old, new) in enumerate(zip(old_paths, new_paths), 1):
        if (old["start"], old["end"]) != (new["start"], new["end"]) or old["slack"] is None or new["slack"] is None:
            print(f"arcs: FAIL, path {number} is not the same path at both revisions or has no slack")
            failed = True
            continue
        check = "setup" if new["kind"] == "max" else "hold"
        print(f"path {number}: {check} at {new['corner']}, {new['start']} to {new['end']}")
        print(f"  slack {old['slack']:+.4f} ns at the old revision, {new['slack']:+.4f} ns at the new one, "
              f"change {new['slack'] - old['slack']:+.4f} ns")
        changes = []
        for key in new["order"]:
            if key in old["arcs"]:
                delta = new["arcs"][key][0] - old["arcs"][key][0]
                changes.append((abs(delta), delta, key, new["arcs"][key][1]))
        totals = {}
        for _, delta, (section, pin, _edge), _cell in changes:
            part = "check" if pin.startswith("library") else section
            totals[part] = totals.get(part, 0.0) + delta
        print("  " + ", ".join(f"{part} {totals.get(part, 0.0):+.4f} ns" for part in ("launch", "capture", "check")))
        missing = [key for key in new["order"] if key not in old["arcs"]]
        if missing:
            print(f"  {len(missing)} arcs have no counterpart at the old revision")
        for _, delta, (section, pin, edge), cell in sorted(changes, reverse=True)[:count]:
            print(f"  {delta:+.4f} ns  {section:7s} {pin} {edge} ({cell})")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
