#!/usr/bin/env python3
# ============================================================================
# power_check.py : power figures of the three runs and limits
# ============================================================================

import argparse
import bisect
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import read_cells  # noqa: E402

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CLOCK_PERIOD_NS    = 8.70
SUPPLY_V           = 1.20
TREE_BUFFER        = 'sg13g2_buf_4'
TREE_FANOUT        = 8
BUFFER_SLEW_NS     = 0.10
CLOCK_WIRE_PF_UM   = 1.44812e-4
STEINER_FACTOR     = 0.7

GROUP_TOLERANCE    = 1e-3

IDLE_LIMIT         = 0.15
HALF_LIMIT         = 0.60
GATED_LIMIT        = 0.90
ANNOTATED_LIMIT    = 0.95
PASSTHROUGH_SPREAD = 0.10

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

TEXT_KEYS = ('run', 'parasitics', 'clock_tree')
NUMBER_KEYS = (
    'unannotated_drivers', 'annotated_pins', 'unannotated_pins',
    'passthrough_in', 'passthrough_out',
    'total_internal', 'total_switching', 'total_leakage', 'total_total',
    'sequential_internal', 'sequential_switching', 'sequential_leakage', 'sequential_total',
    'combinational_internal', 'combinational_switching', 'combinational_leakage', 'combinational_total',
    'clock_internal', 'clock_switching', 'clock_leakage', 'clock_total',
    'macro_internal', 'macro_switching', 'macro_leakage', 'macro_total',
    'flops', 'gated_flops',
    'clock_buffers', 'clock_gates', 'clock_cells_total',
    'registers', 'register_total', 'clock_pin_internal', 'clock_pin_switching',
    'spare_cells', 'spare_total',
)
GROUPS = ('sequential', 'combinational', 'clock')
PARTS = ('internal', 'switching', 'leakage', 'total')


class InputError(Exception):
    pass


