#!/usr/bin/env python3
"""Cell area of the top by origin, and sign-off's power of the top and the tile by group."""

import argparse
import collections
import json
import re
import sys

AREA_TOLERANCE_UM2 = 0.01
POWER_TOLERANCE_MW = 0.001

# instances the synthesis or the flow named without a hierarchy
REPAIR = re.compile(r'^(rebuffer|remap|load_slew|fanout|max_cap|wire|split|clone|gate_clone)\d+$')
PORT_BUFFER = re.compile(r'^(input|output)\d+$')
SCAN_BUFFER = re.compile(r'^scan_(in|out)_buffer_\d+$')
HOLD = re.compile(r'^hold\d+$')
CLOCK_BUFFER = re.compile(r'^clkbuf_')
ANONYMOUS = re.compile(r'^_\d+_$')
FLOP = re.compile(r'^sg13g2_s?dfr')
CLOCK_GATE = re.compile(r'^sg13g2_s?lgcp')
TIE = re.compile(r'^sg13g2_tie(lo|hi)$')
TAP = re.compile(r'tap', re.I)
EXCLUDED = re.compile(r'^sg13g2_(fill|decap)_')
CLOCK_NETS = re.compile(r'^(clk|ring_clk)$|^clknet_')

# flow stages in the order they ran
STAGE_NAMES = {
    'synthesis': 'synthesis',
    'gp': 'global placement',
    'place': 'placement repair',
    'cts': 'clock tree',
    'route': 'global route',
    'final': 'post-route repair',
}


def fail(message):
    sys.exit(f'area_power_groups: {message}')


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error}')


def plain(name):
    return name.replace('\\', '')


