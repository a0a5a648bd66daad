#!/usr/bin/env python3
# =============================================================================
# power_windows.py    Power of a netlist over a bench run's window
# =============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

# Each macro instance counts at its Liberty power plus this, as at sign-off
MACRO_ADDER_MW = 1.5

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
WINDOW_LINE = re.compile(rf"^FIGURE power_window_(start|end)_ns ({NUMBER})$")
SAIF_NET = re.compile(r"^\((\S+)((?: \((?:T0|T1|TX|TC|IG) \d+\))+)\)$")
SAIF_FIELD = re.compile(r"\((T0|T1|TX|TC|IG) (\d+)\)")
SAIF_HEADER = re.compile(r'^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DATE|DIVIDER)\b[^()]*\)$')
SCALES_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
POWER_ROW = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+({NUMBER})\s+({NUMBER})\s+"
                       rf"({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")
POWER_SHARES = re.compile(r"^\s+[\d.]+%\s+[\d.]+%\s+[\d.]+%$")
POWER_FRAME = re.compile(r"^(Group\s+Internal\s+Switching\s+Leakage\s+Total|\s+Power\s+Power\s+Power\s+Power \(Watts\)|-+)$")
TIMER_LINE = re.compile(r"^(pins|drivers|macros)((?: \d+)+)$")
TIMER_COUNTS = {"pins": 2, "drivers": 2, "macros": 1}


def fail(message):
    sys.exit(f"power_windows: {message}")


def read_window(path):
    text = Path(path).read_text().split()
    if len(text) != 2 or not all(word.isdigit() for word in text):
        fail(f"{path} holds no window in ps")
    start, end = (int(word) for word in text)
    return start, end


# -----------------------------------------------------------------------------
# Window of the bench run
# -----------------------------------------------------------------------------