def read_run(path):
    values = {}
    clock_nets = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == 'clock_net':
                    clock_nets.append({
                        'name': fields[1],
                        'kind': fields[2],
                        'sinks': int(fields[3]),
                        'pin_cap_pf': float(fields[4]) * 1e12,
                        'width_um': float(fields[5]),
                        'height_um': float(fields[6]),
                        'density': float(fields[7]),
                    })
                elif fields[0] in TEXT_KEYS:
                    values[fields[0]] = ' '.join(fields[1:])
                else:
                    values[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                raise InputError(f'{path} line {number} is not readable: {line.strip()}')
    missing = [key for key in TEXT_KEYS + NUMBER_KEYS if key not in values]
    if missing:
        raise InputError(f'{path} lacks ' + ', '.join(missing))
    values['clock_nets'] = clock_nets
    return values


def bench_result(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')
    passed = any(line == 'BENCH PASS' for line in lines)
    window = next((line for line in lines if line.startswith('POWER window')), '')
    match = re.search(r'(\d+) cycles', window)
    if not match:
        raise InputError(f'{path} has no activity window')
    checked = next((line for line in lines if line.startswith('checked ')), '')
    passthrough = re.search(r'(\d+) pass-through cycles', checked)
    if not passthrough:
        raise InputError(f'{path} has no pass-through count')
    return passed, int(match.group(1)), int(passthrough.group(1))


def interpolate(index_1, index_2, values, x, y):
    def bracket(axis, value):
        position = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        low, high = axis[position - 1], axis[position]
        return position - 1, position, (value - low) / (high - low)

    i0, i1, fx = bracket(index_1, x)
    j0, j1, fy = bracket(index_2, y)
    top = values[i0][j0] * (1 - fy) + values[i0][j1] * fy
    bottom = values[i1][j0] * (1 - fy) + values[i1][j1] * fy
    return top * (1 - fx) + bottom * fx


class TreeBuffer:
    def __init__(self, liberty):
        cell = read_cells(liberty, {TREE_BUFFER})[TREE_BUFFER]
        self.leakage_w = float(cell.attr('cell_leakage_power')) * 1e-12
        pins = {pin.args[0]: pin for pin in cell.children('pin')}
        self.input_pf = float(pins['A'].attr('capacitance'))
        power = pins['X'].children('internal_power')[0]
        self.tables = []
        for kind in ('rise_power', 'fall_power'):
            table = power.children(kind)[0]
            index_1 = [float(value) for value in table.children('index_1')[0].args[0].split(',')]
            index_2 = [float(value) for value in table.children('index_2')[0].args[0].split(',')]
            rows = [[float(value) for value in row.split(',')] for row in table.children('values')[0].args]
            self.tables.append((index_1, index_2, rows))

    def energy_pj(self, load_pf):
        # Mean internal energy of one output transition
        return sum(interpolate(*table, BUFFER_SLEW_NS, load_pf) for table in self.tables) / 2


# ----------------------------------------------------------------------------
# Clock tree estimate
# ----------------------------------------------------------------------------


def tree_estimate(net, buffer):
    sinks = net['sinks']
    buffers = 0
    level = sinks
    while level > TREE_FANOUT:
        level = math.ceil(level / TREE_FANOUT)
        buffers += level

    # Steiner length per level, summed as a geometric series over the levels
    area = max(net['width_um'], 1.0) * max(net['height_um'], 1.0)
    series = 1.0 / (1.0 - 1.0 / math.sqrt(TREE_FANOUT))
    wire_um = max(STEINER_FACTOR * math.sqrt(sinks * area) * series, net['width_um'] + net['height_um'])
    wire_pf = wire_um * CLOCK_WIRE_PF_UM

    # A port-driven net has no driving cell, so its sink pins are not in the report
    added_pf = wire_pf + buffers * buffer.input_pf
    if net['kind'] == 'port':
        added_pf += net['pin_cap_pf']

    density = net['density']
    switching_w = 0.5 * added_pf * 1e-12 * SUPPLY_V ** 2 * density
    internal_w = 0.0
    if buffers:
        load_pf = (wire_pf + net['pin_cap_pf'] + buffers * buffer.input_pf) / buffers
        internal_w = buffers * buffer.energy_pj(load_pf) * 1e-12 * density
    leakage_w = buffers * buffer.leakage_w
    return {
        'buffers': buffers,
        'wire_um': wire_um,
        'internal_w': internal_w,
        'switching_w': switching_w,
        'leakage_w': leakage_w,
    }


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------


def figures(values, buffer):
    tree = {'buffers': 0, 'wire_um': 0.0, 'internal_w': 0.0, 'switching_w': 0.0, 'leakage_w': 0.0}
    for net in values['clock_nets']:
        for key, value in tree_estimate(net, buffer).items():
            tree[key] += value

    internal = values['total_internal'] - values['macro_internal'] + tree['internal_w']
    switching = values['total_switching'] - values['macro_switching'] + tree['switching_w']
    leakage = values['total_leakage'] - values['macro_leakage'] + tree['leakage_w']
    tree_w = tree['internal_w'] + tree['switching_w'] + tree['leakage_w']
    total = internal + switching + leakage
    pins = values['annotated_pins'] + values['unannotated_pins']
    cycle_s = CLOCK_PERIOD_NS * 1e-9

    # The tree estimate joins the clock group, as the built tree would
    groups = {group: {part: values[f'{group}_{part}'] * 1e3 for part in PARTS} for group in GROUPS}
    for part in ('internal', 'switching', 'leakage'):
        groups['clock'][part] += tree[f'{part}_w'] * 1e3
    groups['clock']['total'] += tree_w * 1e3
    groups['macro'] = {part: values[f'macro_{part}'] * 1e3 for part in PARTS}
    clock_mw = (values['clock_total'] + tree_w) * 1e3
    clock_pins_mw = values['clock_pin_internal'] * 1e3
    return {
        'groups': groups,
        'clock_pins_mw': clock_pins_mw,
        'clock_network_mw': clock_mw + clock_pins_mw,
        'clock_share': (clock_mw + clock_pins_mw) / (total * 1e3) if total > 0 else 0.0,
        'all_mw': total * 1e3 + values['macro_total'] * 1e3,
        'clock_buffers': int(values['clock_buffers']),
        'clock_gates': int(values['clock_gates']),
        'registers': int(values['registers']),
        'total_mw': total * 1e3,
        'internal_mw': internal * 1e3,
        'switching_mw': switching * 1e3,
        'leakage_mw': leakage * 1e3,
        'clock_mw': clock_mw,
        'tree_mw': tree_w * 1e3,
        'tree_buffers': tree['buffers'],
        'tree_wire_mm': tree['wire_um'] / 1e3,
        'macro_mw': values['macro_total'] * 1e3,
        'energy_pj': total * CLOCK_PERIOD_NS * 1e3,
        'annotated': values['annotated_pins'] / pins if pins else 0.0,
        'unannotated_drivers': int(values['unannotated_drivers']),
        'passthrough_in': values['passthrough_in'] * cycle_s,
        'passthrough_out': values['passthrough_out'] * cycle_s,
        'flops': int(values['flops']),
        'gated_flops': int(values['gated_flops']),
        'spare_cells': int(values['spare_cells']),
        'spare_mw': values['spare_total'] * 1e3,
        'spare_share': values['spare_total'] / total if total > 0 else 0.0,
    }


def close_to(part, whole):
    return abs(part - whole) <= GROUP_TOLERANCE * abs(whole)


# Paths under the project's root are printed relative to it, so that a
# report reads the same in every clone and build folder.
PROJECT_ROOT = None


def shown_path(path):
    if PROJECT_ROOT and path.startswith(PROJECT_ROOT.rstrip('/') + '/'):
        return os.path.relpath(path, PROJECT_ROOT)
    return path


def parasitics_text(value):
    kind, _, path = value.partition(' ')
    if kind == 'spef':
        return f'extracted, read from {shown_path(path)}'
    if kind in ('placement', 'global_routing'):
        return f'estimated (estimate_parasitics -{kind})'
    return value


# ----------------------------------------------------------------------------
# Report of one run
# ----------------------------------------------------------------------------

CLOCK_GROUP_NOTE = """\
The clock group is OpenSTA's: every cell whose outputs are all clocks, which
here is the tree's clock buffers, delay cells and inverters and the
sg13g2_slgcp_1 clock gates, as counted above and checked against the group total. It holds their
internal and leakage power and the switching power of the nets they drive,
that is the clock wire and the clock pin capacitance of the flops, latches
and SRAM macros. The internal power at a flop's or latch's own clock pin is
booked by OpenSTA in the sequential group. It is found by setting every
other pin of those cells to zero toggles, and is added to the clock group to
give the clock network. The clock network does not include the clock power
inside the SRAM macros, nor the net from each clock pin to its first
buffer, which has no driving cell in the block."""

TREE_NOTE = """\
The clock group includes the clock tree estimate, because the placed design
has no tree."""

SRAM_NOTE = """\
Figures marked (estimate) include the SRAM macros. Their power comes from
the kit's typical Liberty alone, with one energy per access and no slew or
load dependence."""


def run_report(name, runs, ratios, header, clock_tree, verdict):
    run = runs.get(name)
    lines = [f'Kokomo-SPP power, {name} run', '']
    lines += [f'{label:<24}{value}' for label, value in header]
    if run is None:
        lines += ['', 'no figures, because the run is missing', '']
        lines += verdict
        return '\n'.join(lines) + '\n'

    lines += [
        f'{"bench":<24}{run["bench"]}, window of {run["cycles"]} cycles',
        f'{"pass-through":<24}{run["passthrough_in"]:.3f} toggles per bit and cycle in, '
        f'{run["passthrough_out"]:.3f} out, {run["passthrough_cycles"]} cycles checked',
        '',
        'Power by group (mW)',
        f'{"group":<28}{"internal":>10}{"switching":>11}{"leakage":>10}{"total":>10}{"share":>9}',
    ]
    groups = run['groups']
    standard = {part: sum(groups[group][part] for group in GROUPS) for part in PARTS}
    every = {part: standard[part] + groups['macro'][part] for part in PARTS}

    def row(label, values, share):
        return (f'{label:<28}' + ''.join(f'{values[part]:>{width}.3f}'
                for part, width in zip(PARTS, (10, 11, 10, 10))) + f'{share:>9}').rstrip()

    for group in GROUPS:
        lines.append(row(group, groups[group], f'{groups[group]["total"] / standard["total"]:.1%}'))
    lines.append(row('standard cells', standard, '100.0%'))
    lines.append(row('SRAM macros (estimate)', groups['macro'], ''))
    lines.append(row('all (estimate)', every, ''))

    lines += [
        '',
        'Clock network (mW)',
        f'{"clock group":<44}{groups["clock"]["total"]:>9.3f}   '
        f'{run["clock_buffers"]} buffers, delay cells and inverters, {run["clock_gates"]} clock gates',
        f'{"flop and latch clock pins":<44}{run["clock_pins_mw"]:>9.3f}   '
        f'internal power of {run["registers"]} cells',
        f'{"clock network":<44}{run["clock_network_mw"]:>9.3f}',
        f'{"share of standard-cell power":<44}{run["clock_share"]:>9.1%}',
        f'{"share of all power (estimate)":<44}{run["clock_network_mw"] / every["total"]:>9.1%}',
        '',
        'Spare cells (mW)',
        f'{"spare cells":<44}{run["spare_mw"]:>9.4f}   {run["spare_cells"]} cells',
        f'{"share of standard-cell power":<44}{run["spare_mw"] / standard["total"]:>9.3%}',
        '',
        'Ratios over the three runs',
    ]
    if ratios is None:
        lines.append('not computed, because a run is missing')
    else:
        idle = runs['idle']
        lines += [
            f'{"idle / sustained, standard cells":<44}{ratios["idle"]:>9.1%}   limit {IDLE_LIMIT:.0%}',
            f'{"half / sustained, standard cells":<44}{ratios["half"]:>9.1%}   limit {HALF_LIMIT:.0%}',
            f'{"idle / sustained, all (estimate)":<44}{ratios["idle_all"]:>9.1%}',
            f'{"half / sustained, all (estimate)":<44}{ratios["half_all"]:>9.1%}',
            f'{"clock network share of idle, standard cells":<44}{idle["clock_share"]:>9.1%}',
            f'{"clock network share of idle, all (estimate)":<44}'
            f'{idle["clock_network_mw"] / idle["all_mw"]:>9.1%}',
            f'{"flops behind clock gates":<44}{ratios["gated"]:>9.1%}   '
            f'{run["gated_flops"]} of {run["flops"]}, limit {GATED_LIMIT:.0%}',
        ]
    lines += ['', CLOCK_GROUP_NOTE]
    if clock_tree == 'estimate':
        lines += ['', TREE_NOTE]
    lines += ['', SRAM_NOTE, '']
    lines += verdict
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--clock-tree', choices=('estimate', 'database'), default='estimate',
                        help='add a tree estimate, or take the tree from the database')
    parser.add_argument('--sustained', required=True, help='power results and bench log, comma separated')
    parser.add_argument('--half', required=True)
    parser.add_argument('--idle', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--reports', help='folder for one report per run')
    parser.add_argument('--database', default='-', help='database named in the reports')
    parser.add_argument('--flow', default='-', help='flow version named in the reports')
    parser.add_argument('--root', help='project root: paths under it are printed relative to it')
    args = parser.parse_args()
    global PROJECT_ROOT
    PROJECT_ROOT = args.root

    buffer = TreeBuffer(args.liberty) if args.clock_tree == 'estimate' else None
    names = ('sustained', 'half', 'idle')
    runs = {}
    parasitics = set()
    failures = []
    for name in names:
        results, log = getattr(args, name).split(',')
        try:
            values = read_run(results)
            passed, cycles, passthrough_cycles = bench_result(log)
        except InputError as error:
            failures.append(f'{name}: {error}')
            continue

        report = results.replace('.power.txt', '.power.rpt')
        if not os.path.isfile(report) or os.path.getsize(report) == 0:
            failures.append(f'{name}: no power report {report}')
        if values['run'] != name:
            failures.append(f'{name}: results are of run {values["run"]}')
        if values['clock_tree'] != args.clock_tree:
            failures.append(f'{name}: clock tree {values["clock_tree"]}, expected {args.clock_tree}')
        if args.clock_tree == 'estimate' and not values['clock_nets']:
            failures.append(f'{name}: no clock nets for the tree estimate')
        parasitics.add(values['parasitics'])

        runs[name] = figures(values, buffer)
        runs[name]['bench'] = 'pass' if passed else 'FAIL'
        runs[name]['cycles'] = cycles
        runs[name]['passthrough_cycles'] = passthrough_cycles
        if not passed:
            failures.append(f'bench run {name} did not pass on the netlist')
        if runs[name]['annotated'] < ANNOTATED_LIMIT:
            failures.append(f'{name}: {runs[name]["annotated"]:.1%} of pins annotated, below {ANNOTATED_LIMIT:.0%}')
        if passthrough_cycles == 0 or runs[name]['passthrough_in'] <= 0 or runs[name]['passthrough_out'] <= 0:
            failures.append(f'{name}: no pass-through traffic')
        if runs[name]['total_mw'] <= 0:
            failures.append(f'{name}: no standard-cell power')

        # The group figures are read as documented only if each group holds
        # exactly the cells counted here
        if not close_to(values['clock_cells_total'], values['clock_total']):
            failures.append(f'{name}: clock group holds more than the clock buffers, delay cells, inverters and gates')
        if not close_to(values['register_total'], values['sequential_total']):
            failures.append(f'{name}: sequential group holds more than the flops and latches')
        if values['registers'] < values['flops']:
            failures.append(f'{name}: {int(values["registers"])} registers for {int(values["flops"])} flops')
        if values['clock_pin_switching'] > 0 or values['clock_pin_internal'] <= 0:
            failures.append(f'{name}: flop clock pins not isolated')

    if len(parasitics) > 1:
        failures.append('runs differ in parasitics: ' + '; '.join(sorted(parasitics)))

    # Ratios and the traffic comparison need every run
    complete = len(runs) == len(names) and runs['sustained']['total_mw'] > 0 and runs['sustained']['flops'] > 0
    if complete:
        sustained = runs['sustained']['total_mw']
        idle_ratio = runs['idle']['total_mw'] / sustained
        half_ratio = runs['half']['total_mw'] / sustained
        gated_share = runs['sustained']['gated_flops'] / runs['sustained']['flops']
        if idle_ratio > IDLE_LIMIT:
            failures.append(f'idle/sustained {idle_ratio:.1%} is above {IDLE_LIMIT:.0%}')
        if half_ratio > HALF_LIMIT:
            failures.append(f'half/sustained {half_ratio:.1%} is above {HALF_LIMIT:.0%}')
        if gated_share < GATED_LIMIT:
            failures.append(f'{gated_share:.1%} of flops gated, below {GATED_LIMIT:.0%}')
        idle_all_ratio = runs['idle']['all_mw'] / runs['sustained']['all_mw']
        half_all_ratio = runs['half']['all_mw'] / runs['sustained']['all_mw']
        reference = runs['sustained']['passthrough_out']
        for name in names:
            spread = abs(runs[name]['passthrough_out'] / reference - 1) if reference > 0 else 1.0
            if spread > PASSTHROUGH_SPREAD:
                failures.append(f'{name}: pass-through toggle rate differs from the sustained run by {spread:.0%}')
    else:
        failures.append('ratios not computed, because a run is missing')

    # Report
    lines = [
        f'{"parasitics":<32}' + ', '.join(parasitics_text(value) for value in sorted(parasitics)),
        f'{"clock tree":<32}' + ('estimate added' if args.clock_tree == 'estimate' else 'in the database'),
        '',
    ]
    rows = [
        ('bench result', 'bench', '{}'),
        ('window cycles', 'cycles', '{}'),
        ('pins annotated', 'annotated', '{:.1%}'),
        ('drivers without parasitics', 'unannotated_drivers', '{}'),
        ('pass-through cycles checked', 'passthrough_cycles', '{}'),
        ('pass-through in, toggles/cycle', 'passthrough_in', '{:.3f}'),
        ('pass-through out, toggles/cycle', 'passthrough_out', '{:.3f}'),
        ('total (mW)', 'total_mw', '{:.3f}'),
        ('internal (mW)', 'internal_mw', '{:.3f}'),
        ('switching (mW)', 'switching_mw', '{:.3f}'),
        ('leakage (mW)', 'leakage_mw', '{:.3f}'),
        ('clock (mW)', 'clock_mw', '{:.3f}'),
        ('flop clock pins (mW)', 'clock_pins_mw', '{:.3f}'),
        ('clock network (mW)', 'clock_network_mw', '{:.3f}'),
        ('clock network share', 'clock_share', '{:.1%}'),
        ('spare cells (mW)', 'spare_mw', '{:.4f}'),
        ('spare share', 'spare_share', '{:.3%}'),
    ]
    if args.clock_tree == 'estimate':
        rows += [
            ('  of which tree estimate (mW)', 'tree_mw', '{:.3f}'),
            ('tree buffers', 'tree_buffers', '{}'),
            ('tree wire (mm)', 'tree_wire_mm', '{:.1f}'),
        ]
    rows += [
        ('energy per cycle (pJ)', 'energy_pj', '{:.1f}'),
        ('SRAM macros (mW)', 'macro_mw', '{:.3f}'),
    ]

    def cell(name, key, form):
        return form.format(runs[name][key]) if name in runs else 'missing'

    lines.append(f'{"Figure":<32}' + ''.join(f'{name:>12}' for name in names))
    for label, key, form in rows:
        lines.append(f'{label:<32}' + ''.join(f'{cell(name, key, form):>12}' for name in names))
    lines.append('')
    if complete:
        lines.append(f'{"idle / sustained":<32}{idle_ratio:>12.1%}   limit {IDLE_LIMIT:.0%}')
        lines.append(f'{"half / sustained":<32}{half_ratio:>12.1%}   limit {HALF_LIMIT:.0%}')
        lines.append(f'{"flops behind clock gates":<32}{gated_share:>12.1%}   '
                     f'{runs["sustained"]["gated_flops"]} of {runs["sustained"]["flops"]}, limit {GATED_LIMIT:.0%}')
        lines.append('')
    verdict = [f'FAIL {failure}' for failure in failures]
    verdict.append('POWER FAIL' if failures else 'POWER PASS')
    lines.extend(verdict)
    text = '\n'.join(lines) + '\n'
    with open(args.output, 'w') as handle:
        handle.write(text)
    print(text, end='')

    if args.reports:
        ratios = None
        if complete:
            ratios = {
                'idle': idle_ratio, 'half': half_ratio,
                'idle_all': idle_all_ratio, 'half_all': half_all_ratio,
                'gated': gated_share,
            }
        header = [
            ('database', shown_path(args.database)),
            ('parasitics', ', '.join(parasitics_text(value) for value in sorted(parasitics))),
            ('clock tree', 'estimate added' if args.clock_tree == 'estimate' else 'in the database'),
            ('corner', f'typ_1p20V_25C, clk {CLOCK_PERIOD_NS:.2f} ns'),
            ('flow', args.flow),
        ]
        os.makedirs(args.reports, exist_ok=True)
        for name in names:
            path = os.path.join(args.reports, f'kokomo_spp_power_{name}.rpt')
            with open(path, 'w') as handle:
                handle.write(run_report(name, runs, ratios, header, args.clock_tree, verdict))

    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
