#!/usr/bin/env python3
# =============================================================================
# eco_netlist.py    The logical netlist of a functional ECO
# =============================================================================
"""Apply an ECO plan to the released synthesized netlist.

Usage:
  eco_netlist.py --synth V --final V --plan PLAN --out V

The plan (from eco_map.py) names its nets in the released final netlist. The
released synthesized netlist lacks the nets that the layout added behind
buffers, so each such net is traced back through the buffers of the final
netlist to a driver that synthesis wrote, and that driver's net in the
synthesized netlist stands for it. A net that is not reached so, through
buffers alone, stops the script.

The result is the released synthesized netlist with the plan's gates and
registers added and the plan's sinks moved to the new nets. Gates take the
spare kinds' masters, registers their reference register's master and clock
net. Every other statement is written back unchanged.
"""

import argparse
import re
import sys

SPARE_KINDS = {
    "inv": "INVx2", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1",
    "nand3": "NAND3x1", "nor3": "NOR3x1", "aoi22": "AOI22x1", "oai22": "OAI22x1",
    "ao22": "AO22x1", "xor2": "XOR2x1", "or4": "OR4x1",
}
SUFFIX = "_ASAP7_75t_R"
# the layout swaps each register for its scan twin, the same function with
# scan_en low
SCAN_TWINS = {"SDFH": "DFFHQN"}
OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L")
BUFFER = re.compile(r"^(BUF|HB\dxp)")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\s]+)?)\s*\)")


def fail(message):
    print(f"eco_netlist: FAIL {message}")
    sys.exit(1)


def plain(name):
    """A name without Verilog's escape: \\a.b[3] -> a.b[3]."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def from_plan(name):
    """A plan's name, whose brackets the layout database escapes."""
    return name.replace("\\[", "[").replace("\\]", "]")


