#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Expected scan chain lengths from the chain reports
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PE_CHAINS   = 4
TILE_CHAINS = 17
TILE_CORE   = 16

HEADER = re.compile(r'^chain (\d+) scan_in\[(\d+)\] -> (\S+) flops (\d+) inverting ([01])\s*$')


class ReportError(Exception):
    pass


def read_report(path, count):
    """Return {chain: (target, flops, inverting, names)} with every chain present once."""
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = HEADER.match(line)
            if match:
                chain, port, target, flops, inverting = match.groups()
                chain = int(chain)
                if int(port) != chain:
                    raise ReportError(f'{path}:{number}: chain {chain} enters at scan_in[{port}]')
                if chain in chains:
                    raise ReportError(f'{path}:{number}: chain {chain} listed twice')
                if not 0 <= chain < count:
                    raise ReportError(f'{path}:{number}: chain {chain} outside 0 to {count - 1}')
                current = [target, int(flops), int(inverting), []]
                chains[chain] = current
            elif line.startswith(' ') and current is not None:
                current[3].append(line.strip())
            else:
                raise ReportError(f'{path}:{number}: line not understood: {line.rstrip()}')
    missing = [chain for chain in range(count) if chain not in chains]
    if missing:
        raise ReportError(f'{path}: no line for chain {", ".join(map(str, missing))}')
    return {chain: tuple(entry) for chain, entry in chains.items()}


def pe_chains(path):
    chains = read_report(path, PE_CHAINS)
    result = []
    for chain in range(PE_CHAINS):
        target, flops, inverting, names = chains[chain]
        if target != f'scan_out[{chain}]':
            raise ReportError(f'{path}: chain {chain} leaves at {target}, not scan_out[{chain}]')
        if flops < 1 or len(names) != flops:
            raise ReportError(f'{path}: chain {chain} states {flops} flops and lists {len(names)}')
        result.append((flops, inverting))
    return result


# A top chain below 16 is its top segment followed by the chain of the same
# number mod 4 in its PE; the segment's own flops are not listed.
def tile_chains(tile_path, pe_path):
    partition = pe_chains(pe_path)
    chains = read_report(tile_path, TILE_CHAINS)
    result = []
    for chain in range(TILE_CHAINS):
        target, flops, inverting, _ = chains[chain]
        if chain < TILE_CORE:
            if target != f'u_pe{chain // PE_CHAINS}':
                raise ReportError(f'{tile_path}: chain {chain} goes to {target}, not u_pe{chain // PE_CHAINS}')
            pe_flops, pe_inverting = partition[chain % PE_CHAINS]
            result.append((flops + pe_flops, inverting ^ pe_inverting))
        else:
            if target != f'scan_out[{chain}]':
                raise ReportError(f'{tile_path}: chain {chain} leaves at {target}, not scan_out[{chain}]')
            if flops < 1:
                raise ReportError(f'{tile_path}: chain {chain} has no flops')
            result.append((flops, inverting))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--pe', required=True, help='chain report of the PE')
    parser.add_argument('--tile', help='chain report of the top')
    parser.add_argument('--out', required=True, help='parameter file to write')
    args = parser.parse_args()

    try:
        chains = tile_chains(args.tile, args.pe) if args.tile else pe_chains(args.pe)
    except (OSError, ReportError) as error:
        print(f'scan_chains: {error}', file=sys.stderr)
        return 1

    lengths    = ', '.join(str(flops) for flops, _ in chains)
    inversions = ', '.join(str(inverting) for _, inverting in chains)
    with open(args.out, 'w') as out:
        out.write(f'localparam int SCAN_CHAINS = {len(chains)};\n')
        out.write(f'localparam int SCAN_LONGEST = {max(flops for flops, _ in chains)};\n')
        out.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit SCAN_INVERTING [SCAN_CHAINS] = '{{{inversions}}};\n")
    for chain, (flops, inverting) in enumerate(chains):
        print(f'scan_chains: chain {chain:2d} flops {flops:5d} inverting {inverting}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