def read_lef(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open_text(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro, pin = words[1], None
            elif words[0] == 'SIZE' and macro and pin is None:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin and words[1] == 'OUTPUT':
                outputs[macro].add(pin)
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    if not sizes:
        fail(f'no cell sizes in {" ".join(paths)}')
    return sizes, outputs


def read_components(path):
    cells = {}
    inside = False
    for line in open_text(path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside and line.startswith('    - '):
            words = line.split()
            cells[plain(words[1])] = words[2]
    if not cells:
        fail(f'{path}: no components')
    return cells


def read_nets(path):
    """Pins of every net, from the NETS section (connections come before the first '+')."""
    nets = {}
    inside = collecting = False
    name = None
    for line in open_text(path):
        if line.startswith('NETS'):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith('END NETS'):
            break
        if line.startswith('    - '):
            name = plain(line.split()[1])
            nets[name] = []
            collecting = True
            text = line[6 + len(line.split()[1]):]
        elif collecting:
            text = line
        else:
            continue
        head = text.split('+')[0]
        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
            nets[name].append((plain(instance), pin))
        if '+' in text or text.rstrip().endswith(';'):
            collecting = False
    if not nets:
        fail(f'{path}: no nets')
    return nets


def read_synthesis(path):
    names = {}
    pattern = re.compile(r'^\s+((?:sg13g2|RM)_\w+|sdm_tile)\s+(\S+)\s*\(')
    for line in open_text(path):
        match = pattern.match(line)
        if match:
            names[plain(match.group(2))] = match.group(1)
    if not names:
        fail(f'{path}: no cells')
    return names


def read_power(path):
    power = {}
    with open_text(path) as handle:
        head = handle.readline().rstrip('\n').split('\t')
        if head[:2] != ['instance', 'cell'] or head[-1] != 'total_w':
            fail(f'{path}: unexpected header {head}')
        for number, line in enumerate(handle, 2):
            words = line.rstrip('\n').split('\t')
            if len(words) != len(head):
                fail(f'{path}:{number}: {len(words)} fields')
            power[words[0]] = (words[1], float(words[-1]) * 1e3)
    if not power:
        fail(f'{path}: empty')
    return power


def read_report(path):
    try:
        figures = json.load(open_text(path))['figures']
        return figures['power_mw'], figures['workload_ns']
    except (KeyError, ValueError) as error:
        fail(f'{path}: no power figure ({error})')


def unit_of(name):
    """First hierarchy part of a flattened name, the top's own logic for a register without one."""
    if '.' in name:
        return name.split('.')[0]
    if '$' in name:
        return '(own registers)'
    return None


def label_units(cells, nets, outputs):
    """Give every cell an RTL unit: from its name, else its output net's name, else its loads, else its drivers."""
    drives = collections.defaultdict(list)
    reads = collections.defaultdict(list)
    for net, pins in nets.items():
        if CLOCK_NETS.search(net):
            continue
        drivers = [instance for instance, pin in pins if instance in cells and pin in outputs[cells[instance]]]
        loads = [instance for instance, pin in pins if instance != 'PIN' and instance not in drivers]
        for driver in drivers:
            drives[driver].append((net, loads))
            for load in loads:
                reads[load].append(driver)

    units = {}
    for name, master in cells.items():
        if master == 'sdm_tile' or CLOCK_BUFFER.match(name):
            continue
        unit = unit_of(name)
        if unit:
            units[name] = unit
    for name in cells:
        if name in units:
            continue
        for net, _ in drives.get(name, []):
            unit = unit_of(net) if '.' in net else None
            if unit:
                units[name] = unit
                break

    # loads first, then drivers, until nothing changes
    for neighbours in (lambda name: [load for _, loads in drives.get(name, []) for load in loads],
                       lambda name: reads.get(name, [])):
        changed = True
        while changed:
            changed = False
            update = {}
            for name in cells:
                if name in units or cells[name] == 'sdm_tile' or CLOCK_BUFFER.match(name):
                    continue
                votes = collections.Counter(units[other] for other in neighbours(name) if other in units)
                if votes:
                    update[name] = max(sorted(votes), key=votes.get)
            if update:
                units.update(update)
                changed = True
    return units


def tie_loads(name, nets_of, nets, cells):
    kinds = collections.Counter()
    for net in nets_of.get(name, []):
        for instance, pin in nets[net]:
            if instance == name:
                continue
            master = cells.get(instance, '')
            if instance == 'PIN':
                kinds['ports'] += 1
            elif instance.startswith('spare_'):
                kinds['spare gate inputs'] += 1
            elif master.startswith('RM_'):
                kinds['SRAM pins'] += 1
            elif master == 'sdm_tile':
                kinds['tile pins'] += 1
            elif FLOP.match(master) and pin == 'RESET_B':
                kinds['flop reset pins'] += 1
            elif FLOP.match(master) and pin in ('SCD', 'SCE'):
                kinds['scan pins'] += 1
            else:
                kinds['datapath constants'] += 1
    return kinds


def origin(name, master, synthesis, first_stage):
    if master.startswith('sg13g2_antenna'):
        return 'antenna diodes beside the tiles' if name.startswith('tile_antenna_') else 'antenna diodes, router'
    if TIE.match(master):
        return 'tie cells, ' + master[7:]
    if name.startswith('spare_'):
        return 'spares'
    if TAP.match(master):
        return 'taps'
    if CLOCK_BUFFER.match(name):
        return 'clock tree buffers'
    if CLOCK_GATE.match(master):
        return 'clock gates'
    if name in synthesis:
        return 'scan flops' if FLOP.match(master) else 'synthesis cells'
    when = 'post-route repair' if first_stage == 'final' else 'before routing'
    if HOLD.match(name):
        return 'hold buffers, ' + when
    if REPAIR.match(name):
        return 'repair cells, ' + when
    if PORT_BUFFER.match(name):
        return 'port buffers'
    if SCAN_BUFFER.match(name):
        return 'scan port buffers'
    return 'other'


AREA_ORDER = ['synthesis cells', 'scan flops', 'clock gates', 'clock tree buffers',
              'hold buffers, before routing', 'hold buffers, post-route repair',
              'repair cells, before routing', 'repair cells, post-route repair', 'port buffers',
              'scan port buffers', 'tie cells, tielo', 'tie cells, tiehi', 'spares', 'antenna diodes beside the tiles',
              'antenna diodes, router', 'taps', 'other']


def area_table(cells, sizes, synthesis, stages, nets):
    groups = collections.defaultdict(lambda: [0, 0.0])
    repair_stages = collections.defaultdict(lambda: [0, 0.0])
    tie_kinds = collections.defaultdict(collections.Counter)
    tie_cells = collections.defaultdict(collections.Counter)
    nets_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, _ in pins:
            nets_of[instance].append(net)

    total = 0.0
    for name, master in cells.items():
        if EXCLUDED.match(master) or master.startswith('RM_') or master == 'sdm_tile':
            continue
        if master not in sizes:
            fail(f'no LEF size for {master} ({name})')
        first = next((stage for stage, names in stages if name in names), 'final')
        group = origin(name, master, synthesis, first)
        area = sizes[master]
        groups[group][0] += 1
        groups[group][1] += area
        total += area
        if group.startswith(('repair cells', 'hold buffers', 'port buffers')):
            key = (STAGE_NAMES[first], group.split(',')[0])
            repair_stages[key][0] += 1
            repair_stages[key][1] += area
        if group.startswith('tie cells'):
            kinds = tie_loads(name, nets_of, nets, cells)
            main = max(sorted(kinds), key=kinds.get) if kinds else 'nothing'
            tie_cells[group][main] += 1
            tie_kinds[group].update(kinds)

    unknown = set(groups) - set(AREA_ORDER)
    if unknown:
        fail(f'groups without a row: {sorted(unknown)}')
    removed = [name for name in synthesis if name not in cells]
    return groups, total, repair_stages, tie_cells, tie_kinds, removed


def power_group(name, master, synthesis, units):
    if master.startswith('RM_IHPSG13_1P'):
        return 'SRAM 1P 512x64'
    if master.startswith('RM_IHPSG13_2P'):
        return 'SRAM 2P 512x32'
    if master == 'sdm_tile':
        return 'tiles'
    if CLOCK_BUFFER.match(name):
        return 'clock tree buffers'
    if CLOCK_GATE.match(master):
        return 'clock gates'
    if master.startswith('sg13g2_antenna') or TIE.match(master) or name.startswith('spare_'):
        return 'ties, antenna diodes, spares'
    if HOLD.match(name):
        return 'hold buffers'
    if REPAIR.match(name) or PORT_BUFFER.match(name) or SCAN_BUFFER.match(name):
        return 'repair and port buffers'
    if name in synthesis:
        kind = 'flops' if FLOP.match(master) else 'logic'
        return f'unit {units.get(name, "(unplaced)")} {kind}'
    return 'other'


def power_table(power, synthesis, units):
    groups = collections.defaultdict(float)
    for name, (master, milliwatts) in power.items():
        groups[power_group(name, master, synthesis, units)] += milliwatts
    return groups


def check_power(label, groups, report_mw):
    total = sum(groups.values())
    if abs(total - report_mw) > POWER_TOLERANCE_MW:
        fail(f'{label}: groups add to {total:.4f} mW, sign-off gives {report_mw:.4f} mW')
    return total


def print_table(title, head, rows):
    widths = [max(len(str(row[column])) for row in [head] + rows) for column in range(len(head))]
    print(title)
    print()
    line = '  '.join('=' * width for width in widths)
    print(line)
    print('  '.join(str(cell).ljust(width) for cell, width in zip(head, widths)))
    print(line)
    for row in rows:
        print('  '.join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    print(line)
    print()


def unit_rows(configs):
    rows = collections.defaultdict(lambda: [0.0] * len(configs))
    for index, (_, groups, *_) in enumerate(configs):
        for group, milliwatts in groups.items():
            if group.startswith('unit '):
                unit = group[5:].rsplit(' ', 1)[0]
                rows[unit][index] += milliwatts
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='final_def', required=True, help="the top's final DEF")
    parser.add_argument('--lef', action='append', required=True, help='cell LEF (repeat for macros and the tile)')
    parser.add_argument('--synth', required=True, help="the top's synthesized netlist")
    parser.add_argument('--stage', action='append', default=[],
                        help='NAME=DEF of an earlier stage, in flow order (gp, place, cts, route)')
    parser.add_argument('--power', action='append', required=True,
                        help='LABEL=folder of a sign-off configuration of the top (power/instances.tsv, report.json)')
    parser.add_argument('--tile-signoff', required=True, help="sign-off's folder of the tile")
    parser.add_argument('--tile-def', required=True, help="the tile's final DEF")
    parser.add_argument('--tile-synth', required=True, help="the tile's synthesized netlist")
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    cells = read_components(args.final_def)
    nets = read_nets(args.final_def)
    synthesis = read_synthesis(args.synth)
    stages = [('synthesis', set(synthesis))]
    for item in args.stage:
        stage, _, path = item.partition('=')
        if stage not in STAGE_NAMES or not path:
            fail(f'bad --stage {item}')
        stages.append((stage, set(read_components(path))))

    # area by origin
    groups, total, repair_stages, tie_cells, tie_kinds, removed = area_table(
        cells, sizes, synthesis, stages, nets)
    report_area = None
    for item in args.power:
        _, _, folder = item.partition('=')
        try:
            report_area = json.load(open_text(f'{folder}/report.json'))['figures']['cell_area_um2']
        except (KeyError, ValueError) as error:
            fail(f'{folder}/report.json: no cell area ({error})')
        if abs(total - report_area) > AREA_TOLERANCE_UM2:
            fail(f'cell area {total:.4f} um2 against sign-off {report_area:.4f} um2 ({folder})')
    rows = [[group, groups[group][0], f'{groups[group][1]:,.1f}', f'{100 * groups[group][1] / total:.1f}']
            for group in AREA_ORDER]
    rows.append(['total', sum(count for count, _ in groups.values()), f'{total:,.1f}', '100.0'])
    print_table('Cell area by origin (fill and decap excluded)', ['origin', 'cells', 'area (um2)', '%'], rows)
    if report_area is not None:
        print(f'check: total {total:,.4f} um2 equals sign-off cell_area_um2 {report_area:,.4f} um2')
    print(f'synthesis cells removed by the flow: {len(removed)}; scan flops swapped in: '
          f'{sum(1 for name in synthesis if name in cells and FLOP.match(cells[name]) and cells[name] != synthesis[name])}')
    print()

    rows = [[stage, kind, count, f'{area:,.1f}'] for (stage, kind), (count, area) in
            sorted(repair_stages.items(), key=lambda item: (list(STAGE_NAMES.values()).index(item[0][0]), item[0][1]))]
    print_table('Cells added by the flow, by the stage that first has them', ['stage', 'kind', 'cells', 'area (um2)'],
                rows)

    rows = []
    for group in ('tie cells, tielo', 'tie cells, tiehi'):
        for kind in sorted(set(tie_cells[group]) | set(tie_kinds[group])):
            rows.append([group[11:], kind, tie_cells[group][kind], tie_kinds[group][kind]])
    print_table('Tie cells by what they drive', ['tie', 'loads', 'ties', 'pins'], rows)

    # power by group
    units = label_units(cells, nets, outputs)
    tile_power = read_power(f'{args.tile_signoff}/power/instances.tsv')
    tile_mw, tile_ns = read_report(f'{args.tile_signoff}/report.json')
    tile_cells = read_components(args.tile_def)
    tile_units = label_units(tile_cells, read_nets(args.tile_def), outputs)
    tile_synthesis = read_synthesis(args.tile_synth)
    tile_groups = power_table(tile_power, tile_synthesis, tile_units)
    check_power('sdm_tile', tile_groups, tile_mw)
    tiles = sum(1 for master in cells.values() if master == 'sdm_tile')

    configs = []
    for item in args.power:
        label, _, folder = item.partition('=')
        power = read_power(f'{folder}/power/instances.tsv')
        missing = [name for name in cells if name not in power]
        if missing:
            fail(f'{folder}: {len(missing)} instances of the DEF have no power, first {missing[0]}')
        report_mw, workload_ns = read_report(f'{folder}/report.json')
        config_groups = power_table(power, synthesis, units)
        # sign-off counts every tile at the tile's own figure, since the tile's view carries no power
        config_groups['tiles'] += tiles * tile_mw
        total_mw = check_power(label, config_groups, report_mw)
        configs.append((label, config_groups, total_mw, report_mw, workload_ns))

    if configs:
        fixed = ['SRAM 1P 512x64', 'SRAM 2P 512x32', 'tiles', 'clock tree buffers', 'clock gates']
        flow = ['repair and port buffers', 'hold buffers', 'ties, antenna diodes, spares', 'other']
        by_unit = unit_rows(configs)
        order = sorted(by_unit, key=lambda unit: -by_unit[unit][-1])
        head = ['group'] + [f'{label} (mW)' for label, *_ in configs] + [f'{label} (nJ)' for label, *_ in configs]
        rows = []

        def add(name, values):
            rows.append([name] + [f'{value:.3f}' for value in values]
                        + [f'{value * config[4] * 1e-3:.1f}' for value, config in zip(values, configs)])

        for group in fixed:
            add(group if group != 'tiles' else f'tiles ({tiles} x {tile_mw:.3f} mW)',
                [config[1].get(group, 0.0) for config in configs])
        for unit in order:
            add(unit, by_unit[unit])
        for group in flow:
            add(group, [config[1].get(group, 0.0) for config in configs])
        add('total', [config[2] for config in configs])
        print_table('Power by group (energy is the power over the workload span)', head, rows)
        for label, _, total, report_mw, workload_ns in configs:
            print(f'check {label}: groups add to {total:.4f} mW, sign-off power_mw {report_mw:.4f} mW, '
                  f'workload {workload_ns:.1f} ns')
        print()

        head = ['unit'] + [f'{label}, {kind} (mW)' for kind in ('flops', 'logic') for label, *_ in configs]
        rows = [[unit] + [f'{config[1].get(f"unit {unit} {kind}", 0.0):.3f}'
                          for kind in ('flops', 'logic') for config in configs] for unit in order]
        print_table('Top logic by unit, flops and the logic that feeds them', head, rows)

    rows = []
    tile_fixed = ['clock tree buffers', 'clock gates']
    for group in tile_fixed:
        rows.append([group, f'{tile_groups.get(group, 0.0):.3f}'])
    rows.append(['flops', f'{sum(v for k, v in tile_groups.items() if k.endswith(" flops")):.3f}'])
    tile_units_mw = collections.Counter({k[5:-6]: v for k, v in tile_groups.items()
                                          if k.startswith('unit ') and k.endswith(' logic')})
    for unit, milliwatts in tile_units_mw.most_common():
        rows.append([f'logic, {unit}', f'{milliwatts:.3f}'])
    for group in ['repair and port buffers', 'hold buffers', 'ties, antenna diodes, spares', 'other']:
        rows.append([group, f'{tile_groups.get(group, 0.0):.3f}'])
    rows.append(['total', f'{sum(tile_groups.values()):.3f}'])
    print_table(f'Tile power by group (sign-off of sdm_tile, workload {tile_ns:.1f} ns)', ['group', 'mW'], rows)
    print(f'check sdm_tile: groups add to {sum(tile_groups.values()):.4f} mW, sign-off power_mw {tile_mw:.4f} mW')


if __name__ == '__main__':
    main()
