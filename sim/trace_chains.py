#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w+_ASAP7_75t_(R|L|SL)$")
NAME = r"(?:(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?)"
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


class NetlistError(Exception):
    pass


def strip_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, index = text.partition(" ")
        return name + index.strip() if index.strip() else name
    return re.sub(r"\s+", "", text)


def split_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unparsed connection {expression[:80]}")
        nets = []
        for part in expression[1:-1].split(","):
            nets.extend(split_nets(part))
        return nets
    if CONSTANT.match(expression):
        return [expression]
    if not re.fullmatch(NAME, expression):
        raise NetlistError(f"unparsed connection {expression[:80]}")
    return [strip_name(expression)]


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise NetlistError(f"no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise NetlistError(f"module {top} has no end")
    body = text[start.end():end]
    header_end = body.find(";")
    body = body[header_end + 1:]

    ports = {"input": set(), "output": set()}
    instances = []
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
            if not match:
                raise NetlistError(f"unparsed declaration {statement[:80]}")
            names = [strip_name(name) for name in match.group(5).split(",")]
            if keyword in ports:
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[keyword].add(f"{name}[{bit}]")
                    else:
                        ports[keyword].add(name)
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
            if not match:
                raise NetlistError(f"unparsed assignment {statement[:80]}")
            left, right = split_nets(match.group(1)), split_nets(match.group(2))
            if len(left) != len(right):
                raise NetlistError(f"assignment of unequal widths {statement[:80]}")
            aliases.extend(zip(right, left))
            continue
        match = re.fullmatch(r"(\S+)\s+(" + NAME + r")\s*\((.*)\)", statement, flags=re.S)
        if not match:
            raise NetlistError(f"unparsed statement {statement[:80]}")
        master, name, connections = match.group(1), strip_name(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", connections):
            depth, position = 1, pin.end()
            while depth:
                if position >= len(connections):
                    raise NetlistError(f"unbalanced pin {pin.group(1)} of {name}")
                depth += {"(": 1, ")": -1}.get(connections[position], 0)
                position += 1
            pins[pin.group(1)] = split_nets(connections[pin.end():position - 1])
        instances.append((master, name, pins))
    return ports, instances, aliases


def build_loads(instances, aliases):
    loads = {}
    for master, name, pins in instances:
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((master, name, pin, pins))
    for source, target in aliases:
        loads.setdefault(source, []).append(("assign", target, "A", {"Y": [target]}))
    return loads


def next_elements(net, loads, outputs):
    """Scan inputs and output ports reached from net through buffers and inverters, each with its inversion."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, invert = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            found.append(("port", current, invert))
        for master, name, pin, pins in loads.get(current, []):
            if master == "assign" or (BUFFER.match(master) and pin == "A"):
                pending.append((pins["Y"][0], invert))
            elif INVERTER.match(master) and pin == "A":
                pending.append((pins["Y"][0], invert ^ 1))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, invert))
            elif pin == "A" and set(pins) == {"A", "Y"}:
                raise NetlistError(f"one-input cell {name} of kind {master} is neither a buffer nor an inverter")
    return found


def trace(ports, instances, aliases):
    loads = build_loads(instances, aliases)
    flops = {name: pins for master, name, pins in instances if SCAN_FLOP.match(master)}
    chain_inputs = sorted((port for port in ports["input"] if port.startswith("scan_in[")),
                          key=lambda port: int(port[8:-1]))
    chain_outputs = {port for port in ports["output"] if port.startswith("scan_out[")}
    if not chain_inputs or len(chain_inputs) != len(chain_outputs):
        raise NetlistError(f"{len(chain_inputs)} scan inputs against {len(chain_outputs)} scan outputs")

    chains = []
    errors = []
    on_chain = set()
    for port in chain_inputs:
        index = int(port[8:-1])
        net, length, invert, members = port, 0, 0, []
        while True:
            found = next_elements(net, loads, chain_outputs)
            if len(found) != 1:
                where = f"after flop {members[-1]}" if members else "at its input"
                if not found:
                    errors.append(f"chain {index} breaks {where}: net {net} reaches no scan input or scan output")
                else:
                    names = ", ".join(item[1] for item in found[:4])
                    errors.append(f"chain {index} branches {where}: net {net} reaches {names}")
                break
            kind, name, step_invert = found[0]
            invert ^= step_invert
            if kind == "port":
                if name != f"scan_out[{index}]":
                    errors.append(f"chain {index} ends at {name}")
                elif length == 0:
                    errors.append(f"chain {index} has no flop")
                else:
                    chains.append((index, length, invert))
                break
            if name in on_chain:
                errors.append(f"chain {index} reaches flop {name} a second time")
                break
            on_chain.add(name)
            members.append(name)
            pins = flops[name]
            output = "QN" if "QN" in pins else "Q"
            if not pins.get(output):
                errors.append(f"chain {index} stops at flop {name}, whose {output} is open")
                break
            invert ^= 1 if output == "QN" else 0
            length += 1
            net = pins[output][0]
    missing = len(flops) - len(on_chain)
    if missing:
        errors.append(f"{missing} of {len(flops)} scan flops are on no chain")
    return chains, errors, len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sector_agent")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the shift testbench")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        ports, instances, aliases = read_netlist(args.netlist, args.top)
        chains, errors, flop_count = trace(ports, instances, aliases)
    except (OSError, NetlistError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    with open(args.summary, "w") as summary:
        summary.write(f"{'chain':>5} {'flops':>6} {'inverted':>8}\n")
        for index, length, invert in chains:
            summary.write(f"{index:>5} {length:>6} {('yes' if invert else 'no'):>8}\n")
        summary.write(f"{len(chains)} chains, {sum(chain[1] for chain in chains)} of {flop_count} scan flops\n")
    for error in errors:
        print(f"FAIL scan chains: {error}")
    if errors:
        return 1

    count = len(chains)
    with open(args.include, "w") as include:
        include.write(f"// Generated by sim/trace_chains.py from {args.netlist}\n")
        include.write(f"localparam int CHAINS = {count};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                      + ", ".join(str(chain[1]) for chain in chains) + "};\n")
        include.write("localparam bit CHAIN_INVERT [CHAINS] = '{"
                      + ", ".join(f"1'b{chain[2]}" for chain in chains) + "};\n")
    print(open(args.summary).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
