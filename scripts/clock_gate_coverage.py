#!/usr/bin/env python3
# =============================================================================
# clock_gate_coverage.py    Clock-gate coverage of queue and buffer banks
# =============================================================================
"""Reads a flat netlist after the clock tree, traces each flop's clock net
to its root through the tree's net names (clknet_..._ROOT) and fails when a
flop of a listed bank is not clocked by a clock gate's output.  The gates
of the link clock mux are not counted as clock gates.  A line of the form
INSTANCE/PIN names clock pins of other cells, such as macros, that must be
driven by a clock gate's output.
Usage: clock_gate_coverage.py NETLIST BANKS"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
TREE_NET = re.compile(r"clknet_\w*?__(\w+)$")


def wildcard(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def tree_root(net):
    match = TREE_NET.match(net)
    return "_" + match.group(1) if match else net


def main():
    if len(sys.argv) != 3:
        print("usage: clock_gate_coverage.py NETLIST BANKS")
        return 2
    text = open(sys.argv[1]).read()
    patterns = [line.strip() for line in open(sys.argv[2])
                if line.strip() and not line.startswith("#")]

    gated_nets = set()
    flops = []
    cell_pins = []
    for cell, name, body in INSTANCE.findall(text):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        name = name.lstrip("\\")
        if cell.startswith("ICG") and not name.startswith("u_clkgen."):
            gated_nets.add(pins.get("GCLK", ""))
        elif re.match(r"(SDF|DFF)", cell):
            flops.append((name, pins.get("CLK", "")))
        for pin, net in pins.items():
            cell_pins.append((f"{name}/{pin}", net))
    if not flops:
        print("FAIL: no flop found in", sys.argv[1])
        return 1

    failed = False
    total_gated = 0
    for name, clock in flops:
        if clock in gated_nets or tree_root(clock) in gated_nets:
            total_gated += 1
    for pattern in patterns:
        match = wildcard(pattern).match
        candidates = cell_pins if "/" in pattern else flops
        members = [(name, clock) for name, clock in candidates if match(name)]
        if not members:
            print(f"FAIL {pattern}: matches no {'pin' if '/' in pattern else 'flop'}")
            failed = True
            continue
        ungated = [name for name, clock in members
                   if clock not in gated_nets and tree_root(clock) not in gated_nets]
        verdict = "FAIL" if ungated else "PASS"
        failed = failed or bool(ungated)
        print(f"{verdict} {pattern}: {len(members) - len(ungated)} of {len(members)} gated"
              + (f", first ungated {ungated[0]}" if ungated else ""))
    print(f"all flops: {total_gated} of {len(flops)} behind a clock gate "
          f"({100.0 * total_gated / len(flops):.1f} %)")
    print("FAIL: a listed bank has ungated flops" if failed else "PASS: every listed bank is gated")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
