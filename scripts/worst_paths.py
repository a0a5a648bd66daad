#!/usr/bin/env python3
# =============================================================================
# worst_paths.py    Worst timing paths from the sign-off reports
# =============================================================================

import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def parse(report):
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"worst_paths: no path in {report}")
    paths = []
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack):
            sys.exit(f"worst_paths: a path in {report} has no endpoint, group or slack")
        stages = []
        for line in block.split("data arrival time")[0].splitlines():
            match = ROW.match(line)
            if match:
                stages.append((float(match.group(2)), match.group(4), match.group(5)))
        if not stages:
            sys.exit(f"worst_paths: a path in {report} has no stage")
        delay, pin, cell = max(stages)
        paths.append((float(slack.group(1)), start, end.group(1), group.group(1).strip(), delay, pin, cell))
    return sorted(paths)


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--by-clock"]
    if len(arguments) != 2:
        sys.exit("usage: worst_paths.py TIMING_DIR COUNT [--by-clock]")
    timing = Path(arguments[0])
    count = int(arguments[1])
    by_clock = "--by-clock" in sys.argv
    for mode, corner, check in (("full", "SS", "setup"), ("reduced", "SS", "setup"),
                                ("shift", "SS", "setup"), ("full", "FF", "hold"),
                                ("reduced", "FF", "hold"), ("shift", "FF", "hold")):
        report = timing / mode / corner / f"{check}.rpt"
        if not report.is_file():
            sys.exit(f"worst_paths: {report} is missing")
        print(f"{check} {mode} {corner}")
        paths = parse(report)
        if by_clock:
            groups = {}
            for path in paths:
                groups.setdefault(path[3], []).append(path)
            paths = [path for group in sorted(groups) for path in groups[group][:count]]
        else:
            paths = paths[:count]
        for slack, start, end, group, delay, pin, cell in paths:
            print(f"  {slack * 1000:7.1f} ps  {start} -> {end}  [{group}]  largest stage {pin} ({cell}) {delay * 1000:.1f} ps")


if __name__ == "__main__":
    main()
