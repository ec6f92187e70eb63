#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_fault.py  Copy of a netlist with one scan or reset fault
# ----------------------------------------------------------------------------

# A flop is named by its instance name, by chain:K:P (position P, from 0,
# of chain K in a chain report) or by ~TEXT (the first instance with the pin
# in question whose name holds TEXT).

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
HEADER   = re.compile(r'^chain (\d+) ')


def plain(name):
    return name.strip().lstrip('\\').replace('\\', '')


def chain_flops(report, chain):
    flops = []
    current = None
    with open(report) as lines:
        for line in lines:
            match = HEADER.match(line)
            if match:
                current = int(match.group(1))
            elif line.startswith(' ') and current == chain:
                flops.append(plain(line))
    return flops


def instances(lines):
    """Yield (name, first line, last line) of every instance."""
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
            last = index
            while not lines[last].rstrip().endswith(';'):
                last += 1
            yield plain(match.group(2)), index, last
            index = last + 1
        else:
            index += 1


def resolve(reference, found, report, lines, pin):
    if reference.startswith('chain:'):
        _, chain, position = reference.split(':')
        flops = chain_flops(report, int(chain))
        if int(position) >= len(flops):
            raise KeyError(f'chain {chain} has no position {position}')
        reference = flops[int(position)]
    if reference.startswith('~'):
        for name, (first, last) in found.items():
            if reference[1:] in name and has_pin(lines, first, last, pin):
                return name
        raise KeyError(f'no instance with pin {pin} holds {reference[1:]}')
    if plain(reference) not in found:
        raise KeyError(f'no instance {reference}')
    return plain(reference)


def has_pin(lines, first, last, pin):
    return any(f'.{pin}(' in lines[number] for number in range(first, last + 1))


def pin_span(lines, first, last, pin):
    """Return (line, start, end) of the net on one pin of an instance."""
    pattern = re.compile(r'\.' + pin + r'\(\s*(\\\S+\s+|[^\s()]+)\s*\)')
    for number in range(first, last + 1):
        match = pattern.search(lines[number])
        if match:
            return number, match.start(1), match.end(1)
    raise KeyError(f'no pin {pin}')


def replace(lines, span, text):
    number, start, end = span
    lines[number] = lines[number][:start] + text + lines[number][end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('out')
    parser.add_argument('--report', help='chain report for chain:K:P')
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument('--swap-si', nargs=2, metavar='FLOP', help='exchange the nets on two SI pins')
    fault.add_argument('--tie-si', metavar='FLOP', help='tie one SI pin low')
    fault.add_argument('--undrive-d', metavar='FLOP', help='move one D pin onto a net with no driver')
    args = parser.parse_args()

    lines = open(args.netlist).read().split('\n')
    found = {name: (first, last) for name, first, last in instances(lines)}

    try:
        if args.swap_si:
            names = [resolve(reference, found, args.report, lines, 'SI') for reference in args.swap_si]
            spans = [pin_span(lines, *found[name], 'SI') for name in names]
            nets  = [lines[n][s:e] for n, s, e in spans]
            if nets[0].strip() == nets[1].strip():
                raise KeyError('both SI pins are on one net')
            for span, net in sorted(zip(spans, reversed(nets)), key=lambda item: item[0], reverse=True):
                replace(lines, span, net)
            change = f'SI of {names[0]} and {names[1]} swapped'
        elif args.tie_si:
            name = resolve(args.tie_si, found, args.report, lines, 'SI')
            replace(lines, pin_span(lines, *found[name], 'SI'), "1'b0")
            change = f'SI of {name} tied low'
        else:
            name = resolve(args.undrive_d, found, args.report, lines, 'D')
            first, last = found[name]
            replace(lines, pin_span(lines, first, last, 'D'), 'fault_undriven')
            lines.insert(first, ' wire fault_undriven;')
            change = f'D of {name} on an undriven net'
    except (KeyError, OSError) as error:
        print(f'netlist_fault: {error}', file=sys.stderr)
        return 1

    with open(args.out, 'w') as out:
        out.write('\n'.join(lines))
    print(f'netlist_fault: {change} in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
