#!/usr/bin/env python3
# =============================================================================
# find_link_clock.py    Link clock net of a netlist, as a tap
# =============================================================================

import argparse
import re
import sys

NET_NAMES = ("u_clkgen.clk_link", "u_clkgen/clk_link", "clk_link")
MUX_OUTPUT = "u_clkgen.u_link_or.u_or2"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def find(text):
    declared = set()
    for match in re.finditer(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M):
        declared.add(match.group(1).lstrip("\\"))
    for name in NET_NAMES:
        if name in declared:
            return name, f"net {name}"

    # Where synthesis renamed the net, the OR cell of the mux drives it
    pattern = r"^\s*\w+\s+" + re.escape("\\" + MUX_OUTPUT) + r"\s+\((.*?)\);"
    match = re.search(pattern, text, re.S | re.M)
    if match is None:
        return None, None
    pin = re.search(r"\.Y\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(1))
    if pin is None:
        return None, None
    name = pin.group(1).strip().lstrip("\\")
    return name, f"net {name} on {MUX_OUTPUT}/Y"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        name, where = find(handle.read())
    if name is None:
        print(f"{args.netlist}: no link clock net and no {MUX_OUTPUT}", file=sys.stderr)
        return 1
    print(f"link clock: {where}")

    with open(args.out, "w") as handle:
        handle.write(
            "// link clock tap, written from " + args.netlist + "\n"
            "module link_clock_tap (\n"
            "  output logic clk\n"
            ");\n"
            "\n"
            f"  assign clk = bench.dut.{escaped(name)};\n"
            "\n"
            "endmodule\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
