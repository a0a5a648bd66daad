#!/usr/bin/env python3
# =============================================================================
# eco_map.py    Logic comparison and spare mapping of a functional ECO
# =============================================================================
"""Functional ECO: compare a patched netlist with the released one, and map
the new logic onto spare kinds.

Usage:
  eco_map.py compare --libs FILES --patched V --released V --def DEF --out DIR
  eco_map.py plan    --libs FILES --mapped V --out DIR
  eco_map.py check   --libs FILES --patched V --released V --out DIR

compare writes DIR/logic.v (the new logic between the frontier and the
changed sinks), DIR/compare.json and DIR/dont_use.f (every library cell but
the spare kinds). plan reads the mapped logic and writes DIR/plan.txt for the
layout. check compares the patched netlist with the ECO's netlist by
signature and fails on any difference.
"""

import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

import numpy as np

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

WORDS = 128                      # 8192 patterns, half uniform, half biased
STRONG = 16                      # ones and zeros a frontier net must show
CONSTANTS = {"scan_en": 0, "scan_mode": 0}
IGNORED_PORTS = ("scan_out",)     # tied in the RTL, stitched in layout
SPARE_KINDS = {
    "inv": "INVx2", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1",
    "nand3": "NAND3x1", "nor3": "NOR3x1", "aoi22": "AOI22x1", "oai22": "OAI22x1",
    "ao22": "AO22x1", "xor2": "XOR2x1", "or4": "OR4x1", "sdfh": "SDFHx1",
    "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
SPARE_SUFFIX = "_ASAP7_75t_R"
SPARE_PREFIX = "spare_g"
REGISTER_MASTERS = ("DFFHQN", "SDFH")


def fail(message):
    print(f"eco_map: FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Expr:
    """Boolean function of a Liberty pin as a small tree."""

    def __init__(self, op, args=(), name=None):
        self.op, self.args, self.name = op, list(args), name

    def names(self):
        if self.op == "var":
            return {self.name}
        found = set()
        for arg in self.args:
            found |= arg.names()
        return found

    def numpy(self, env):
        if self.op == "var":
            return env[self.name]
        if self.op == "const":
            return env["#1"] if self.name == "1" else env["#0"]
        values = [arg.numpy(env) for arg in self.args]
        if self.op == "not":
            return ~values[0]
        result = values[0]
        for value in values[1:]:
            if self.op == "and":
                result = result & value
            elif self.op == "or":
                result = result | value
            else:
                result = result ^ value
        return result

    def verilog(self, env):
        if self.op == "var":
            return env[self.name]
        if self.op == "const":
            return "1'b" + self.name
        if self.op == "not":
            return "~(" + self.args[0].verilog(env) + ")"
        joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[self.op]
        return "(" + joiner.join(arg.verilog(env) for arg in self.args) + ")"


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = Expr("not", [primary()])
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = Expr("const", name=token)
        else:
            node = Expr("var", name=token)
        while peek() == "'":
            take()
            node = Expr("not", [node])
        return node

    def parse_and():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = Expr("and", [node, primary()])
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = Expr("xor", [node, parse_and()])
        return node

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = Expr("or", [node, parse_xor()])
        return node

    return parse_or()


def read_liberty(path):
    """Cells with their pins' directions and output functions."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    cell = None
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*);?|\}', text):
        if match.group(1):
            group, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((group, argument))
            if group == "cell":
                cell = {"pins": {}, "sequential": False}
                cells[argument] = cell
            elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                cell["pins"][argument] = {"direction": None, "function": None, "bus": group == "bus"}
            elif cell is not None and group in ("ff", "latch", "statetable"):
                cell["sequential"] = True
        elif match.group(3):
            if cell is None or len(stack) < 2:
                continue
            attribute, value = match.group(3), match.group(4).strip().strip('"')
            if attribute == "clock_gating_integrated_cell":
                cell["sequential"] = True
            if len(stack) == 3 and stack[2][0] in ("pin", "bus") and attribute in ("direction", "function"):
                cell["pins"][stack[2][1]][attribute] = value
        else:
            if stack:
                group, _ = stack.pop()
                if group == "cell":
                    cell = None
    return cells


def load_libraries(files, cache=None):
    if cache and os.path.exists(cache):
        with open(cache) as handle:
            raw = json.load(handle)
    else:
        raw = {}
        for path in files:
            raw.update(read_liberty(path))
        if cache:
            with open(cache, "w") as handle:
                json.dump(raw, handle)
    library = {}
    for name, cell in raw.items():
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = {pin: data["function"] for pin, data in cell["pins"].items() if data["direction"] == "output"}
        combinational = not cell["sequential"] and outputs and all(
            function and set(parse_function(function).names()) <= set(inputs) for function in outputs.values())
        library[name] = {
            "inputs": inputs,
            "outputs": list(outputs),
            "box": not combinational,
            "functions": {pin: parse_function(f) for pin, f in outputs.items()} if combinational else {},
        }
    return library


# -----------------------------------------------------------------------------
# Verilog netlists
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def db_name(token, escaped):
    """Names as the layout database keeps them: brackets of escaped names are escaped."""
    return token.replace("[", "\\[").replace("]", "\\]") if escaped else token


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.ports = {}             # bit net: direction
        self.instances = {}         # name: (master, {pin: [bit nets]})
        self.assigns = []           # (bit, bit)
        self.widths = {}
        self.read(path, library)

    def read(self, path, library):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = []
        for match in TOKEN.finditer(text):
            if match.group(1) is not None:
                tokens.append(("id", db_name(match.group(1), True)))
            elif match.group(2) is not None:
                tokens.append(("id", match.group(2)))
            elif match.group(3) is not None:
                tokens.append(("const", match.group(3)))
            elif match.group(4) is not None:
                tokens.append(("num", match.group(4)))
            else:
                tokens.append(("sym", match.group(5)))
        self.tokens = tokens
        self.position = 0
        statements = self.statements()
        for words in statements:
            head = words[0][1]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "inout", "wire"):
                self.declare(words)
            elif head == "assign":
                equal = next(i for i, w in enumerate(words) if w == ("sym", "="))
                left = self.expand(words[1:equal])
                right = self.expand(words[equal + 1:])
                for bit_left, bit_right in zip(left, right):
                    self.assigns.append((bit_left, bit_right))
            else:
                self.instance(words, library)

    def statements(self):
        current, result, depth = [], [], 0
        for token in self.tokens:
            if token == ("sym", ";") and depth == 0:
                if current:
                    result.append(current)
                current = []
                continue
            if token[1] == "endmodule" and depth == 0:
                continue
            if token == ("sym", "("):
                depth += 1
            elif token == ("sym", ")"):
                depth -= 1
            current.append(token)
        return result

    def declare(self, words):
        direction = words[0][1]
        rest = words[1:]
        width = None
        if rest and rest[0] == ("sym", "["):
            msb, lsb = int(rest[1][1]), int(rest[3][1])
            width = (msb, lsb)
            rest = rest[5:]
        for kind, name in rest:
            if kind != "id":
                continue
            self.widths[name] = width
            if direction != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = direction

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expand(self, words):
        """An expression of a port connection as its bits, MSB first."""
        bits = []
        index = 0
        while index < len(words):
            kind, value = words[index]
            if kind == "sym" and value in "{},":
                index += 1
                continue
            if kind == "const":
                size, digits = value.split("'")
                number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
                bits += ["#1" if number >> shift & 1 else "#0" for shift in range(int(size) - 1, -1, -1)]
                index += 1
                continue
            if index + 1 < len(words) and words[index + 1] == ("sym", "["):
                if words[index + 3] == ("sym", ":"):
                    msb, lsb = int(words[index + 2][1]), int(words[index + 4][1])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
                    index += 6
                else:
                    bits.append(f"{value}[{words[index + 2][1]}]")
                    index += 4
                continue
            bits += self.bits(value)
            index += 1
        return bits

    def instance(self, words, library):
        master, name = words[0][1], words[1][1]
        connections = {}
        index = 3
        while index < len(words):
            if words[index] == ("sym", "."):
                pin = words[index + 1][1]
                depth, start = 0, index + 2
                end = start
                while True:
                    if words[end] == ("sym", "("):
                        depth += 1
                    elif words[end] == ("sym", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                connections[pin] = self.expand(words[start + 1:end])
                index = end + 1
            else:
                index += 1
        if master not in library:
            fail(f"{self.path}: no Liberty cell {master} (instance {name})")
        self.instances[name] = (master, connections)

    # Connectivity
    def index(self, library):
        self.alias = {}
        for left, right in self.assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[self.resolve(bit)].append(("port", bit))
        for name, (master, connections) in self.instances.items():
            cell = library[master]
            for pin, bits in connections.items():
                for position, bit in enumerate(bits):
                    net = self.resolve(bit)
                    if pin in cell["outputs"]:
                        self.driver[net] = (name, pin, position)
                    else:
                        self.loads[net].append((name, pin, position))

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit


# -----------------------------------------------------------------------------
# Random simulation
# -----------------------------------------------------------------------------

SALT = ""


def cut_signature(key):
    """The same key gives the same signature in both netlists."""
    seed = int.from_bytes(hashlib.sha256((SALT + key).encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    words = generator.integers(0, 2**64, size=(4, WORDS), dtype=np.uint64)
    half = WORDS // 2
    signature = words[0].copy()
    bias = seed % 4
    if bias == 0:
        signature[half:] = words[1][half:] & words[2][half:] & words[3][half:]
    elif bias == 1:
        signature[half:] = words[1][half:] & words[2][half:]
    elif bias == 2:
        signature[half:] = words[1][half:] | words[2][half:]
    else:
        signature[half:] = words[1][half:] | words[2][half:] | words[3][half:]
    return signature


def simulate(netlist, library):
    """A signature for every net, with register, macro and port outputs as cut points."""
    zero = np.zeros(WORDS, dtype=np.uint64)
    ones = ~zero
    values = {"#0": zero, "#1": ones}
    for bit, direction in netlist.ports.items():
        if direction == "input":
            base = bit.split("[")[0]
            if base in CONSTANTS:
                values[bit] = ones if CONSTANTS[base] else zero
            else:
                values[bit] = cut_signature("port:" + bit)
    pending = []
    for name, (master, connections) in netlist.instances.items():
        cell = library[master]
        if cell["box"]:
            for pin in cell["outputs"]:
                for position, bit in enumerate(connections.get(pin, [])):
                    values[netlist.resolve(bit)] = cut_signature(f"box:{name}/{pin}/{position}")
        else:
            pending.append(name)

    # Kahn's order over the combinational cells
    waiting = {}
    users = defaultdict(list)
    for name in pending:
        master, connections = netlist.instances[name]
        missing = 0
        for pin in library[master]["inputs"]:
            for bit in connections.get(pin, []):
                net = netlist.resolve(bit)
                if net not in values:
                    missing += 1
                    users[net].append(name)
        waiting[name] = missing
    ready = [name for name in pending if waiting[name] == 0]
    unconnected = 0
    while ready:
        name = ready.pop()
        master, connections = netlist.instances[name]
        cell = library[master]
        env = {"#0": zero, "#1": ones}
        for pin in cell["inputs"]:
            bits = connections.get(pin)
            if not bits:
                unconnected += 1
                env[pin] = zero
            else:
                env[pin] = values[netlist.resolve(bits[0])]
        for pin in cell["outputs"]:
            bits = connections.get(pin)
            if not bits:
                continue
            net = netlist.resolve(bits[0])
            values[net] = cell["functions"][pin].numpy(env)
            for user in users.pop(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    stuck = [name for name in pending if waiting[name] > 0]
    if stuck:
        fail(f"{netlist.path}: {len(stuck)} cells in a combinational loop or on undriven nets, e.g. {stuck[:3]}")
    return values


def ones_count(signature):
    return int(sum(bin(int(word)).count("1") for word in signature))


def strong(signature):
    count = ones_count(signature)
    return STRONG <= count <= WORDS * 64 - STRONG


# -----------------------------------------------------------------------------
# Exact comparison of weak nets over their support
# -----------------------------------------------------------------------------

SUPPORT_LIMIT = 18
WIDE_SUPPORT = 400


class Cone:
    """Support and exhaustive values of nets whose signatures are too weak to trust."""

    def __init__(self, netlist, library):
        self.netlist, self.library = netlist, library
        self.supports = {}

    def cut_key(self, net):
        driver = self.netlist.driver.get(net)
        if net in ("#0", "#1"):
            return None
        if driver is None:
            return "undriven:" + net
        if driver[0] == "port":
            return None if net.split("[")[0] in CONSTANTS else "port:" + net
        master, _ = self.netlist.instances[driver[0]]
        if self.library[master]["box"]:
            return f"box:{driver[0]}/{driver[1]}/{driver[2]}"
        return ""

    def support(self, net, limit=SUPPORT_LIMIT):
        if (net, limit) in self.supports:
            return self.supports[(net, limit)]
        found, stack, seen = set(), [net], {net}
        while stack:
            current = stack.pop()
            key = self.cut_key(current)
            if key is None:
                continue
            if key:
                found.add(key)
                if len(found) > limit:
                    self.supports[(net, limit)] = None
                    return None
                continue
            name = self.netlist.driver[current][0]
            master, connections = self.netlist.instances[name]
            for pin in self.library[master]["inputs"]:
                if connections.get(pin):
                    following = self.netlist.resolve(connections[pin][0])
                    if following not in seen:
                        seen.add(following)
                        stack.append(following)
        self.supports[(net, limit)] = frozenset(found)
        return self.supports[(net, limit)]

    def values(self, net, order):
        """The net over every assignment of the support in the given order."""
        count = 1 << len(order)
        words = max(1, count // 64)
        index = np.arange(max(count, 64), dtype=np.uint64)
        inputs = {}
        for position, key in enumerate(order):
            bits = ((index >> np.uint64(position)) & np.uint64(1)).reshape(-1, 64)
            inputs[key] = np.bitwise_or.reduce(bits << np.arange(64, dtype=np.uint64), axis=1)[:words]
        zero = np.zeros(words, dtype=np.uint64)
        memo = {"#0": zero, "#1": ~zero}

        def value(current):
            if current in memo:
                return memo[current]
            key = self.cut_key(current)
            if key is None:
                base = current.split("[")[0]
                memo[current] = ~zero if CONSTANTS.get(base, 0) else zero
                return memo[current]
            if key:
                memo[current] = inputs[key]
                return memo[current]
            name, pin, _ = self.netlist.driver[current]
            master, connections = self.netlist.instances[name]
            cell = self.library[master]
            env = {"#0": zero, "#1": ~zero}
            for input_pin in cell["inputs"]:
                env[input_pin] = value(self.netlist.resolve(connections[input_pin][0]))
            memo[current] = cell["functions"][pin].numpy(env)
            return memo[current]

        sys.setrecursionlimit(100000)
        return value(net)


def same_over_support(patched_cone, released_cone, patched_net, released_net):
    """Equal (0), complement (1) or different (None): exactly over a small
    support, else by signature once both nets read the same cut points."""
    support = patched_cone.support(patched_net)
    if support is None:
        wide = patched_cone.support(patched_net, WIDE_SUPPORT)
        if wide is None or wide != released_cone.support(released_net, WIDE_SUPPORT):
            return None
        return "signature"
    if support != released_cone.support(released_net):
        return None
    order = sorted(support)
    new = patched_cone.values(patched_net, order)
    old = released_cone.values(released_net, order)
    if np.array_equal(new, old):
        return 0
    if np.array_equal(new, ~old):
        return 1
    return None


# -----------------------------------------------------------------------------
# Sinks and their comparison
# -----------------------------------------------------------------------------

def sinks(netlist, library):
    """Every input pin of a box and every output port, with its net."""
    found = {}
    for name, (master, connections) in netlist.instances.items():
        cell = library[master]
        if not cell["box"]:
            continue
        for pin in cell["inputs"]:
            for position, bit in enumerate(connections.get(pin, [])):
                found[(name, pin, position)] = netlist.resolve(bit)
    for bit, direction in netlist.ports.items():
        if direction == "output" and bit.split("[")[0] not in IGNORED_PORTS:
            found[("port", bit, 0)] = netlist.resolve(bit)
    return found


def compare_netlists(patched, released, library, patched_values, released_values):
    patched_sinks = sinks(patched, library)
    released_sinks = sinks(released, library)
    changed, new_boxes = [], set()
    for key, net in patched_sinks.items():
        name = key[0]
        if name != "port" and name not in released.instances:
            new_boxes.add(name)
            continue
        if key not in released_sinks:
            fail(f"sink {key} of the patched netlist is missing in the released one")
        old = released_values.get(released_sinks[key])
        new = patched_values.get(net)
        if old is None or new is None or not np.array_equal(old, new):
            changed.append(key)
    removed = sorted(name for name, (master, _) in released.instances.items()
                     if library[master]["box"] and name not in patched.instances
                     and not name.startswith(SPARE_PREFIX))
    return changed, sorted(new_boxes), removed, released_sinks


# -----------------------------------------------------------------------------
# Placement of the released cells, from the DEF
# -----------------------------------------------------------------------------

def read_placement(path):
    places = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


# -----------------------------------------------------------------------------
# Frontier and the new logic
# -----------------------------------------------------------------------------

def clock_source(netlist, library, net):
    """The first net up a clock pin's net that a buffer or inverter does not drive."""
    inverted = False
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return net, driver, inverted
        master, connections = netlist.instances[driver[0]]
        cell = library[master]
        if cell["box"] or len(cell["inputs"]) != 1:
            return net, driver, inverted
        function = cell["functions"][driver[1]]
        inverted ^= function.op == "not"
        net = netlist.resolve(connections[cell["inputs"][0]][0])
    return net, None, inverted


def compare(arguments):
    library = load_libraries(arguments.libs, arguments.cache or os.path.join(arguments.out, "liberty.json"))
    patched = Netlist(arguments.patched, library)
    released = Netlist(arguments.released, library)
    patched.index(library)
    released.index(library)
    patched_values = simulate(patched, library)
    released_values = simulate(released, library)
    changed, new_boxes, removed, released_sinks = compare_netlists(
        patched, released, library, patched_values, released_values)

    print(f"eco_map: {len(changed)} changed sinks, {len(new_boxes)} new registers, {len(removed)} registers dropped")
    for key in changed:
        print(f"  changed  {key[0]}/{key[1]}" + (f"[{key[2]}]" if key[2] else ""))
    for name in new_boxes:
        print(f"  new      {name} ({patched.instances[name][0]})")
    for name in removed:
        print(f"  dropped  {name} (kept in place, no longer read)")

    # New registers: plain flops alone, each on the clock tree of a released register
    flops = []
    for name in new_boxes:
        master, connections = patched.instances[name]
        if not master.startswith("DFFHQN"):
            fail(f"new cell {name} is a {master}; the spares have no such kind (only SDFHx1 flops)")
        clock = patched.resolve(connections["CLK"][0])
        source, driver, inverted = clock_source(patched, library, clock)
        # A register behind a clock gate stays behind it: its spare joins the
        # gate's tree, and a released register on the same gate is its reference
        enable = None
        if driver is not None and driver[0] != "port" and patched.instances[driver[0]][0].startswith("ICG"):
            print(f"  note     {name} is clocked through {driver[0]}; its spare joins that gate's tree")
        if inverted:
            fail(f"new register {name} is clocked on an inverted clock, which no spare flop has")
        reference = None
        for other, (other_master, other_connections) in sorted(patched.instances.items()):
            if other in released.instances and other_master.startswith(REGISTER_MASTERS) \
                    and "CLK" in other_connections:
                other_source, other_driver, other_inverted = clock_source(
                    patched, library, patched.resolve(other_connections["CLK"][0]))
                if other_source == source and not other_inverted:
                    reference = other
                    break
        if reference is None:
            fail(f"new register {name}: no released register shares its clock {source}")
        flops.append({"name": name, "reference": reference, "enable": enable,
                      "d": patched.resolve(connections["D"][0]),
                      "q": patched.resolve(connections["QN"][0])})

    for key in changed:
        if key[0] != "port" and key[1] == "CLK":
            fail(f"the clock of {key[0]} changes, which a metal-only ECO does not follow")

    # Released nets by signature: strong nets only, no clock or spare nets
    released_clock = set()
    for name, (master, connections) in released.instances.items():
        if "CLK" in connections and library[master]["box"]:
            released_clock.add(released.resolve(connections["CLK"][0]))
    by_signature = defaultdict(list)
    weak = defaultdict(list)
    for net, signature in released_values.items():
        if net.startswith("#") or net in released_clock or net.startswith("clknet"):
            continue
        driver = released.driver.get(net)
        if driver is None or (driver[0] != "port" and driver[0].startswith(SPARE_PREFIX)):
            continue
        if strong(signature):
            by_signature[signature.tobytes()].append(net)
        else:
            weak[signature.tobytes()].append(net)
    patched_cone, released_cone = Cone(patched, library), Cone(released, library)

    places = read_placement(arguments.def_file) if arguments.def_file else {}
    sink_places = [places[key[0]] for key in changed if key[0] in places]
    sink_places += [places[flop["reference"]] for flop in flops if flop["reference"] in places]
    if sink_places:
        centre = (sum(p[0] for p in sink_places) / len(sink_places), sum(p[1] for p in sink_places) / len(sink_places))
    else:
        centre = (0.0, 0.0)

    def distance(net):
        driver = released.driver.get(net)
        place = places.get(driver[0]) if driver and driver[0] != "port" else None
        if place is None:
            return 1e9
        return abs(place[0] - centre[0]) + abs(place[1] - centre[1])

    def nearest(candidates):
        return min(sorted(candidates), key=distance)

    new_flop_q = {flop["q"]: flop["name"] for flop in flops}
    leaves = {}          # patched net: (kind, released net or flop, inverted)
    cells = []           # patched combinational cells of the new logic
    cell_set = set()
    visited = set()

    def visit(net):
        if net in visited:
            return
        visited.add(net)
        if net in ("#0", "#1"):
            leaves[net] = ("const", net, False)
            return
        if net in new_flop_q:
            leaves[net] = ("flop", new_flop_q[net], False)
            return
        signature = patched_values[net]
        if strong(signature):
            # A match by signature holds only where the supports agree too
            for inverted, key in ((False, signature.tobytes()), (True, (~signature).tobytes())):
                for candidate in sorted(by_signature.get(key, []), key=distance)[:50]:
                    result = same_over_support(patched_cone, released_cone, net, candidate)
                    if result == "signature" or result == int(inverted):
                        leaves[net] = ("net", candidate, inverted)
                        return
        elif patched_cone.support(net):
            # Weak nets match only when they agree exactly over one support
            candidates = weak.get(signature.tobytes(), []) + weak.get((~signature).tobytes(), [])
            matches = defaultdict(list)
            for candidate in candidates[:2000]:
                result = same_over_support(patched_cone, released_cone, net, candidate)
                if result is not None:
                    matches[result].append(candidate)
            for inverted in (0, 1):
                if matches[inverted]:
                    leaves[net] = ("net", nearest(matches[inverted]), bool(inverted))
                    return
        driver = patched.driver.get(net)
        if driver is None:
            fail(f"patched net {net} has no driver")
        if driver[0] == "port":
            leaves[net] = ("net", net, False)
            return
        master, connections = patched.instances[driver[0]]
        if library[master]["box"]:
            released_master, released_connections = released.instances[driver[0]]
            leaves[net] = ("net", released.resolve(released_connections[driver[1]][driver[2]]), False)
            return
        if driver[0] not in cell_set:
            cell_set.add(driver[0])
            cells.append(driver[0])
        for pin in library[master]["inputs"]:
            visit(patched.resolve(connections[pin][0]))

    # A changed sink whose released driver has one load may keep that gate:
    # one of its inputs moves to a net of the patched netlist that gives the
    # new function. Many sinks then share one new net, where a rebuilt cone
    # would cost a gate each.
    patched_sinks = sinks(patched, library)
    zero = np.zeros(WORDS, dtype=np.uint64)

    def fanin(net, depth):
        found, frontier = set(), {net}
        for _ in range(depth):
            following = set()
            for current in frontier:
                driver = patched.driver.get(current)
                if not driver or driver[0] == "port":
                    continue
                master, connections = patched.instances[driver[0]]
                if library[master]["box"]:
                    continue
                for pin in library[master]["inputs"]:
                    following.add(patched.resolve(connections[pin][0]))
            following -= found
            found |= following
            frontier = following
        return found

    def exact(function, env_nets, key):
        """The moved pins give the new function on every assignment, where
        the supports are small enough to count through."""
        support = set(patched_cone.support(patched_sinks[key]) or ())
        if patched_cone.support(patched_sinks[key]) is None:
            return True
        for pin, (side, net, inverted) in env_nets.items():
            cone = patched_cone if side == "patched" else released_cone
            found = cone.support(net)
            if found is None:
                return True
            support |= found
        if len(support) > SUPPORT_LIMIT:
            return True
        order = sorted(support)
        env = {}
        for pin, (side, net, inverted) in env_nets.items():
            cone = patched_cone if side == "patched" else released_cone
            value = cone.values(net, order)
            env[pin] = ~value if inverted else value
        zero = np.zeros_like(next(iter(env.values())))
        env["#0"], env["#1"] = zero, ~zero
        return np.array_equal(function.numpy(env), patched_cone.values(patched_sinks[key], order) ^ target_flip)

    def rewire(key):
        nonlocal target_flip
        released_net = released_sinks[key]
        new = patched_values[patched_sinks[key]]
        flip = [np.uint64(0)]
        # Up through inverters and buffers that serve this sink alone
        for _ in range(4):
            driver = released.driver.get(released_net)
            if not driver or driver[0] == "port" or len(released.loads[released_net]) != 1:
                return None
            master, connections = released.instances[driver[0]]
            cell = library[master]
            if cell["box"]:
                return None
            if len(cell["inputs"]) != 1:
                break
            if cell["functions"][driver[1]].op == "not":
                new = ~new
                flip[0] = ~flip[0]
            released_net = released.resolve(connections[cell["inputs"][0]][0])
        else:
            return None
        env = {"#0": zero, "#1": ~zero}
        for pin in cell["inputs"]:
            env[pin] = released_values[released.resolve(connections[pin][0])]
        function = cell["functions"][driver[1]]
        target_flip = flip[0]
        base = {pin: ("released", released.resolve(connections[pin][0]), False) for pin in cell["inputs"]}
        candidates = sorted(fanin(patched_sinks[key], 6))
        for pin in cell["inputs"]:
            for candidate in candidates:
                trial = dict(env)
                trial[pin] = patched_values[candidate]
                if np.array_equal(function.numpy(trial), new) and \
                        exact(function, {**base, pin: ("patched", candidate, False)}, key):
                    return [((driver[0], pin, 0), candidate, False)]

        # Two pins, from the nets near the patched driver or their complements
        near = sorted(used_nets) + sorted(fanin(patched_sinks[key], 3) - used_nets)
        literals = [(net, False) for net in near] + [(net, True) for net in near]
        for first in range(len(cell["inputs"])):
            for second in range(first + 1, len(cell["inputs"])):
                pins = (cell["inputs"][first], cell["inputs"][second])
                for one, one_inverted in literals:
                    for other, other_inverted in literals:
                        trial = dict(env)
                        trial[pins[0]] = ~patched_values[one] if one_inverted else patched_values[one]
                        trial[pins[1]] = ~patched_values[other] if other_inverted else patched_values[other]
                        if np.array_equal(function.numpy(trial), new) and exact(
                                function, {**base, pins[0]: ("patched", one, one_inverted),
                                           pins[1]: ("patched", other, other_inverted)}, key):
                            used_nets.update((one, other))
                            return [((driver[0], pins[0], 0), one, one_inverted),
                                    ((driver[0], pins[1], 0), other, other_inverted)]
        return None

    used_nets = set()
    target_flip = np.uint64(0)

    outputs = []
    rewired = 0
    for key in changed:
        move = rewire(key) if key[0] != "port" else None
        if move:
            rewired += 1
            print(f"  rewire   {key[0]}/{key[1]} keeps its gate {move[0][0][0]}, whose pins "
                  + " ".join(pin for (_, pin, _), _, _ in move) + " move")
            for target, net, inverted in move:
                outputs.append((target, net, inverted))
                visit(net)
        else:
            outputs.append((key, patched_sinks[key], False))
            visit(patched_sinks[key])
    for flop in flops:
        visit(flop["d"])
        if flop["enable"]:
            visit(flop["enable"])

    # The new logic as a module of assigns, the frontier its inputs
    wire_names = {}

    def wire(net):
        if net not in wire_names:
            wire_names[net] = f"w{len(wire_names)}"
        return wire_names[net]

    inputs = {}
    body = []
    for net, (kind, source, inverted) in sorted(leaves.items()):
        if kind == "const":
            body.append(f"  assign {wire(net)} = 1'b{net[1]};")
            continue
        port = f"in{len(inputs)}"
        inputs[port] = {"kind": kind, "source": source}
        body.append(f"  assign {wire(net)} = {'~' if inverted else ''}{port};")
    for name in cells:
        master, connections = patched.instances[name]
        cell = library[master]
        env = {pin: wire(patched.resolve(connections[pin][0])) for pin in cell["inputs"]}
        for pin in cell["outputs"]:
            if connections.get(pin):
                out = patched.resolve(connections[pin][0])
                if out in leaves:
                    continue
                body.append(f"  assign {wire(out)} = {cell['functions'][pin].verilog(env)};")
    ports = {}
    port_of_net = {}
    for key, net, inverted in outputs:
        if (net, inverted) not in port_of_net:
            port = f"out{len(ports)}"
            port_of_net[(net, inverted)] = port
            ports[port] = {"sinks": []}
            body.append(f"  assign {port} = {'~' if inverted else ''}{wire(net)};")
        ports[port_of_net[(net, inverted)]]["sinks"].append(list(key))
    for flop in flops:
        port = f"out{len(ports)}"
        ports[port] = {"flop": flop["name"]}
        if flop["enable"]:
            q = wire(flop["q"]) if flop["q"] in wire_names else None
            if q is None:
                visit(flop["q"])
                q = wire(flop["q"])
            body.append(f"  assign {port} = {wire(flop['enable'])} ? {wire(flop['d'])} : ~{q};")
        else:
            body.append(f"  assign {port} = {wire(flop['d'])};")
    declared = sorted(set(wire_names.values()), key=lambda w: int(w[1:]))
    with open(os.path.join(arguments.out, "logic.v"), "w") as handle:
        handle.write(f"// Generated by scripts/eco_map.py from {os.path.basename(arguments.patched)}\n")
        handle.write("module eco_logic (" + ", ".join(list(inputs) + list(ports)) + ");\n")
        for port in inputs:
            handle.write(f"  input {port};\n")
        for port in ports:
            handle.write(f"  output {port};\n")
        for name in declared:
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(body) + "\nendmodule\n")

    # Every cell but the spare kinds is barred for the mapping
    allowed = {master + SPARE_SUFFIX for master in SPARE_KINDS.values()}
    with open(os.path.join(arguments.out, "dont_use.f"), "w") as handle:
        for name in sorted(library):
            if name not in allowed and "ASAP7" in name:
                handle.write(f"--dont-use {name}\n")

    record = {"changed": [list(key) for key in changed], "new": new_boxes, "removed": removed,
              "flops": [{"name": f["name"], "reference": f["reference"], "gated": bool(f["enable"])} for f in flops],
              "inputs": inputs, "outputs": ports, "cells": len(cells),
              "frontier": len(inputs)}
    with open(os.path.join(arguments.out, "compare.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"eco_map: {rewired} of {len(changed)} changed sinks keep their gate with moved pins")
    print(f"eco_map: new logic of {len(cells)} patched cells between {len(inputs)} frontier nets "
          f"and {len(ports)} outputs, in {os.path.join(arguments.out, 'logic.v')}")
    if not changed and not new_boxes:
        print("eco_map: the netlists agree; there is no change to make")


# -----------------------------------------------------------------------------
# Plan for the layout
# -----------------------------------------------------------------------------

def plan(arguments):
    library = load_libraries(arguments.libs, arguments.cache or os.path.join(arguments.out, "liberty.json"))
    with open(os.path.join(arguments.out, "compare.json")) as handle:
        record = json.load(handle)
    mapped = Netlist(arguments.mapped, library)
    mapped.index(library)
    kinds = {master + SPARE_SUFFIX: kind for kind, master in SPARE_KINDS.items()}

    def reference(net):
        """A net of the plan: a released net, a new register's output or a new net."""
        if net in ("#0", "#1"):
            return "tie:" + ("hi" if net == "#1" else "lo")
        if net in record["inputs"]:
            source = record["inputs"][net]
            return ("old:" if source["kind"] == "net" else "flop:") + source["source"]
        return "new:eco_net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    lines = []
    usage = defaultdict(int)
    order = []
    for name, (master, connections) in mapped.instances.items():
        if master not in kinds:
            fail(f"the mapped logic uses {master}, which is no spare kind")
        order.append(name)
    # Inputs first, so the layout can bind from the sinks back
    level = {}

    def depth(name):
        if name in level:
            return level[name]
        level[name] = 0
        master, connections = mapped.instances[name]
        best = 0
        for pin in library[master]["inputs"]:
            driver = mapped.driver.get(mapped.resolve(connections[pin][0]))
            if driver and driver[0] != "port":
                best = max(best, depth(driver[0]) + 1)
        level[name] = best
        return best

    for index, name in enumerate(sorted(order, key=lambda n: (depth(n), n))):
        master, connections = mapped.instances[name]
        kind = kinds[master]
        usage[kind] += 1
        words = [f"gate eco_gate_{index} {kind}"]
        for pin in library[master]["outputs"] + library[master]["inputs"]:
            if connections.get(pin):
                words.append(f"{pin}={reference(mapped.resolve(connections[pin][0]))}")
        lines.append(" ".join(words))
    for port, target in record["outputs"].items():
        net = mapped.resolve(port)
        if net == port and port not in mapped.driver:
            fail(f"mapped output {port} has no driver")
        source = reference(net)
        if "sinks" in target:
            for name, pin, position in target["sinks"]:
                if name == "port":
                    lines.append(f"port {pin} {source}")
                else:
                    lines.append(f"sink {name} {pin} {source}")
        else:
            flop = next(f for f in record["flops"] if f["name"] == target["flop"])
            lines.append(f"flop {flop['name']} {flop['reference']} {source}")
            usage["sdfh"] += 1
    with open(os.path.join(arguments.out, "plan.txt"), "w") as handle:
        handle.write("# Generated by scripts/eco_map.py from the mapped logic\n")
        handle.write("\n".join(lines) + "\n")

    # The change as a table
    print(f"eco_map: the change on spare kinds, {sum(usage.values())} cells")
    print(f"  {'kind':<8} {'cells':>5}")
    for kind in SPARE_KINDS:
        if usage.get(kind):
            print(f"  {kind:<8} {usage[kind]:>5}")
    print(f"  {'gate':<14} {'kind':<6} connections")
    for line in lines:
        words = line.split()
        if words[0] == "gate":
            print(f"  {words[1]:<14} {words[2]:<6} " + " ".join(words[3:]))
        else:
            print(f"  {words[0]:<14} {'':<6} " + " ".join(words[1:]))
    reused = sorted({w.split("=", 1)[-1][4:] for line in lines for w in line.split()
                     if w.split("=", 1)[-1].startswith("old:")})
    print(f"eco_map: {len(reused)} released nets reused: " + " ".join(reused))


# -----------------------------------------------------------------------------
# Check of the ECO's netlist
# -----------------------------------------------------------------------------

def check(arguments):
    """The ECO's netlist must agree with the patched one at every sink, on
    patterns other than those that found the frontier."""
    global SALT
    SALT = "check:"
    library = load_libraries(arguments.libs, arguments.cache or os.path.join(arguments.out, "liberty.json"))
    patched = Netlist(arguments.patched, library)
    eco = Netlist(arguments.released, library)
    patched.index(library)
    eco.index(library)
    patched_values, eco_values = simulate(patched, library), simulate(eco, library)
    changed, new_boxes, removed, eco_sinks = compare_netlists(patched, eco, library, patched_values, eco_values)

    # A register that the ECO moved from a gated clock to an enable in front
    # of D is held to its next state: D where the gate's enable is high, else Q
    with open(os.path.join(arguments.out, "compare.json")) as handle:
        record = json.load(handle)
    for flop in record["flops"]:
        if not flop["gated"]:
            continue
        name = flop["name"]
        master, connections = patched.instances[name]
        _, driver, _ = clock_source(patched, library, patched.resolve(connections["CLK"][0]))
        gate_master, gate_connections = patched.instances[driver[0]]
        enable = patched_values[patched.resolve(gate_connections["ENA"][0])]
        data = patched_values[patched.resolve(connections["D"][0])]
        state = ~patched_values[patched.resolve(connections["QN"][0])]
        expected = (enable & data) | (~enable & state)
        changed = [key for key in changed if key[0] != name]
        if not np.array_equal(expected, eco_values[eco_sinks[(name, "D", 0)]]):
            changed.append((name, "D", 0))
        else:
            print(f"  enable   {name}: D holds the enable of {driver[0]}, its clock is ungated")
    for key in changed:
        print(f"  differs  {key[0]}/{key[1]}")
    for name in new_boxes:
        print(f"  missing  {name}")
    if changed or new_boxes:
        fail(f"the ECO's netlist differs from the patched one at {len(changed)} sinks, "
             f"{len(new_boxes)} registers missing")
    print(f"eco_map: PASS the ECO's netlist agrees with the patched one at every sink "
          f"({len(sinks(patched, library))} sinks, {WORDS * 64} patterns)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=["compare", "plan", "check"])
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--patched")
    parser.add_argument("--released")
    parser.add_argument("--mapped")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cache", help="a JSON copy of the parsed Liberty, kept between runs")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    {"compare": compare, "plan": plan, "check": check}[arguments.step](arguments)


if __name__ == "__main__":
    main()
