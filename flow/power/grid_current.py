#!/usr/bin/env python3
# ============================================================================
# grid_current.py : grid segment and via current against LEF limits
# ============================================================================

import argparse
import collections
import csv
import math
import os
import re
import sys

BUCKET_DBU      = 20000
ANNOTATED_LIMIT = 0.95
POWER_AGREEMENT = 0.02


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology limits
# ----------------------------------------------------------------------------


def read_lef(path):
    layers = []
    current = None
    with open(path) as handle:
        for line in handle:
            code = line.split('#', 1)[0].strip()
            if not code:
                continue
            if current is None:
                match = re.fullmatch(r'LAYER\s+([^\s;]+)', code)
                if match:
                    current = {'name': match.group(1), 'type': None, 'limit': None, 'table': False}
                continue
            if code == f'END {current["name"]}':
                layers.append(current)
                current = None
                continue
            match = re.match(r'TYPE\s+(\w+)', code)
            if match:
                current['type'] = match.group(1)
            if code.startswith('DCCURRENTDENSITY'):
                match = re.fullmatch(r'DCCURRENTDENSITY\s+AVERAGE\s+([-+0-9.eE]+)\s*;', code)
                if match:
                    current['limit'] = float(match.group(1))
                else:
                    current['table'] = True
    return [layer for layer in layers if layer['type'] in ('ROUTING', 'CUT')]


def cut_between(layers):
    cuts = {}
    for index in range(1, len(layers) - 1):
        below, cut, above = layers[index - 1:index + 2]
        if cut['type'] == 'CUT' and below['type'] == 'ROUTING' and above['type'] == 'ROUTING':
            cuts[(below['name'], above['name'])] = cut['name']
            cuts[(above['name'], below['name'])] = cut['name']
    return cuts


# ----------------------------------------------------------------------------
# Analysis outputs
# ----------------------------------------------------------------------------


def read_design(path):
    values = {}
    resistance = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'layer':
                resistance[fields[1]] = float(fields[3])
            else:
                values[fields[0]] = ' '.join(fields[1:])
    for key in ('database', 'parasitics', 'activity', 'annotated_pins', 'unannotated_pins', 'design_power', 'dbu'):
        if key not in values:
            raise CheckError(f'{path} lacks {key}')
    if not resistance:
        raise CheckError(f'{path} lacks layer resistances')
    return values, resistance


def read_ir_report(path):
    with open(path) as handle:
        text = handle.read()
    figures = {}
    for key, label in (('power_w', 'Total power'), ('worst_v', 'Worstcase voltage'),
                       ('drop_v', 'Worstcase IR drop'), ('resistors', 'Number of resistors')):
        match = re.search(label + r'\s*:\s*([-+0-9.eE]+)', text)
        if not match:
            raise CheckError(f'{path} has no "{label}"')
        figures[key] = float(match.group(1))
    return figures


