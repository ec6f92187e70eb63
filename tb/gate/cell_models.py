#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py  Wrappers for netlist cells that the models lack
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)$')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'supply0', 'supply1'}


def read_modules(path):
    """Return {name: [(direction, port), ...]} of the modules of one file."""
    text = open(path, errors='replace').read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)\bendmodule', text, re.S):
        name, header, body = match.group(1), match.group(3), match.group(4)
        order = [port.strip() for port in header.split(',')] if header and header.strip() else []
        directions = {}
        for declaration in re.finditer(r'\b(input|output|inout)\b([^;]*);', body):
            for port in declaration.group(2).replace('wire', '').replace('reg', '').split(','):
                directions[port.strip()] = declaration.group(1)
        if header and '[' not in header and all(port in directions for port in order):
            modules[name] = [(directions[port], port) for port in order]
        else:
            modules[name] = None
    return modules


def used_cells(path):
    """Return {cell: has_pins} of the instances in one netlist."""
    cells = {}
    with open(path, errors='replace') as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            has_pins = match.group(3).strip() != ');'
            cells[cell] = cells.get(cell, False) or has_pins
    return cells


def wrapper(name, target, ports):
    lines = [f'module {name} ({", ".join(port for _, port in ports)});']
    for direction, port in ports:
        lines.append(f'  {direction} {port};')
    connections = ', '.join(f'.{port}({port})' for _, port in ports)
    lines.append(f'  {target} twin ({connections});')
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--models', nargs='+', required=True)
    parser.add_argument('--netlists', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    known = {}
    for path in args.models + args.netlists:
        known.update(read_modules(path))

    used = {}
    for path in args.netlists:
        for cell, has_pins in used_cells(path).items():
            used[cell] = used.get(cell, False) or has_pins

    blocks = []
    missing = []
    for cell in sorted(used):
        if cell in known:
            continue
        twin = re.sub(r'_ASAP7_75t_L$', '_ASAP7_75t_R', cell)
        if twin != cell and known.get(twin):
            blocks.append(wrapper(cell, twin, known[twin]))
        elif not used[cell]:
            blocks.append(f'module {cell};\nendmodule')
        else:
            missing.append(cell)

    if missing:
        print('cell_models: no model for ' + ' '.join(missing), file=sys.stderr)
        return 1

    # The wrappers carry no timing of their own.
    with open(args.out, 'w') as out:
        out.write('`timescale 1ns/10ps\n\n')
        out.write('\n\n'.join(blocks) + '\n')
    print(f'cell_models: {len(used)} cell types, {len(blocks)} wrapped in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