def window(arguments):
    if arguments.whole:
        duration_ps, _ = read_saif(arguments.whole, arguments.scope.split("/"))
        Path(arguments.out).write_text(f"0 {duration_ps}\n")
        print(f"whole run, 0 to {duration_ps / 1000:.3f} ns, in {arguments.whole}")
        return
    found = {}
    with open(arguments.log, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if not line.startswith("FIGURE power_window_"):
                continue
            match = WINDOW_LINE.match(line)
            if not match:
                fail(f"unparsed line {number} of {arguments.log}: {line}")
            edge = match.group(1)
            if edge in found:
                fail(f"two FIGURE power_window_{edge}_ns lines in {arguments.log}")
            found[edge] = float(match.group(2))
    for edge in ("start", "end"):
        if edge not in found:
            fail(f"no FIGURE power_window_{edge}_ns line in {arguments.log}")
    start = round(found["start"] * 1000)
    end = round(found["end"] * 1000)
    if end <= start:
        fail(f"empty window in {arguments.log}: it ends at {found['end']} ns, not after its start at {found['start']} ns")
    Path(arguments.out).write_text(f"{start} {end}\n")
    print(f"window {start / 1000:.3f} to {end / 1000:.3f} ns ({(end - start) / 1000:.3f} ns) in {arguments.log}")


# -----------------------------------------------------------------------------
# Activity of the DUT's nets
# -----------------------------------------------------------------------------

def read_saif(path, scope):
    """Duration in ps and {net: fields} of the nets directly under scope."""
    stack = []
    nets = {}
    duration = scale = None
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            line = line.strip()
            if not line:
                continue
            if line == ")":
                if not stack:
                    fail(f"unbalanced line {number} of {path}")
                stack.pop()
                continue
            if line in ("(SAIFILE", "(NET", "(PORT"):
                stack.append(line[1:])
                continue
            if line.startswith("(INSTANCE "):
                stack.append(("INSTANCE", line.split(None, 1)[1]))
                continue
            match = re.match(r"^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$", line)
            if match:
                scale = int(match.group(1)) * SCALES_PS[match.group(2)]
                continue
            match = re.match(r"^\(DURATION (\d+)\)$", line)
            if match:
                duration = int(match.group(1))
                continue
            if SAIF_HEADER.match(line):
                continue
            match = SAIF_NET.match(line)
            if not match or not stack or stack[-1] not in ("NET", "PORT"):
                fail(f"unparsed line {number} of {path}: {line}")
            path_here = [entry[1] for entry in stack if isinstance(entry, tuple)]
            if path_here == scope:
                nets[match.group(1)] = {key: int(value) for key, value in SAIF_FIELD.findall(match.group(2))}
    if stack:
        fail(f"{path} ends inside {stack[-1]}")
    if duration is None or scale is None:
        fail(f"{path} has no DURATION or TIMESCALE")
    if not nets:
        fail(f"{path} has no net under {'/'.join(scope)}")
    return round(duration * scale), nets


def activity(arguments):
    scope = arguments.scope.split("/")
    duration_ps, nets = read_saif(arguments.saif, scope)
    start, end = read_window(arguments.window)
    if duration_ps != end - start:
        fail(f"{arguments.saif} covers {duration_ps} ps, the window {start} to {end} ps")

    # The second run must repeat the first up to the window's start
    if arguments.same_start:
        with open(arguments.same_start, errors="replace") as log:
            starts = [WINDOW_LINE.match(line.rstrip("\n")) for line in log
                      if line.startswith("FIGURE power_window_start_ns")]
        if len(starts) != 1 or not starts[0] or round(float(starts[0].group(2)) * 1000) != start:
            fail(f"{arguments.same_start} does not start its window at {start / 1000:.3f} ns as the first run did")

    # A net that was unknown throughout has no activity to give
    written = unknown = 0
    with open(arguments.out, "w") as table:
        for name, fields in nets.items():
            high, low = fields.get("T1", 0), fields.get("T0", 0)
            if high + low == 0:
                unknown += 1
                continue
            density = fields.get("TC", 0) / (duration_ps / 1000)
            table.write(f"{name.replace(chr(92), '')} {density:.6g} {high / (high + low):.6g}\n")
            written += 1
    print(f"activity of {written} nets over {duration_ps / 1000:.3f} ns, {unknown} unknown throughout")


# -----------------------------------------------------------------------------
# Timer's figures
# -----------------------------------------------------------------------------

def read_timer(path):
    groups = {}
    counts = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = TIMER_LINE.match(line)
            if match and len(match.group(2).split()) == TIMER_COUNTS[match.group(1)]:
                counts[match.group(1)] = [int(value) for value in match.group(2).split()]
                continue
            match = POWER_ROW.match(line)
            if match:
                groups[match.group(1)] = [float(value) * 1e3 for value in match.group(2, 3, 4, 5)]
                continue
            if POWER_FRAME.match(line) or POWER_SHARES.match(line):
                continue
            fail(f"unparsed line {number} of {path}: {line}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups:
            fail(f"no {group} row in {path}")
    for name in TIMER_COUNTS:
        if name not in counts:
            fail(f"no {name} line in {path}")
    return groups, counts


def report(arguments):
    groups, counts = read_timer(arguments.timer)
    start, end = read_window(arguments.window)
    pins, annotated = counts["pins"]
    drivers, wireless = counts["drivers"]
    macros = counts["macros"][0]
    if pins == 0:
        fail(f"no pin in {arguments.timer}")
    share = 100.0 * annotated / pins
    if share < arguments.min_pins_pct:
        fail(f"activity on {annotated} of {pins} pins ({share:.2f}%), {arguments.min_pins_pct:g}% needed")
    if drivers == 0 or 100.0 * wireless / drivers > arguments.max_wireless_pct:
        fail(f"{wireless} of {drivers} drivers without parasitics, at most {arguments.max_wireless_pct:g}% allowed")

    total = groups["Total"]
    figures = {
        "power_mw": total[3] + MACRO_ADDER_MW * macros,
        "internal_power_mw": total[0],
        "switching_power_mw": total[1],
        "leakage_power_mw": total[2],
        "clock_power_mw": groups["Clock"][3],
        "sequential_power_mw": groups["Sequential"][3],
        "combinational_power_mw": groups["Combinational"][3],
        "macro_power_mw": groups["Macro"][3] + MACRO_ADDER_MW * macros,
    }
    parts = sum(figures[name] for name in FIGURES[4:])
    if abs(parts - figures["power_mw"]) > 1e-6 * max(1.0, figures["power_mw"]):
        fail(f"the groups in {arguments.timer} add up to {parts:.6f} mW, the total to {figures['power_mw']:.6f} mW")

    record = {
        "design": arguments.design,
        "run": arguments.run,
        "span": arguments.span,
        "window_start_ns": start / 1000,
        "window_end_ns": end / 1000,
        "pins": pins,
        "annotated_pins": annotated,
        "macros": macros,
        "figures": figures,
    }
    Path(arguments.json).write_text(json.dumps(record, indent=2) + "\n")
    with open(arguments.csv, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["design", "run", "figure", "value"])
        writer.writerow([arguments.design, arguments.run, "window_start_ns", f"{start / 1000:.3f}"])
        writer.writerow([arguments.design, arguments.run, "window_end_ns", f"{end / 1000:.3f}"])
        writer.writerow([arguments.design, arguments.run, "annotated_pins_pct", f"{share:.2f}"])
        for name in FIGURES:
            writer.writerow([arguments.design, arguments.run, name, f"{figures[name]:.4f}"])

    label = f"power {arguments.design} {arguments.run}"
    lines = [f"{label} window_ns {start / 1000:.3f} {end / 1000:.3f}",
             f"{label} annotated_pins {annotated} {pins} {share:.2f}%"]
    lines += [f"{label} {name} {figures[name]:.4f}" for name in FIGURES]
    Path(arguments.text).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# -----------------------------------------------------------------------------
# Comparisons
# -----------------------------------------------------------------------------

def load(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return json.loads(path.read_text())


def compare(arguments):
    missed = []
    for target in arguments.targets:
        run, limit = target.split(":")
        base = load(Path(arguments.base) / run / "power.json")
        candidate = load(Path(arguments.candidate) / run / "power.json")
        print(f"{run}: {base['design']} over {base['window_start_ns']:.3f} to {base['window_end_ns']:.3f} ns, "
              f"{candidate['design']} over {candidate['window_start_ns']:.3f} to {candidate['window_end_ns']:.3f} ns")
        print(f"  {'figure':<24} {'base mW':>10} {'new mW':>10} {'ratio':>8}")
        for name in FIGURES:
            old, new = base["figures"][name], candidate["figures"][name]
            ratio = f"{100.0 * new / old:7.1f}%" if old else "      -"
            print(f"  {name:<24} {old:10.3f} {new:10.3f} {ratio}")
        ratio = 100.0 * candidate["figures"]["power_mw"] / base["figures"]["power_mw"]
        verdict = "met" if ratio <= float(limit) else "MISSED"
        print(f"  target {run}: {ratio:.1f}% of {base['design']}, at most {limit}%, {verdict}")
        if ratio > float(limit):
            missed.append(run)
    if missed:
        fail(f"targets missed: {' '.join(missed)}")


def method(arguments):
    result = load(arguments.result)
    signoff = load(arguments.signoff).get("figures", {})
    for name in FIGURES:
        if name not in signoff:
            fail(f"no {name} in {arguments.signoff}")
    print(f"  {'figure':<24} {'script mW':>10} {'sign-off mW':>12} {'ratio':>8}")
    for name in FIGURES:
        ours, theirs = result["figures"][name], signoff[name]
        print(f"  {name:<24} {ours:10.3f} {theirs:12.3f} {100.0 * ours / theirs:7.2f}%")
    gap = 100.0 * (result["figures"]["power_mw"] / signoff["power_mw"] - 1)
    if abs(gap) > arguments.tolerance_pct:
        fail(f"total {result['figures']['power_mw']:.3f} mW is {gap:+.2f}% off sign-off's {signoff['power_mw']:.3f} mW, "
             f"{arguments.tolerance_pct:g}% allowed")
    print(f"method: total {gap:+.3f}% off sign-off, within {arguments.tolerance_pct:g}%")


def main():
    parser = argparse.ArgumentParser(prog="power_windows.py")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("window")
    step.add_argument("log")
    step.add_argument("--out", required=True)
    step.add_argument("--whole", metavar="SAIF")
    step.add_argument("--scope", default="ll_port_tb/dut")
    step.set_defaults(action=window)

    step = steps.add_parser("activity")
    step.add_argument("saif")
    step.add_argument("--window", required=True)
    step.add_argument("--scope", required=True)
    step.add_argument("--same-start", metavar="LOG")
    step.add_argument("--out", required=True)
    step.set_defaults(action=activity)

    step = steps.add_parser("report")
    step.add_argument("timer")
    step.add_argument("--window", required=True)
    step.add_argument("--design", required=True)
    step.add_argument("--run", required=True)
    step.add_argument("--span", choices=("window", "run"), default="window")
    step.add_argument("--min-pins-pct", type=float, default=95.0)
    step.add_argument("--max-wireless-pct", type=float, default=5.0)
    step.add_argument("--json", required=True)
    step.add_argument("--csv", required=True)
    step.add_argument("--text", required=True)
    step.set_defaults(action=report)

    step = steps.add_parser("compare")
    step.add_argument("--base", required=True)
    step.add_argument("--candidate", required=True)
    step.add_argument("targets", nargs="+")
    step.set_defaults(action=compare)

    step = steps.add_parser("method")
    step.add_argument("result")
    step.add_argument("signoff")
    step.add_argument("--tolerance-pct", type=float, default=1.0)
    step.set_defaults(action=method)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
