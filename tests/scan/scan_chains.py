#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace or break scan chains in a netlist
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
PIN      = re.compile(r'\.(\w+)\((.*?)\)\s*(?:,|$)', re.S)
ASSIGN   = re.compile(r'^\s*assign\s+scan_out\[(\d+)\]\s*=\s*(.*?)\s*;', re.M)


def read_cells(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        cells[match.group(2)] = (match.group(1), pins, match.start(3), match.end(3))
    return cells


def is_pass(master):
    return master.startswith(('sg13g2_buf_', 'sg13g2_dlygate'))


def trace(cells, chains):
    # Scan data runs from flop or lockup latch to the next one, possibly
    # through the buffers and delay cells of repair
    readers = {}
    for name, (master, pins, *_) in cells.items():
        if 'SCD' in pins:
            readers.setdefault(pins['SCD'], []).append(name)
        elif master.startswith('sg13g2_dllrq'):
            readers.setdefault(pins['D'], []).append(name)
        elif is_pass(master):
            readers.setdefault(pins['A'], []).append(name)

    def scan_readers(net, seen):
        found = []
        nets  = [net]
        for name in readers.get(net, []):
            if is_pass(cells[name][0]):
                out = cells[name][1]['X']
                if out not in seen:
                    seen.add(out)
                    more, more_nets = scan_readers(out, seen)
                    found += more
                    nets  += more_nets
            else:
                found.append(name)
        return found, nets

    paths = []
    for chain in range(chains):
        net  = f'scan_in[{chain}]'
        path = []
        while True:
            found, nets = scan_readers(net, {net})
            if not found:
                break
            if len(found) != 1:
                sys.exit(f'chain {chain}: net {net} feeds {len(found)} scan inputs')
            name = found[0]
            path.append(name)
            if len(path) > len(cells):
                sys.exit(f'chain {chain}: loop at {name}')
            net = cells[name][1]['Q']
        paths.append((path, nets))
    return paths


def idle_spares(cells):
    ties = {pins.get('L_LO') for master, pins, *_ in cells.values() if master == 'sg13g2_tielo'}
    return {name for name, (master, pins, *_) in cells.items()
            if name.startswith('spare_') and master.startswith('sg13g2_sdfrbp') and pins.get('SCE') in ties}


def shift_enable_faults(cells):
    # Every scan flop's SCE must hang on scan_en through buffers alone, which
    # is what lets the shift mode leave the D inputs untimed
    drivers = {}
    for name, (master, pins, *_) in cells.items():
        # An unused spare buffer has its output open
        if is_pass(master) and 'X' in pins:
            drivers[pins['X']] = pins['A']
    # Unused spare flops hold SCE on a tie cell and are in no chain
    faults = []
    idle = idle_spares(cells)
    for name, (master, pins, *_) in cells.items():
        if not master.startswith('sg13g2_sdfrbp') or name in idle:
            continue
        net = pins['SCE']
        for _ in range(64):
            if net not in drivers:
                break
            net = drivers[net]
        if net != 'scan_en':
            faults.append(name)
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', type=int, default=4)
    parser.add_argument('--break-chain', type=int)
    parser.add_argument('--output')
    args = parser.parse_args()

    text  = open(args.netlist).read()
    cells = read_cells(text)
    ends  = {int(chain): net for chain, net in ASSIGN.findall(text)}
    paths = trace(cells, args.chains)

    failed = False
    for chain, (path, last_nets) in enumerate(paths):
        flops   = sum(1 for name in path if 'SCD' in cells[name][1])
        latches = len(path) - flops
        port    = f'scan_out[{chain}]'
        closed  = ends.get(chain) in last_nets or port in last_nets
        print(f'chain {chain}: {flops} flops, {latches} lockup latches, '
              f'ends on scan_out[{chain}]: {"yes" if closed else "no"}')
        failed |= not closed

    # The middle flop's scan input is moved to its predecessor's, which drops
    # that predecessor from the chain
    if args.break_chain is not None:
        path = [name for name in paths[args.break_chain][0] if 'SCD' in cells[name][1]]
        victim   = path[len(path) // 2]
        skipped  = path[len(path) // 2 - 1]
        new_net  = cells[skipped][1]['SCD']
        old_net  = cells[victim][1]['SCD']
        start, end = cells[victim][2], cells[victim][3]
        body = re.sub(r'\.SCD\((.*?)\)', lambda _: f'.SCD({new_net} )', text[start:end], count=1, flags=re.S)
        open(args.output, 'w').write(text[:start] + body + text[end:])
        print(f'broken: SCD of {victim} moved from {old_net} to {new_net}')

    faults = shift_enable_faults(cells)
    spares = len(idle_spares(cells))
    enables = sum(1 for master, *_ in cells.values() if master.startswith('sg13g2_sdfrbp')) - spares
    print(f'shift enable: {enables - len(faults)} of {enables} scan flops on scan_en, '
          f'{spares} spare flops left out')
    failed |= bool(faults) or enables == 0

    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
