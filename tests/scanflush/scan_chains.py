#!/usr/bin/env python3
# =============================================================================
# scan_chains.py    Scan chains of a netlist, traced from its ports
# =============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def cell_kind(master):
    if master.startswith("SDF"):
        return "scan"
    if master.startswith(("INV", "CKINV")):
        return "inv"
    if master.startswith(("BUF", "HB")):
        return "buf"
    return "other"


class Netlist:
    def __init__(self, text):
        self.text = text
        self.loads = {}
        self.pins = {}
        self.master = {}
        self.span = {}
        self.scan_cells = 0
        for match in INSTANCE.finditer(text):
            master, name = match.group(1), net_name(match.group(2))
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            self.master[name] = master
            self.pins[name] = {}
            if cell_kind(master) == "scan":
                self.scan_cells += 1
            for pin in PIN.finditer(match.group(3)):
                net = net_name(pin.group(2))
                start = match.start(3) + pin.start(2)
                self.pins[name][pin.group(1)] = net
                self.span[(name, pin.group(1))] = (start, match.start(3) + pin.end(2))
                self.loads.setdefault(net, []).append((name, pin.group(1)))
        for match in ASSIGN.finditer(text):
            target, source = net_name(match.group(1)), net_name(match.group(2))
            self.loads.setdefault(source, []).append(("=" + target, "A"))
            self.pins["=" + target] = {"A": source, "Y": target}
            self.master["=" + target] = "BUF_ASSIGN"

    # Scan flop SI pins and the chain's scan_out behind a net, reached
    # through buffers and inverters alone
    def next_stage(self, net, port):
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, inversions = queue.pop(0)
            if current == port:
                found.append(("port", port, inversions))
            for inst, pin in self.loads.get(current, []):
                kind = cell_kind(self.master[inst])
                if kind == "scan" and pin == "SI":
                    found.append(("flop", inst, inversions))
                elif kind in ("buf", "inv") and pin == "A":
                    output = self.pins[inst].get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + (kind == "inv")))
        return found

    def trace(self, index):
        port = f"scan_out[{index}]"
        net = f"scan_in[{index}]"
        flops = []
        inverters = 0
        while True:
            found = self.next_stage(net, port)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                names = ", ".join(item[1] for item in found) or "nothing"
                raise SystemExit(f"chain {index}: after {where} the path reaches {names}")
            kind, name, inversions = found[0]
            inverters += inversions
            if kind == "port":
                return flops, inverters
            if name in flops:
                raise SystemExit(f"chain {index}: loops back to {name}")
            flops.append(name)
            net = self.pins[name]["QN"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True, help="chain list for the testbench")
    parser.add_argument("--bypass", type=int, help="write a copy with one flop of this chain skipped")
    parser.add_argument("--bypass-out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = Netlist(handle.read())

    # Each SDFH inverts from SI to QN, so the flop count joins the inverters
    chains = []
    for index in range(args.chains):
        flops, inverters = netlist.trace(index)
        chains.append((index, flops, inverters))
        print(f"chain {index}: {len(flops)} flops, {inverters} inverters, from {flops[0]} to {flops[-1]}")
    on_chains = sum(len(flops) for _, flops, _ in chains)
    print(f"scan flops on chains: {on_chains} of {netlist.scan_cells}")

    with open(args.out, "w") as handle:
        for index, flops, inverters in chains:
            handle.write(f"{index} {len(flops)} {(len(flops) + inverters) % 2}\n")

    # As a stitching fault, the successor of the middle flop takes its SI
    # from the middle flop's own SI net
    if args.bypass is not None:
        _, flops, _ = chains[args.bypass]
        middle = len(flops) // 2
        skipped, successor = flops[middle], flops[middle + 1]
        start, end = netlist.span[(successor, "SI")]
        source_start, source_end = netlist.span[(skipped, "SI")]
        source = netlist.text[source_start:source_end]
        text = netlist.text[:start] + source + netlist.text[end:]
        with open(args.bypass_out, "w") as handle:
            handle.write(text)
        print(f"chain {args.bypass}: {skipped} bypassed in {args.bypass_out}")


if __name__ == "__main__":
    sys.exit(main())
