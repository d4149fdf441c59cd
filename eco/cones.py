#!/usr/bin/env python3

import gzip
import json
import os
import random
import re
import sys
from collections import defaultdict

import prove

sys.setrecursionlimit(200000)

# Groups of random words. In each group every register bus draws its own bias, so that a wide AND of one bus can be
# true while another bus takes every value, and rare conditions still toggle.
GROUP_BITS = 128
BUS_GROUPS = 96
BIASES = ((1, 0), (1, 0), (3, 1), (3, 0), (7, 1), (7, 0))   # (words, combine): 1 ORs the words, 0 ANDs them
# Then groups in which every bus is sparse, or every bus dense, at once. Only these reach the corner where nearly all
# registers are 0 (or 1): the bus groups had passed a routed net for a patched one that differs there, and the
# equivalence check then found 29 registers of the ECO different.
SHARED_BIASES = ((12, 0), (12, 0), (12, 0), (12, 0), (7, 0), (7, 0), (7, 1), (7, 1), (12, 1), (12, 1))
GROUP_COUNT = BUS_GROUPS + len(SHARED_BIASES)
WIDTH = GROUP_BITS * GROUP_COUNT
MASK = (1 << WIDTH) - 1

# Scan pins of the routed flops, which the patched netlist lacks, and the chain outputs that only the routed one drives.
SCAN_PINS = {"SE", "SI"}
SCAN_PORTS = re.compile(r"^scan_out\[")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def fail(message):
    print(f"cones: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w]+)"?\s*\)', chunk).group(1)
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", chunk) is not None
            pins = {}
            for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', chunk):
                rest = chunk[match.end():]
                following = re.search(r"\bpin\s*\(", rest)
                body = rest[:following.start()] if following else rest
                direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                pins[match.group(1)] = (direction.group(1) if direction else "input",
                                        function.group(1) if function else None)
            for match in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', chunk):
                rest = chunk[match.end():]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", rest)
                pins[match.group(1)] = (direction.group(1) if direction else "input", None)
            cells[name] = {"sequential": sequential or any(d == "output" and f is None for d, f in pins.values()),
                           "pins": pins}
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    return compile(expression, text, "eval")


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-F_xz]+|\d+|[()\[\]{},;.:]")


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.insts = {}            # name: (master, {pin: net})
        self.ports = {}            # bit name: direction
        self.driver = {}           # net: (inst, pin) or ("<port>", bit) or ("<const>", value)
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        ranges = {}
        position = 0

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "inout", "wire"):
                index = 1
                width = None
                if statement[1] == "[":
                    width = (int(statement[2]), int(statement[4]))
                    index = 6
                for token in statement[index:]:
                    if token == ",":
                        continue
                    name = name_of(token)
                    ranges[name] = width
                    if head in ("input", "output"):
                        for bit in self.expand(name, width):
                            self.ports[bit] = head
                continue
            master = head
            inst = name_of(statement[1])
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    index += 3
                    group = []
                    while not (depth == 0 and statement[index] == ")"):
                        if statement[index] in "({":
                            depth += 1
                        elif statement[index] in ")}":
                            depth -= 1
                        group.append(statement[index])
                        index += 1
                    bits = self.connection(group, ranges, name_of)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                index += 1
            self.insts[inst] = (master, pins)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("<port>", bit)
        for inst, (master, pins) in list(self.insts.items()):
            cell = self.cells.get(master)
            if cell is None and not any(pins.values()):
                del self.insts[inst]
                continue
            if cell is None:
                fail(f"no Liberty cell for {master} ({inst})")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = self.pin_direction(master, pin)
                if direction == "output":
                    if net in self.driver and self.driver[net][0] != "<const>":
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def pin_direction(self, master, pin):
        pins = self.cells[master]["pins"]
        if pin in pins:
            return pins[pin][0]
        base = pin.split("[")[0]
        if base in pins:
            return pins[base][0]
        fail(f"cell {master} has no pin {pin}")

    @staticmethod
    def expand(name, width):
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def connection(self, group, ranges, name_of):
        if not group:
            return [None]
        if group[0] == "{":
            bits = []
            parts = []
            current = []
            for token in group[1:-1]:
                if token == ",":
                    parts.append(current)
                    current = []
                else:
                    current.append(token)
            parts.append(current)
            for part in parts:
                bits.extend(self.connection(part, ranges, name_of))
            return bits
        if re.match(r"\d+'", group[0]):
            value = group[0]
            size = int(value.split("'")[0])
            digits = int(value.split("'")[1][1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value.split("'")[1][0]])
            bits = []
            for index in range(size - 1, -1, -1):
                constant = f"<{(digits >> index) & 1}>"
                self.driver[constant] = ("<const>", (digits >> index) & 1)
                bits.append(constant)
            return bits
        name = name_of(group[0])
        if len(group) > 1 and group[1] == "[":
            return [f"{name}[{group[2]}]"]
        if name in ranges and ranges[name] is not None:
            return self.expand(name, ranges[name])
        return [name]


