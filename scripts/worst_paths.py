#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner in a sign-off timing folder."""

import pathlib
import re
import sys


def paths(report):
    """Yield (group, startpoint, endpoint, slack) for every path in an OpenSTA report."""
    text = report.read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if start and end and group and slack:
            yield group.group(1).strip(), start.group(1), end.group(1), float(slack.group(1))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py SIGNOFF_TIMING_FOLDER")
    folder = pathlib.Path(sys.argv[1])
    rows = []
    for mode in sorted(path for path in folder.iterdir() if path.is_dir()):
        for corner in sorted(path for path in mode.iterdir() if path.is_dir()):
            for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                report = corner / name
                if not report.exists():
                    sys.exit(f"worst_paths: {report} is missing")
                found = list(paths(report))
                if not found:
                    sys.exit(f"worst_paths: no path parsed in {report}")
                group, start, end, slack = min(found, key=lambda item: item[3])
                rows.append((mode.name, corner.name, check, f"{slack:.4f}", group, start, end))
    if not rows:
        sys.exit(f"worst_paths: no mode folder in {folder}")

    # Print an RST table
    headers = ("Mode", "Corner", "Check", "Slack (ns)", "Group", "Startpoint", "Endpoint")
    widths = [max(len(str(row[index])) for row in rows + [headers]) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(str(value).ljust(width) for value, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