def verilog(name):
    """A name as Verilog writes it."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    if re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", name):
        return name
    return f"\\{name} "


class Netlist:
    """A flat gate-level module read as statements."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        end = text.rfind("endmodule")
        if end < 0:
            fail(f"{path}: no endmodule")
        self.path = path
        self.head = text[:end]
        self.tail = text[end:]
        self.statements = self.head.split(";")
        self.instances = {}
        self.wires = set()
        for index, statement in enumerate(self.statements):
            words = statement.split()
            if not words or words[0] in ("module", "assign"):
                continue
            if words[0] in ("wire", "input", "output", "inout"):
                self.wires.add(plain(words[-1]))
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            master, name, body = match.groups()
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            self.instances[plain(name)] = (index, master, pins)
        self.drivers = {}
        for name, (_, master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS and net:
                    self.drivers[net] = (name, pin)

    def connect(self, name, pin, net):
        """Move PIN of instance NAME onto NET, in place."""
        index, master, pins = self.instances[name]
        statement = self.statements[index]
        pattern = re.compile(r"(\.%s\s*\()\s*(?:\\\S+\s*|[^()\s]+)?\s*(\))" % re.escape(pin))
        replaced, count = pattern.subn(lambda m: m.group(1) + verilog(net) + m.group(2), statement)
        if count != 1:
            fail(f"{self.path}: pin {name}/{pin} found {count} times")
        self.statements[index] = replaced
        pins[pin] = net


def function(master):
    """A master's kind without its drive and threshold: NAND2xp5_ASAP7_75t_SL -> NAND2."""
    match = re.match(r"^(.+?)x(?:p?\d+)[a-z]*(?:_ASAP7_75t_[A-Z]+)?$", master)
    kind = match.group(1) if match else master
    return SCAN_TWINS.get(kind, kind)


def read_plan(path):
    gates, flops, sinks = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "gate":
                gates.append((words[1], words[2], dict(word.split("=", 1) for word in words[3:])))
            elif words[0] == "flop":
                flops.append((from_plan(words[1]), from_plan(words[2]), words[3]))
            elif words[0] == "sink":
                sinks.append((from_plan(words[1]), words[2], words[3]))
            else:
                fail(f"{path}:{number}: unknown line '{line.strip()}'")
    return gates, flops, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    synth = Netlist(arguments.synth)
    final = Netlist(arguments.final)
    gates, flops, sinks = read_plan(arguments.plan)
    if not gates and not flops and not sinks:
        fail(f"{arguments.plan}: an empty plan")

    def released(net):
        """The synthesized net that the final netlist's NET carries."""
        seen = []
        current = net
        while True:
            seen.append(current)
            if current not in final.drivers:
                if current in synth.wires and current not in synth.drivers:
                    return current          # a port or an undriven net of both
                fail(f"net {net}: no driver in the final netlist")
            inst, pin = final.drivers[current]
            if inst in synth.instances:
                master = synth.instances[inst][1]
                if function(master) != function(final.instances[inst][1]):
                    fail(f"net {net}: {inst} is {master} in the synthesized netlist and "
                         f"{final.instances[inst][1]} in the final one")
                synth_net = synth.instances[inst][2].get(pin)
                if not synth_net:
                    fail(f"net {net}: {inst}/{pin} is unconnected in the synthesized netlist")
                trail = " <- ".join(seen)
                print(f"eco_netlist: old {net} is {synth_net} ({inst}/{pin}, {master}; {trail})")
                return synth_net
            master = final.instances[inst][1]
            if not BUFFER.match(master) or "A" not in final.instances[inst][2]:
                fail(f"net {net}: driven by {inst} ({master}), which synthesis did not write and which is no buffer")
            current = final.instances[inst][2]["A"]
            if len(seen) > 64:
                fail(f"net {net}: more than 64 buffers")

    added = []
    new_nets = set()

    def net_of(reference):
        kind, _, name = reference.partition(":")
        name = from_plan(name)
        if kind == "old":
            return released(plain(name))
        if kind == "new":
            new_nets.add(plain(name))
            return plain(name)
        if kind == "flop":
            return flop_net[plain(name)]
        fail(f"reference {reference}: unknown kind")

    # registers: the reference's master and clock, the output QN on a net of its own
    flop_net = {}
    for name, reference, _ in flops:
        if name in synth.instances:
            fail(f"register {name} is already in the synthesized netlist")
        if reference not in synth.instances:
            fail(f"reference register {reference} is not in the synthesized netlist")
        flop_net[name] = "eco_net_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
        new_nets.add(flop_net[name])
    for name, reference, d_reference in flops:
        _, master, pins = synth.instances[reference]
        if set(pins) != {"CLK", "D", "QN"}:
            fail(f"reference register {reference} ({master}) has pins {sorted(pins)}, not CLK, D and QN")
        added.append((master, name, {"CLK": pins["CLK"], "D": net_of(d_reference), "QN": flop_net[name]}))

    for name, kind, pins in gates:
        if kind not in SPARE_KINDS:
            fail(f"gate {name}: kind {kind} has no master")
        if name in synth.instances:
            fail(f"gate {name} is already in the synthesized netlist")
        added.append((SPARE_KINDS[kind] + SUFFIX, name, {pin: net_of(ref) for pin, ref in pins.items()}))

    for inst, pin, reference in sinks:
        if inst not in synth.instances:
            fail(f"sink {inst}/{pin} is not in the synthesized netlist")
        if pin not in synth.instances[inst][2]:
            fail(f"sink {inst}/{pin}: no such pin in the synthesized netlist")
        synth.connect(inst, pin, net_of(reference))

    clash = new_nets & synth.wires
    if clash:
        fail(f"new nets already in the synthesized netlist: {sorted(clash)[:5]}")

    body = ";".join(synth.statements)
    lines = ["", "  // functional ECO, from the plan by scripts/eco_netlist.py"]
    lines += [f"  wire {verilog(net)};" for net in sorted(new_nets)]
    for master, name, pins in added:
        connections = ", ".join(f".{pin}({verilog(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {verilog(name)} ({connections});")
    with open(arguments.out, "w") as handle:
        handle.write(body.rstrip() + "\n" + "\n".join(lines) + "\n" + synth.tail)
    print(f"eco_netlist: {len(added)} cells added ({len(flops)} registers), {len(sinks)} pins moved, "
          f"{len(new_nets)} new nets, written to {arguments.out}")


if __name__ == "__main__":
    main()