# KEYS SHARED BY BOTH NETLISTS
SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def base(inst):
    return SUFFIX.sub("", inst)


def leaf_key(netlist, net):
    kind, item = netlist.driver.get(net, (None, None))
    if kind == "<port>":
        return "port:" + item
    if kind is None or kind == "<const>":
        return None
    master, _ = netlist.insts[kind]
    if netlist.cells[master]["sequential"]:
        return f"out:{base(kind)}/{item}"
    return None


def random_value(key):
    generator = random.Random(key)
    bus = random.Random(re.sub(r"\[\d+\](?=[^\[]*$)", "", key))
    value = 0
    for index in range(GROUP_COUNT):
        if index < BUS_GROUPS:
            words, combine = BIASES[bus.randrange(len(BIASES))]
        else:
            words, combine = SHARED_BIASES[index - BUS_GROUPS]
        word = generator.getrandbits(GROUP_BITS)
        for _ in range(words - 1):
            other = generator.getrandbits(GROUP_BITS)
            word = (word | other) if combine else (word & other)
        value |= word << (index * GROUP_BITS)
    return value


LEAF_INDEX = {}


def leaf_bit(key):
    if key not in LEAF_INDEX:
        LEAF_INDEX[key] = len(LEAF_INDEX)
    return 1 << LEAF_INDEX[key]


