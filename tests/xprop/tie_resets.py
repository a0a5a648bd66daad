#!/usr/bin/env python3
# =============================================================================
# tie_resets.py    Netlist copy with chosen flops' resets tied off
# =============================================================================
"""Usage: tie_resets.py NETLIST PATTERN --out FILE

PATTERN matches instance names, with * for anything."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()(.*?)(\);)", re.M | re.S)
RESET_PIN = re.compile(r"\.(RESETN|SETN)\(\s*[^()]*?\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("pattern")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = []
    pins = 0

    def tie(match):
        nonlocal pins
        name = match.group(4).lstrip("\\")
        body = match.group(6)
        if not fnmatch.fnmatchcase(name, args.pattern) or not RESET_PIN.search(body):
            return match.group(0)
        flops.append(name)
        body, count = RESET_PIN.subn(lambda pin: f".{pin.group(1)}(1'b1)", body)
        pins += count
        return match.group(0)[: match.start(6) - match.start(0)] + body + match.group(7)

    text = INSTANCE.sub(tie, text)
    if not flops:
        print(f"FAIL: no flop with an asynchronous reset matches {args.pattern} in {args.netlist}")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    for name in flops:
        print(f"reset tied off: {name}")
    print(f"{pins} reset pins of {len(flops)} flops tied high in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
