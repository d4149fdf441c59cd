#!/usr/bin/env python3
"""Cells, logic cells and registers of each unit instance of the synthesized netlist, as an RST table."""
import re
import sys
from collections import defaultdict

KIT = re.compile(r'_ASAP7_75t_(L|R|SL)$')
BUFFER = re.compile(r'^(BUF|HB)')
TIE = re.compile(r'^TIE')
REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL)')
MACRO = re.compile(r'^fake(ram|regfile)')
INSTANCE = re.compile(r'^\s*(\\?\S+)\s+(\\?\S+)\s*\(')


def read_netlist(path):
    modules = {}
    current = None
    for line in open(path):
        if line.startswith('module '):
            current = line.split()[1].split('(')[0]
            modules[current] = []
        elif line.startswith('endmodule'):
            current = None
        elif current is not None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ('input', 'output', 'inout', 'wire', 'assign', 'reg'):
                modules[current].append((match.group(1).lstrip('\\'), match.group(2).lstrip('\\')))
    return modules


def count(modules, name, memo):
    if name in memo:
        return memo[name]
    total = defaultdict(int)
    for master, _ in modules[name]:
        if master in modules:
            for key, value in count(modules, master, memo).items():
                total[key] += value
        elif KIT.search(master):
            total['cells'] += 1
            if BUFFER.match(master):
                total['buffers'] += 1
            elif TIE.match(master):
                total['ties'] += 1
            elif REGISTER.match(master):
                total['registers'] += 1
        elif MACRO.match(master):
            total['macros'] += 1
        else:
            sys.exit(f'unit_cells: cell {master} in {name} is neither a module, a kit cell nor a macro')
    memo[name] = total
    return total


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: unit_cells.py NETLIST CELL_COUNT')
    modules = read_netlist(sys.argv[1])
    expected = dict(line.split() for line in open(sys.argv[2]) if line.strip())
    top = 'sector_agent'
    if top not in modules:
        sys.exit(f'unit_cells: no module {top} in {sys.argv[1]}')

    # UNITS
    memo = {}
    rows = []
    own = defaultdict(int)
    for master, instance in modules[top]:
        if master in modules:
            totals = count(modules, master, memo)
            unit = re.sub(r'\$\d+$|__[0-9a-f]+$', '', master)
            rows.append((instance, unit, totals))
        else:
            counted = count({top + '.cell': [(master, instance)], **modules}, top + '.cell', {})
            for key, value in counted.items():
                own[key] += value
    rows.sort(key=lambda row: -row[2]['cells'])
    rows.append(('(top level)', top, own))

    # TOTALS
    grand = defaultdict(int)
    for _, _, totals in rows:
        for key, value in totals.items():
            grand[key] += value
    for key in ('cells', 'registers', 'macros'):
        if str(grand[key]) != expected.get(key):
            sys.exit(f'unit_cells: {key} add up to {grand[key]}, the cell count says {expected.get(key)}')
    logic = grand['cells'] - grand['buffers'] - grand['ties']
    if str(logic) != expected.get('logic_cells'):
        sys.exit(f'unit_cells: logic cells add up to {logic}, the cell count says {expected.get("logic_cells")}')

    # TABLE
    header = ('Instance', 'Module', 'Logic cells', 'Registers', 'Macros')
    body = [(instance, unit, str(t['cells'] - t['buffers'] - t['ties']), str(t['registers']), str(t['macros']))
            for instance, unit, t in rows]
    body.append(('total', '', str(logic), str(grand['registers']), str(grand['macros'])))
    widths = [max(len(r[i]) for r in [header] + body) for i in range(len(header))]
    rule = '  '.join('=' * w for w in widths)
    print(rule)
    print('  '.join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for r in body:
        print('  '.join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    print(rule)


if __name__ == '__main__':
    main()