class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.state = {}
        self.supports = {}

    # The registers, macro outputs and ports that a net depends on, as a set of bits.
    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        netlist = self.netlist
        kind, item = netlist.driver.get(net, (None, None))
        if kind is None:
            fail(f"net {net} has no driver")
        if kind == "<const>":
            result = 0
        elif kind == "<port>":
            result = leaf_bit("port:" + item)
        else:
            master, pins = netlist.insts[kind]
            if netlist.cells[master]["sequential"]:
                result = leaf_bit(f"out:{base(kind)}")
            else:
                result = 0
                for pin, other in pins.items():
                    if netlist.pin_direction(master, pin) == "input" and other is not None:
                        result |= self.support(other)
        self.supports[net] = result
        return result

    def state_of(self, inst):
        key = base(inst)
        if key not in self.state:
            self.state[key] = random_value("state:" + key)
        return self.state[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        kind, item = netlist.driver.get(net, (None, None))
        if kind is None:
            fail(f"net {net} has no driver")
        if kind == "<const>":
            result = MASK if item else 0
        elif kind == "<port>":
            result = random_value("port:" + item)
        else:
            master, pins = netlist.insts[kind]
            cell = netlist.cells[master]
            function = cell["pins"].get(item, (None, None))[1]
            if cell["sequential"]:
                if function in ("IQN", "!IQN", "IQ"):
                    state = self.state_of(kind)
                    result = (~state & MASK) if function == "IQN" else state
                else:
                    result = random_value(f"out:{base(kind)}/{item}")
            else:
                if function is None:
                    fail(f"cell {master} has no function on {item}")
                inputs = {pin: self.value(other) for pin, other in pins.items()
                          if netlist.pin_direction(master, pin) == "input" and other is not None}
                result = eval(self.functions[(master, item)], {"MASK": MASK}, {"v": inputs}) & MASK
        self.values[net] = result
        return result


def endpoints(netlist):
    points = {}
    for inst, (master, pins) in netlist.insts.items():
        if not netlist.cells[master]["sequential"]:
            continue
        for pin, net in pins.items():
            if netlist.pin_direction(master, pin) != "input" or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            points[f"in:{base(inst)}/{pin}"] = (inst, pin, net)
    for bit, direction in netlist.ports.items():
        if direction == "output" and not SCAN_PORTS.match(bit):
            points["port:" + bit] = (None, bit, bit)
    return points


# A net is taken for reuse only when its value is far from constant, so that two rare functions never pass as one.
def strong(value):
    ones = bin(value).count("1")
    return 64 <= ones <= WIDTH - 64


def main():
    if len(sys.argv) < 5:
        fail("usage: cones.py ROUTED.v PATCHED.v OUT_DIR LIBERTY...")
    routed_path, patched_path, out_dir = sys.argv[1:4]
    cells = read_liberty(sys.argv[4:])
    functions = {}
    for master, cell in cells.items():
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function and not cell["sequential"]:
                functions[(master, pin)] = compile_function(function)

    routed = Netlist(routed_path, cells)
    patched = Netlist(patched_path, cells)
    routed_sim = Simulator(routed, functions)
    patched_sim = Simulator(patched, functions)

    # ENDPOINTS
    routed_points = endpoints(routed)
    patched_points = endpoints(patched)
    missing = sorted(set(patched_points) - set(routed_points))
    if missing:
        fail(f"{len(missing)} endpoints of the patched netlist are not in the routed one, such as {missing[:5]}")
    # A register behind a clock gate loads only while the gate is open, so its input is compared only there. Synthesis
    # fills the closed cycles freely, and a new gate enable would otherwise make every such register look changed.
    def care_nets(inst):
        master, pins = patched.insts[inst]
        clock = pins.get("CLK")
        gate, gate_pin = patched.driver.get(clock, (None, None))
        if gate is None or gate.startswith("<") or not patched.insts[gate][0].startswith("ICG"):
            return ()
        gate_pins = patched.insts[gate][1]
        return (gate_pins["ENA"], gate_pins["SE"])

    def care(inst):
        nets = care_nets(inst)
        if not nets:
            return MASK
        return patched_sim.value(nets[0]) | patched_sim.value(nets[1])

    simulated = set()
    for key, (inst, pin, net) in sorted(patched_points.items()):
        routed_net = routed_points[key][2]
        difference = patched_sim.value(net) ^ routed_sim.value(routed_net)
        if inst is not None and difference:
            difference &= care(inst)
        if difference:
            simulated.add(key)

    # An endpoint keeps its routed cone only where the proof shows it equal to the patched one for every value of the
    # registers, paired by name, of the macro outputs and of the ports. Agreement on the simulated patterns is not
    # enough: a reused cone that differs on states the patterns miss left 29 registers of an earlier ECO different.
    work = os.path.join(out_dir, "proof")
    pairs = [(key, net, routed_points[key][2], care_nets(inst) if inst is not None else ())
             for key, (inst, pin, net) in sorted(patched_points.items()) if key not in simulated]
    proved = prove.prove_pairs(cells, base, routed, patched, pairs, work, "endpoints")
    unproved = {key for key, _, _, _ in pairs if key not in proved}

    # Endpoints that the equivalence checker found different in an earlier round, one a line
    also = set()
    if os.environ.get("ECO_ALSO") and os.path.exists(os.environ["ECO_ALSO"]):
        also = {line.strip() for line in open(os.environ["ECO_ALSO"]) if line.strip()}
    unknown = sorted(also - set(patched_points))
    if unknown:
        fail(f"{len(unknown)} endpoints named in {os.environ['ECO_ALSO']} do not exist, such as {unknown[:3]}")
    changed = sorted(simulated | unproved | also)
    unread = sorted(set(routed_points) - set(patched_points))

    # ROUTED NETS BY VALUE
    by_value = {}
    for net in routed.driver:
        if net.startswith("<"):
            continue
        value = routed_sim.value(net)
        kind = routed.driver[net][0]
        if not strong(value) or kind == "<const>":
            continue
        key = value
        previous = by_value.get(key)
        # Prefer the net nearest its source: a port or a register output, else the first logic net.
        if previous is None or (leaf_key(routed, net) and not leaf_key(routed, previous)):
            by_value[key] = net

    routed_leaves = {}
    for net in routed.driver:
        key = leaf_key(routed, net)
        if key:
            routed_leaves[key] = net

    # CONE COPY
    # A routed net that carries the value of a patched one on every pattern is reused for it, but only once the proof
    # shows the two equal. A pair that is not proved is refused and the copy starts again, so the patched logic is
    # copied for it.
    refused = set()
    rounds = 0
    while True:
        rounds += 1
        edits = []
        added = {}
        mapped = {}
        reused = {}
        counter = [0]

        def resolve(net):
            if net in mapped:
                return mapped[net]
            kind, item = patched.driver[net]
            if kind == "<const>":
                name = f"eco_tie_{item}"
                if name not in added:
                    master = "TIEHIx1_ASAP7_75t_R" if item else "TIELOx1_ASAP7_75t_R"
                    added[name] = master
                    edits.append(("cell", name, master))
                    edits.append(("net", f"{name}_net"))
                    edits.append(("connect", name, "H" if item else "L", f"{name}_net"))
                mapped[net] = f"{name}_net"
                return mapped[net]
            key = leaf_key(patched, net)
            if key:
                if key not in routed_leaves:
                    fail(f"source {key} of the patched netlist is not in the routed one")
                mapped[net] = routed_leaves[key]
                return mapped[net]
            value = patched_sim.value(net)
            if value in by_value and (net, by_value[value]) not in refused:
                mapped[net] = by_value[value]
                reused[net] = by_value[value]
                return mapped[net]
            master, pins = patched.insts[kind]
            counter[0] += 1
            name = f"eco_{counter[0]}"
            out_net = f"eco_net_{counter[0]}"
            mapped[net] = out_net
            added[name] = master
            edits.append(("cell", name, master))
            edits.append(("net", out_net))
            edits.append(("connect", name, item, out_net))
            for pin, other in sorted(pins.items()):
                if other is None or patched.pin_direction(master, pin) != "input":
                    continue
                edits.append(("connect", name, pin, resolve(other)))
            return out_net

        rewired = []
        for key in changed:
            inst, pin, net = patched_points[key]
            target = resolve(net)
            routed_inst, routed_pin, routed_net = routed_points[key]
            if routed_inst is None:
                # An output port keeps its net, so its new driver takes the port's net and the old driver a net of its own.
                fail(f"output port {routed_pin} changed; ports keep their nets and are not rewired by this script")
            edits.append(("reconnect", routed_inst, routed_pin, target))
            rewired.append((routed_inst, routed_pin, routed_net, target))

        pairs = [(net, net, routed_net, ()) for net, routed_net in sorted(reused.items())]
        proved = prove.prove_pairs(cells, base, routed, patched, pairs, work, f"reuse_{rounds}")
        failed = {(net, routed_net) for net, routed_net in reused.items() if net not in proved}
        print(f"cones: round {rounds}, {len(reused)} routed nets reused, {len(failed)} of them not proved equal",
              flush=True)
        if not failed:
            break
        refused |= failed

    # SWEEP
    loads = defaultdict(set)
    for net, items in routed.loads.items():
        for inst, pin in items:
            loads[net].add((inst, pin))
    for inst, pin, old, new in rewired:
        loads[old].discard((inst, pin))
    for edit in edits:
        if edit[0] in ("connect", "reconnect") and edit[3] in routed.driver:
            loads[edit[3]].add((edit[1], edit[2]))
    removed = []
    queue = [old for _, _, old, _ in rewired]
    seen = set()
    while queue:
        net = queue.pop()
        if loads[net] or net in routed.ports or net in seen:
            continue
        seen.add(net)
        kind, item = routed.driver.get(net, (None, None))
        if kind is None or kind.startswith("<"):
            continue
        master, pins = routed.insts[kind]
        if routed.cells[master]["sequential"]:
            continue
        outputs = [other for p, other in pins.items() if routed.pin_direction(master, p) == "output"]
        if any(loads[other] or other in routed.ports for other in outputs):
            continue
        removed.append(kind)
        for p, other in pins.items():
            if routed.pin_direction(master, p) == "input" and other is not None:
                loads[other].discard((kind, p))
                queue.append(other)
    for inst in removed:
        edits.append(("remove", inst))

    # RENAMES
    # A register that the patched synthesis names with another suffix (an enable inferred, for one) takes the patched
    # name, because the equivalence checks pair registers by their full names.
    renamed = set()
    for key, (inst, pin, net) in sorted(patched_points.items()):
        routed_inst = routed_points[key][0]
        if inst is None or routed_inst is None or inst == routed_inst or routed_inst in renamed:
            continue
        renamed.add(routed_inst)
        edits.append(("rename", routed_inst, inst))

    # OUTPUT
    with open(f"{out_dir}/edits.txt", "w") as handle:
        for edit in edits:
            handle.write(" ".join("{" + str(field) + "}" for field in edit) + "\n")
    summary = {
        "endpoints": len(patched_points),
        "changed": changed,
        "unread_in_patched": unread,
        "cells_added": len(added),
        "cells_removed": len(removed),
        "cells_renamed": len(renamed),
        "differ_on_patterns": sorted(simulated),
        "not_proved": sorted(unproved),
        "nets_reused": len(reused),
        "nets_refused": sorted(net for net, _ in refused),
        "added_by_master": dict(sorted(defaultdict(int, {m: list(added.values()).count(m) for m in set(added.values())}).items())),
        "removed": removed,
    }
    with open(f"{out_dir}/cones.json", "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"cones: {len(changed)} of {len(patched_points)} endpoints changed, {len(added)} cells to add, "
          f"{len(removed)} to remove, {len(renamed)} to rename")
    print(f"cones: {len(simulated)} endpoints differ on the patterns and {len(unproved)} more are not proved equal; "
          f"{len(reused)} routed nets reused, each proved equal, {len(refused)} refused in {rounds} rounds")
    for key in changed:
        print(f"  changed {key}")


if __name__ == "__main__":
    main()