class Shapes:
    def __init__(self, path):
        self.buckets = collections.defaultdict(list)
        self.vias = collections.defaultdict(list)
        self.layers = set()
        self.count = 0
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == 'via':
                    layer = fields[1]
                    x0, y0, x1, y1, cuts = (int(value) for value in fields[2:7])
                    self.add(self.vias, layer, (x0, y0, x1, y1, cuts))
                    continue
                layer = fields[0]
                x0, y0, x1, y1 = (int(value) for value in fields[1:5])
                self.add(self.buckets, layer, (x0, y0, x1, y1))
                self.layers.add(layer)
                self.count += 1

    @staticmethod
    def add(index, layer, box):
        for i in range(box[0] // BUCKET_DBU, box[2] // BUCKET_DBU + 1):
            for j in range(box[1] // BUCKET_DBU, box[3] // BUCKET_DBU + 1):
                index[(layer, i, j)].append(box)

    def around(self, layer, x, y):
        for box in self.buckets.get((layer, x // BUCKET_DBU, y // BUCKET_DBU), ()):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                yield box

    def cuts(self, layer, first, second):
        # The analysis may join a via to nodes just outside its drawn box, so
        # the via nearest to the connection is taken within its own size
        x = (first[0] + second[0]) / 2
        y = (first[1] + second[1]) / 2
        best = None
        for i in range(int(x) // BUCKET_DBU - 1, int(x) // BUCKET_DBU + 2):
            for j in range(int(y) // BUCKET_DBU - 1, int(y) // BUCKET_DBU + 2):
                for x0, y0, x1, y1, cuts in self.vias.get((layer, i, j), ()):
                    margin = max(x1 - x0, y1 - y0)
                    if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
                        distance = math.hypot(x - (x0 + x1) / 2, y - (y0 + y1) / 2)
                        if best is None or distance < best[0]:
                            best = (distance, cuts)
        return best[1] if best else None

    def contains(self, layer, x, y):
        return any(True for _ in self.around(layer, x, y))

    def width(self, layer, first, second):
        # Widest shape that holds the whole segment and runs along it. Cell
        # pins overlap the rails exactly, so the union is no wider than that.
        (xa, ya), (xb, yb) = first, second
        if xa != xb and ya != yb:
            return None
        best = None
        for x0, y0, x1, y1 in self.around(layer, xa, ya):
            if not (x0 <= xb <= x1 and y0 <= yb <= y1):
                continue
            across, along = (y1 - y0, x1 - x0) if ya == yb else (x1 - x0, y1 - y0)
            if across <= along:
                best = max(best or 0, across)
        return best


def node(name):
    prefix, x, y = name.rsplit('_', 2)
    kind, layer = prefix.split('_', 1)
    return kind, layer, int(x), int(y)


class Network:
    def __init__(self, path):
        self.path = path
        self.sink_a = 0.0

    def __iter__(self):
        with open(self.path) as handle:
            for line in handle:
                if line.startswith('R'):
                    fields = line.split()
                    yield node(fields[1]), node(fields[2]), float(fields[3].split('=', 1)[1])
                elif line.startswith('I'):
                    self.sink_a += float(line.split()[-1])


# ----------------------------------------------------------------------------
# Current density per layer
# ----------------------------------------------------------------------------


def measure(net, directory, dbu, resistance, cuts, shapes):
    worst = {}
    unchecked = collections.Counter()
    touched = set()
    pin_worst_ma = 0.0
    join_worst_ma = 0.0
    network = Network(os.path.join(directory, f'{net}.sp'))

    with open(os.path.join(directory, f'{net}.em.csv')) as handle:
        rows = csv.reader(handle)
        next(rows, None)
        for first, second, ohms in network:
            # Joins to instance and block pins carry no current in the EM file
            if first[0] != 'Node' or second[0] != 'Node':
                continue
            row = next(rows, None)
            if row is None:
                raise CheckError(f'{net}: EM file ends before the network')
            coordinates = [round(float(value) * dbu) for value in (row[1], row[2], row[4], row[5])]
            expected = [first[2], first[3], second[2], second[3]]
            if (row[0], row[3]) != (first[1], second[1]) or \
                    any(abs(a - b) > 1 for a, b in zip(coordinates, expected)):
                raise CheckError(f'{net}: EM row {",".join(row[:6])} does not match the network')
            current_ma = abs(float(row[6])) * 1e3

            # Connections inside the metal of cell and macro pins are not grid
            if not (shapes.contains(first[1], first[2], first[3]) and shapes.contains(second[1], second[2], second[3])):
                unchecked['pin metal'] += 1
                pin_worst_ma = max(pin_worst_ma, current_ma)
                continue

            if first[1] == second[1]:
                layer = first[1]
                width = shapes.width(layer, first[2:], second[2:])
                if width is None:
                    unchecked['join inside a shape'] += 1
                    join_worst_ma = max(join_worst_ma, current_ma)
                    continue
                width_um = width / dbu
                density = current_ma / width_um
                detail = f'{width_um:.2f} um wide'
            else:
                layer = cuts.get((first[1], second[1]))
                if layer is None or ohms <= 0:
                    unchecked['not adjacent'] += 1
                    continue
                # The analysis splits a long via array among several nodes, so
                # the cuts of one connection follow from its resistance
                cut_count = resistance[layer] / ohms
                drawn = shapes.cuts(layer, first[2:], second[2:])
                if drawn is None or cut_count > drawn * 1.02 or cut_count < 0.98:
                    unchecked['via resistance unlike its cuts'] += 1
                    continue
                density = current_ma / cut_count
                detail = f'{cut_count:.0f} cuts'

            touched.update((first[1], second[1]))
            entry = worst.setdefault(layer, {'count': 0, 'density': -1.0})
            entry['count'] += 1
            if density > entry['density']:
                entry.update({
                    'density': density,
                    'current_ma': current_ma,
                    'detail': detail,
                    'x': (first[2] + second[2]) / 2 / dbu,
                    'y': (first[3] + second[3]) / 2 / dbu,
                })
        if next(rows, None) is not None:
            raise CheckError(f'{net}: EM file holds more rows than the network')

    return worst, unchecked, touched, (pin_worst_ma, join_worst_ma), network.sink_a * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--dir', required=True)
    parser.add_argument('--nets', nargs='+', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    failures = []
    lines = []
    table = []
    try:
        layers = read_lef(args.lef)
        limits = {layer['name']: layer for layer in layers}
        order = {layer['name']: index for index, layer in enumerate(layers)}
        cuts = cut_between(layers)
        design, resistance = read_design(os.path.join(args.dir, 'grid_design.txt'))
        dbu = int(design['dbu'])
        design_power_w = float(design['design_power'])
        pins = int(design['annotated_pins']) + int(design['unannotated_pins'])
        annotated = int(design['annotated_pins']) / pins if pins else 0.0

        lines.append(f'{"database":<20}{design["database"]}')
        lines.append(f'{"parasitics":<20}{design["parasitics"]}')
        lines.append(f'{"activity":<20}{design["activity"]}, {annotated:.1%} of pins annotated')
        lines.append(f'{"design power":<20}{design_power_w * 1e3:.3f} mW at the typical corner')
        lines.append(f'{"sources":<20}every TopMetal1 strap node (analyze_power_grid -source_type STRAPS)')
        lines.append(f'{"limits":<20}DCCURRENTDENSITY AVERAGE of {args.lef}')
        lines.append(f'{"":<20}mA per um of width for wires, mA per cut for vias')
        lines.append('')
        if annotated < ANNOTATED_LIMIT:
            failures.append(f'{annotated:.1%} of pins annotated from the activity, below {ANNOTATED_LIMIT:.0%}')

        for net in args.nets:
            ir = read_ir_report(os.path.join(args.dir, f'{net}.ir.rpt'))
            shapes = Shapes(os.path.join(args.dir, f'{net}.shapes.txt'))
            worst, unchecked, touched, (pin_worst_ma, join_worst_ma), sink_ma = measure(
                net, args.dir, dbu, resistance, cuts, shapes)

            measured = sum(entry['count'] for entry in worst.values())
            if shapes.count == 0 or measured == 0 or sink_ma <= 0:
                failures.append(f'{net}: nothing measured ({shapes.count} shapes, {measured} segments, {sink_ma:.3f} mA)')
            if design_power_w > 0 and abs(ir['power_w'] / design_power_w - 1) > POWER_AGREEMENT:
                failures.append(f'{net}: grid analysis power {ir["power_w"] * 1e3:.3f} mW differs from the design power')
            for layer in sorted(shapes.layers - touched):
                failures.append(f'{net} {layer}: grid shapes without a measured segment or via')
            for reason, count in unchecked.items():
                if reason not in ('pin metal', 'join inside a shape'):
                    failures.append(f'{net}: {count} grid connections not measured ({reason})')

            lines.append(f'{net}: sink current {sink_ma:.2f} mA, analysis power {ir["power_w"] * 1e3:.3f} mW, '
                         f'worst IR drop {ir["drop_v"] * 1e3:.2f} mV, {int(ir["resistors"])} resistors')
            lines.append(f'{net}: {unchecked["pin metal"]} connections inside cell and macro pin metal not checked '
                         f'(largest {pin_worst_ma:.4f} mA)')
            lines.append(f'{net}: {unchecked["join inside a shape"]} joins across or inside a grid shape not checked '
                         f'(largest {join_worst_ma:.4f} mA)')

            for layer in sorted(set(worst) - set(order)):
                failures.append(f'{net} {layer}: layer not in the LEF')
            for layer in sorted(set(worst) & set(order), key=order.get):
                entry = worst[layer]
                limit = limits[layer]['limit']
                unit = 'mA/um' if limits[layer]['type'] == 'ROUTING' else 'mA/cut'
                if limit is None:
                    form = 'a table, which is not read' if limits[layer]['table'] else 'missing'
                    failures.append(f'{net} {layer}: DCCURRENTDENSITY AVERAGE in the LEF is {form}')
                    use = 'no limit'
                else:
                    use = f'{entry["density"] / limit:.1%}'
                    if entry['density'] > limit:
                        failures.append(f'{net} {layer}: {entry["density"]:.4f} {unit} at '
                                        f'({entry["x"]:.2f}, {entry["y"]:.2f}) is above {limit:g}')
                table.append((net, layer, entry['count'], f'{entry["density"]:.4f}', f'{limit:g}' if limit is not None else '-',
                              unit, use, f'{entry["current_ma"]:.4f}', entry['detail'],
                              f'({entry["x"]:.2f}, {entry["y"]:.2f})'))
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f'check did not complete: {error}')

    lines.append('')
    header = ('Net', 'Layer', 'Elements', 'Worst', 'Limit', 'Unit', 'Use', 'mA', 'Element', 'At (um)')
    widths = (5, 11, 10, 10, 7, 8, 8, 9, 14, 22)
    lines.append(''.join(f'{value:<{width}}' for value, width in zip(header, widths)))
    for row in table:
        lines.append(''.join(f'{str(value):<{width}}' for value, width in zip(row, widths)))
    lines.append('')
    lines.extend(f'FAIL {failure}' for failure in failures)
    lines.append('GRID CURRENT FAIL' if failures else 'GRID CURRENT PASS')
    text = '\n'.join(lines) + '\n'
    with open(args.output, 'w') as handle:
        handle.write(text)
    print(text, end='')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
