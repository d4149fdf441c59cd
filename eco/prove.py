import os
import re
import subprocess
import sys

# The scan enable is held off, as in the sign-off equivalence check.
HELD_PORTS = {"scan_en": 0}
ABC = os.environ.get("ECO_ABC", "yosys-abc")
ABC_CONFLICTS = int(os.environ.get("ECO_PROVE_CONFLICTS", "100000"))
ABC_TIMEOUT_S = int(os.environ.get("ECO_PROVE_TIMEOUT", "1800"))


def fail(message):
    print(f"prove: {message}", file=sys.stderr)
    sys.exit(1)


# TRUTH TABLES
def truth_table(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", expression)))
    size = 1 << len(names)
    full = (1 << size) - 1
    values = {}
    for index, name in enumerate(names):
        pattern = 0
        for row in range(size):
            if row >> index & 1:
                pattern |= 1 << row
        values[name] = pattern
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    code = re.sub(r"(?<![\w'])1(?![\w'])", "FULL", code)
    table = eval(code, {"FULL": full}, {"v": values}) & full
    rows = []
    for row in range(size):
        if table >> row & 1:
            rows.append("".join("1" if row >> index & 1 else "0" for index in range(len(names))))
    return names, rows


class Miter:
    def __init__(self, cells, base):
        self.cells = cells
        self.base = base
        self.tables = {}
        self.lines = []
        self.inputs = {}
        self.signals = {}
        self.count = 0
        self.outputs = []

    def fresh(self):
        self.count += 1
        return f"n{self.count}"

    def constant(self, value):
        name = f"const{value}"
        if name not in self.signals:
            self.signals[name] = name
            self.lines.append(f".names {name}\n" + ("1\n" if value else ""))
        return name

    def leaf(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]

    def invert(self, signal):
        name = self.fresh()
        self.lines.append(f".names {signal} {name}\n0 1\n")
        return name

    def table(self, master, pin):
        if (master, pin) not in self.tables:
            function = self.cells[master]["pins"][pin][1]
            if function is None:
                fail(f"cell {master} has no function on {pin}")
            self.tables[(master, pin)] = truth_table(function)
        return self.tables[(master, pin)]

    # The signal of a net of one netlist; side keeps the two netlists' internal nets apart.
    def net(self, netlist, side, net):
        key = (side, net)
        if key in self.signals:
            return self.signals[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.signals:
                stack.pop()
                continue
            kind, item = netlist.driver.get(current, (None, None))
            if kind is None:
                fail(f"net {current} has no driver")
            if kind == "<const>":
                self.signals[(side, current)] = self.constant(item)
                stack.pop()
                continue
            if kind == "<port>":
                if item in HELD_PORTS:
                    signal = self.constant(HELD_PORTS[item])
                else:
                    signal = self.leaf("port:" + item)
                self.signals[(side, current)] = signal
                stack.pop()
                continue
            master, pins = netlist.insts[kind]
            cell = self.cells[master]
            if cell["sequential"]:
                function = cell["pins"].get(item, (None, None))[1]
                if function in ("IQN", "!IQN", "IQ"):
                    state = self.leaf("state:" + self.base(kind))
                    signal = self.invert(state) if function == "IQN" else state
                else:
                    signal = self.leaf(f"out:{self.base(kind)}/{item}")
                self.signals[(side, current)] = signal
                stack.pop()
                continue
            names, rows = self.table(master, item)
            pending = []
            for name in names:
                other = pins.get(name)
                if other is None:
                    fail(f"input {name} of {kind} ({master}) is not connected")
                if (side, other) not in self.signals:
                    pending.append(other)
            if pending:
                stack.extend(pending)
                continue
            signal = self.fresh()
            inputs = " ".join(self.signals[(side, pins[name])] for name in names)
            body = "".join(f"{row} 1\n" for row in rows)
            if names:
                self.lines.append(f".names {inputs} {signal}\n{body}")
            else:
                self.lines.append(f".names {signal}\n{body}")
            self.signals[(side, current)] = signal
            stack.pop()
        return self.signals[key]

    # One output per pair, true where the two nets differ while care is true.
    def differ(self, first, second, care=()):
        name = f"d{len(self.outputs)}"
        if len(care) > 1:
            either = self.fresh()
            self.lines.append(f".names {' '.join(care)} {either}\n" + "".join(
                "-" * index + "1" + "-" * (len(care) - index - 1) + " 1\n" for index in range(len(care))))
            care = [either]
        if not care:
            self.lines.append(f".names {first} {second} {name}\n10 1\n01 1\n")
        else:
            self.lines.append(f".names {first} {second} {care[0]} {name}\n101 1\n011 1\n")
        self.outputs.append(name)
        return name

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            handle.write(".outputs " + " ".join(self.outputs) + "\n")
            handle.writelines(self.lines)
            handle.write(".end\n")


# After SAT sweeping an output that is proved never to differ is the constant 0. Any other output is a difference
# or a proof that did not finish, and the pair is not taken as equal.
def constant_outputs(path):
    drivers = {}
    outputs = []
    current = None
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line.startswith(".outputs"):
            outputs.extend(line.split()[1:])
        elif line.startswith(".names"):
            fields = line.split()[1:]
            current = (fields[:-1], [])
            drivers[fields[-1]] = current
        elif line and not line.startswith(".") and current is not None:
            current[1].append(line)
    if not outputs:
        fail(f"no outputs in {path}")

    def zero(signal, depth=0):
        inputs, rows = drivers.get(signal, (None, None))
        if inputs is None or depth > 4:
            return False
        if not inputs:
            return not rows or all(row.strip() == "0" for row in rows)
        if len(inputs) == 1 and rows in (["1 1"], ["0 0"]):
            return zero(inputs[0], depth + 1)
        return False

    return {name for name in outputs if zero(name)}


def run(miter, folder, label):
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, f"{label}.blif")
    result = os.path.join(folder, f"{label}_swept.blif")
    log = os.path.join(folder, f"{label}_abc.log")
    if os.path.exists(result):
        os.remove(result)
    miter.write(source)
    script = f"read_blif {source}; strash; &get -n; &fraig -x -C {ABC_CONFLICTS}; &put; fraig -C {ABC_CONFLICTS}; write_blif {result}"
    try:
        done = subprocess.run([ABC, "-c", script], stdout=open(log, "w"), stderr=subprocess.STDOUT,
                              timeout=ABC_TIMEOUT_S, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        fail(f"{label}: no answer within {ABC_TIMEOUT_S} s, see {log}")
    if done.returncode != 0 or not os.path.exists(result):
        fail(f"{label}: the sweep failed (exit {done.returncode}), see {log}")
    return constant_outputs(result)


def prove_pairs(cells, base, routed, patched, pairs, folder, label):
    """pairs: (name, patched net, routed net, patched care nets). Returns the names proved equal."""
    miter = Miter(cells, base)
    names = {}
    for name, patched_net, routed_net, care in pairs:
        first = miter.net(patched, "p", patched_net)
        second = miter.net(routed, "r", routed_net)
        care_signals = [miter.net(patched, "p", net) for net in care]
        names[miter.differ(first, second, care_signals)] = name
    if not names:
        return set()
    zero = run(miter, folder, label)
    return {names[output] for output in zero}
