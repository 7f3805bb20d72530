#!/usr/bin/env python3
"""Count the nets through the global route's overflowing gcell edges by group and region of the die."""

import argparse
import collections
import os
import re
import sys
import tempfile

GROUPS = ['scan chains', 'scan enable', 'reset trees', 'clock nets', 'table address and words',
          'broadcast bundle', 'ring', 'symbol store', 'LLR buffer and format', 'other', 'not in the DEF']

# name rules, first match wins
NAME_RULES = [
    ('clock nets', r'(^|\.)(clknet|clkbuf)_|(^|[._])([a-z0-9]+_)*clk$'),
    ('scan enable', r'(^|[._])(scan_en|test_mode)($|\[|_)'),
    ('scan chains', r'(^|[._])scan_(in|out|chain)'),
    ('reset trees', r'rst|reset|sram_clear'),
    ('table address and words', r'u_sector_table|macro_address|write_copy'),
    ('broadcast bundle', r'(^|\.)bc_|kappa|bundle_e'),
    ('ring', r'(^|\.)ring_|u_ring_'),
    ('symbol store', r'u_symbol_store|(^|\.)(sym|est)_'),
    ('LLR buffer and format', r'u_llr_(buffer|format)|(^|\.)llr_'),
]

# instances the synthesis or the repair named without a hierarchy
ANONYMOUS = re.compile(r'^(_\d+_|net\d+|(rebuffer|hold|load_slew|split|wire|fanout|max_cap|input|output|remap'
                       r'|spare|spare_tie|spare_low|tile_antenna|ANTENNA|FILLER|TAP|PHY)[_\d]*)')
BUFFER = re.compile(r'^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)')
TIE = re.compile(r'^sg13g2_tie')

# pins whose loads make a tree
SPECIAL_PINS = {'SCD': 'scan chains', 'SCE': 'scan enable', 'RESET_B': 'reset trees', 'CLK': 'clock nets'}
TREES = ('clock nets', 'reset trees', 'scan enable')
TILE_PINS = {'scan_in': 'scan chains', 'scan_en': 'scan enable', 'test_mode': 'scan enable',
             'rst_n': 'reset trees', 'clk': 'clock nets'}

ENTRY = [
    re.compile(r'violation type: (Horizontal|Vertical) congestion$'),
    re.compile(r'srcs:((?: net:\S+)+)$'),
    re.compile(r'comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$'),
    re.compile(r'bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$'),
]


def fail(message):
    sys.exit(f'overflow_groups: {message}')


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f'cannot read {path}: {error}')


def read_report(path):
    entries = []
    lines = read_lines(path)
    for number, line in enumerate(lines, 1):
        step = (number - 1) % 4
        match = ENTRY[step].match(line.strip())
        if not match:
            fail(f'{path}:{number}: unparsed line: {line[:120]}')
        if step == 0:
            entry = {'direction': match.group(1)}
        elif step == 1:
            entry['nets'] = [word[4:] for word in match.group(1).split()]
        elif step == 2:
            entry['capacity'], entry['usage'], entry['overflow'] = (int(value) for value in match.groups())
        else:
            entry['box'] = tuple(float(value) for value in match.groups()[:4])
            entry['layer'] = match.group(5)
            entries.append(entry)
    if len(lines) % 4:
        fail(f'{path}: ends inside an entry after line {len(lines)}, the report is truncated')
    if not entries:
        fail(f'{path}: no overflowing gcell edges')
    return entries


def read_lefs(paths):
    pins = {}
    sizes = {}
    for path in paths:
        macro = pin = None
        for line in read_lines(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
                pins.setdefault(macro, {})
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == 'PIN':
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == 'DIRECTION':
                pins[macro][pin] = words[1]
    if not pins:
        fail(f'no macros in {" ".join(paths)}')
    return pins, sizes


class Design:
    def __init__(self, path, lef_pins, lef_sizes):
        self.path = path
        self.master = {}
        self.place = {}
        self.ports = {}
        self.members = {}
        self.pins = collections.defaultdict(dict)
        self.read(path)
        self.direction = {}
        for instance, connections in self.pins.items():
            master = self.master.get(instance)
            if master not in lef_pins:
                fail(f'{path}: instance {instance} of master {master} without a LEF')
            for pin in connections:
                self.direction[instance, pin] = lef_pins[master].get(pin, lef_pins[master].get(unescape(pin)))
        self.sizes = lef_sizes
        self.driver = {}
        self.loads = {}
        for net, members in self.members.items():
            drivers = []
            loads = []
            for instance, pin in members:
                if instance == 'PIN':
                    (drivers if self.ports.get(pin) == 'INPUT' else loads).append((instance, pin))
                elif self.direction[instance, pin] == 'OUTPUT':
                    drivers.append((instance, pin))
                elif self.direction[instance, pin] == 'INPUT':
                    loads.append((instance, pin))
            self.driver[net] = drivers[0] if len(drivers) == 1 else None
            self.loads[net] = loads
        self.memo_loads = {}
        self.memo_special = {}
        self.memo_cone = {}
        self.memo_group = {}

    def read(self, path):
        section = None
        statement = None
        unit = None
        for number, line in enumerate(read_lines(path), 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS' and len(words) >= 4:
                    unit = float(words[3])
                elif words[0] in ('COMPONENTS', 'PINS', 'NETS'):
                    section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section and statement is None:
                section = None
                continue
            if statement is None:
                if words[0] != '-':
                    fail(f'{path}:{number}: unparsed line in {section}: {line[:120]}')
                statement = []
            statement.extend(words)
            if words[-1] != ';':
                continue
            if section == 'COMPONENTS':
                name, master = statement[1], statement[2]
                self.master[name] = master
                if '(' in statement:
                    at = statement.index('(')
                    self.place[name] = (float(statement[at + 1]) / unit, float(statement[at + 2]) / unit,
                                        statement[at + 4])
            elif section == 'PINS':
                name = statement[1]
                if 'DIRECTION' in statement:
                    self.ports[name] = statement[statement.index('DIRECTION') + 1]
            else:
                self.read_net(statement, path, number)
            statement = None
        if unit is None or not self.members or not self.master:
            fail(f'{path}: no UNITS, COMPONENTS or NETS')

    def read_net(self, words, path, number):
        name = words[1]
        members = []
        index = 2
        while index < len(words) and words[index] == '(':
            if index + 3 >= len(words) or words[index + 3] != ')':
                fail(f'{path}:{number}: unparsed connection of net {name}')
            instance, pin = words[index + 1], words[index + 2]
            members.append((instance, pin))
            if instance != 'PIN':
                self.pins[instance][pin] = name
            index += 4
        self.members[name] = members

    def box(self, instance):
        x, y, orient = self.place[instance]
        width, height = self.sizes.get(self.master[instance], (0.0, 0.0))
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return x, y, x + width, y + height

    def is_buffer(self, instance):
        return instance != 'PIN' and bool(BUFFER.match(self.master[instance]))

    def through(self, instance):
        outputs = [net for pin, net in self.pins[instance].items() if self.direction[instance, pin] == 'OUTPUT']
        return outputs[0] if len(outputs) == 1 else None

    def buffer_input(self, instance):
        inputs = [net for pin, net in self.pins[instance].items() if self.direction[instance, pin] == 'INPUT']
        return inputs[0] if len(inputs) == 1 else None

    def effective_loads(self, net, seen=None):
        """Loads of the net, with the loads of its buffers in place of the buffers."""
        if net in self.memo_loads:
            return self.memo_loads[net]
        seen = seen or set()
        seen.add(net)
        result = []
        for instance, pin in self.loads[net]:
            following = self.through(instance) if self.is_buffer(instance) else None
            if following and following not in seen:
                result.extend(self.effective_loads(following, seen))
            elif not following:
                result.append((instance, pin))
        self.memo_loads[net] = result
        return result

    def load_kind(self, instance, pin):
        if instance == 'PIN':
            return 'scan chains' if pin.startswith('scan_out') else None
        if self.master[instance] == 'sdm_tile':
            return TILE_PINS.get(re.sub(r'\[\d+\]$', '', pin))
        if pin.endswith('CLK'):
            return 'clock nets'
        return SPECIAL_PINS.get(pin)

    def special(self, net):
        """A tree or chain group from the loads, and whether scan loads share the net with logic."""
        if net not in self.memo_special:
            loads = self.effective_loads(net)
            kinds = collections.Counter(self.load_kind(*load) for load in loads)
            result = (None, False)
            for kind in TREES:
                if loads and kinds[kind] * 2 > len(loads):
                    result = (kind, False)
            if result[0] is None and kinds['scan chains']:
                result = ('scan chains', kinds['scan chains'] < len(loads))
            self.memo_special[net] = result
        return self.memo_special[net]

    def root(self, net):
        """The net ahead of the buffer chain that drives this one."""
        seen = {net}
        while self.driver.get(net) and self.is_buffer(self.driver[net][0]):
            before = self.buffer_input(self.driver[net][0])
            if before is None or before in seen:
                break
            seen.add(before)
            net = before
        return net

    def named(self, instance, pin):
        """Group or prefix of a named instance pin, or None for anonymous logic."""
        if instance == 'PIN':
            return name_group(pin)
        if self.master[instance] == 'sdm_tile':
            return name_group(f'{instance}.{pin}', f'tile {pin.split("[")[0]}')
        if TIE.match(self.master[instance]):
            return ('other', 'tie cells')
        if ANONYMOUS.match(instance):
            return None
        return name_group(instance)

    def cone(self, net, depth=6, limit=4000):
        """Vote of the nearest named instances that the net's logic feeds, or else that feed it."""
        if net in self.memo_cone:
            return self.memo_cone[net]
        votes = self.walk([net], depth, limit, forward=True)
        if not votes and self.driver.get(net) and self.driver[net][0] != 'PIN':
            votes = self.walk([self.buffer_input(self.driver[net][0]) or net], depth, limit, forward=False)
        result = vote(votes) if votes else ('other', 'unresolved logic')
        self.memo_cone[net] = result
        return result

    def walk(self, nets, depth, limit, forward):
        seen = set(nets)
        votes = collections.Counter()
        for _ in range(depth):
            following = []
            for net in nets:
                if net is None or len(self.members[net]) > 40 or self.special(net)[0] in TREES:
                    continue
                ends = self.loads[net] if forward else [self.driver[net]] if self.driver.get(net) else []
                for instance, pin in ends:
                    group = self.named(instance, pin)
                    if group:
                        votes[group] += 1
                        continue
                    if instance == 'PIN':
                        continue
                    for other_pin, other in self.pins[instance].items():
                        wanted = 'OUTPUT' if forward else 'INPUT'
                        if self.direction[instance, other_pin] == wanted and other not in seen:
                            seen.add(other)
                            following.append(other)
            if votes or not following or len(seen) > limit:
                break
            nets = following
        return votes

    def group(self, net):
        """(group, prefix, shared): prefix names the source of an 'other' net."""
        if net in self.memo_group:
            return self.memo_group[net]
        result = None
        by_name = name_group(net) if not ANONYMOUS.match(unescape(net)) else None
        driver = self.driver.get(net)
        if driver and driver[0] != 'PIN' and TIE.match(self.master[driver[0]]):
            result = ('other', 'tie cells', False)
        elif by_name and by_name[0] in TREES + ('scan chains',):
            result = by_name + (False,)
        if result is None:
            kind, shared = self.special(net)
            if kind and not shared:
                result = (kind, kind, False)
            else:
                result = self.function(net) + (shared,)
        self.memo_group[net] = result
        return result

    def function(self, net):
        top = self.root(net)
        for name in (net, top):
            if not ANONYMOUS.match(unescape(name)):
                return name_group(name)
        if self.driver.get(top) is None:
            return ('other', 'undriven')
        instance, pin = self.driver[top]
        return self.named(instance, pin) or self.cone(top)


def unescape(name):
    return name.replace('\\', '')


def name_group(name, prefix=None):
    name = unescape(name)
    for group, rule in NAME_RULES:
        if re.search(rule, name):
            return (group, group)
    return ('other', prefix or re.sub(r'\[\d+\]|\$.*', '', name).split('.')[0])


def vote(votes):
    groups = collections.Counter()
    for (group, _), count in votes.items():
        groups[group] += count
    best = groups.most_common(1)[0][0]
    return max((count, key) for key, count in votes.items() if key[0] == best)[1]


def regions(design, entries, depth):
    """Thirds of the die, the two side gaps and the south channel mouths, from the block outlines."""
    die_width = design.die[2]
    result = [('west third', (0, 0, die_width / 3, design.die[3])),
              ('middle third', (die_width / 3, 0, 2 * die_width / 3, design.die[3])),
              ('east third', (2 * die_width / 3, 0, die_width, design.die[3]))]
    tiles = [design.box(name) for name, master in design.master.items() if master == 'sdm_tile']
    blocks = [design.box(name) for name, master in design.master.items()
              if master in design.sizes and master != 'sdm_tile' and name in design.place
              and design.sizes[master][0] > 100]
    if len(tiles) == 4 and blocks:
        middle = die_width / 2
        for side, sign in (('west', 1), ('east', -1)):
            own = [box for box in tiles if (box[0] + box[2]) / 2 * sign < middle * sign]
            south = min(own, key=lambda box: box[1])
            north = max(own, key=lambda box: box[1])
            edge = max(box[2] for box in own) if sign > 0 else min(box[0] for box in own)
            above = [box for box in blocks if box[1] >= south[3] and box[0] < south[2] and box[2] > south[0]]
            if not above:
                continue
            channel_top = min(box[1] for box in above)
            inner = [box for box in blocks if box[3] > channel_top and box[1] < north[1]
                     and (box[0] >= edge if sign > 0 else box[2] <= edge)]
            if not inner:
                continue
            far = min(box[0] for box in inner) if sign > 0 else max(box[2] for box in inner)
            low, high = sorted((edge, far))
            result.append((f'{side} side gap', (low, channel_top, high, north[1])))
            low, high = sorted((edge - sign * depth, far))
            result.append((f'{side} south mouth', (low, south[3], high, channel_top)))
    result.append(('die', tuple(design.die)))
    return result


def read_die(path):
    for line in read_lines(path)[:200]:
        match = re.match(r'\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
        if match:
            return [float(value) / 1000.0 for value in match.groups()]
    fail(f'{path}: no DIEAREA')


def inside(box, region):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return region[0] <= x <= region[2] and region[1] <= y <= region[3]


def attribute(design, entries, margin):
    """Group of each net crossing: a net that feeds scan pins and logic is counted as a scan
    chain crossing where the edge lies outside the box of its driver and its logic loads."""
    logic_boxes = {}
    for entry in entries:
        entry['groups'] = []
        for net in entry['nets']:
            if net in design.members:
                group, prefix, shared = design.group(net)
            elif ANONYMOUS.match(unescape(net)):
                group, prefix, shared = 'not in the DEF', 'not in the DEF', False
            else:
                group, prefix, shared = name_group(net) + (False,)
            if shared:
                if net not in logic_boxes:
                    logic_boxes[net] = logic_box(design, net)
                box = logic_boxes[net]
                x, y = (entry['box'][0] + entry['box'][2]) / 2, (entry['box'][1] + entry['box'][3]) / 2
                if box and not (box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin):
                    group, prefix = 'scan chains', 'scan chains'
            entry['groups'].append((net, group, prefix, shared))


def logic_box(design, net):
    points = []
    members = ([design.driver[net]] if design.driver.get(net) else []) + [
        load for load in design.loads[net]
        if not (design.is_buffer(load[0]) and design.through(load[0])
                and design.special(design.through(load[0])) == ('scan chains', False))
        and design.load_kind(*load) != 'scan chains']
    for instance, _ in members:
        if instance != 'PIN' and instance in design.place:
            box = design.box(instance)
            points += [box[:2], box[2:]]
    if not points:
        return None
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def summarize(entries, region_list, title):
    out = [title, '=' * len(title), '']
    statistics = {}
    for name, region in region_list:
        chosen = [entry for entry in entries if inside(entry['box'], region)]
        nets = collections.defaultdict(set)
        crossings = collections.Counter()
        tracks = collections.Counter()
        for entry in chosen:
            for net, group, prefix, shared in entry['groups']:
                nets[group].add(net)
                crossings[group] += 1
                tracks[group] += entry['overflow'] / len(entry['groups'])
        statistics[name] = (chosen, nets, crossings, tracks)

    out += ['Regions', '-------', '']
    rows = []
    for name, region in region_list:
        chosen, nets, crossings, _ = statistics[name]
        distinct = set().union(*nets.values()) if nets else set()
        rows.append([name, '%.0f..%.0f x %.0f..%.0f' % (region[0], region[2], region[1], region[3]), len(chosen),
                     sum(1 for entry in chosen if entry['direction'] == 'Horizontal'),
                     sum(entry['overflow'] for entry in chosen), sum(crossings.values()), len(distinct)])
    out += [table(['region', 'box (um)', 'edges', 'horizontal', 'overflow', 'crossings', 'nets'], rows), '']

    names = [name for name, _ in region_list]
    for heading, cell in (
            ('Distinct nets', lambda stats, group: len(stats[1][group])),
            ('Share of the net crossings (%)', lambda stats, group: '%.1f' % (
                100.0 * stats[2][group] / max(sum(stats[2].values()), 1))),
            ('Overflow tracks, split by crossings', lambda stats, group: '%.0f' % stats[3][group])):
        out += [heading, '-' * len(heading), '']
        rows = [[group] + [cell(statistics[name], group) for name in names] for group in GROUPS]
        out += [table(['group'] + names, rows), '']

    prefixes = collections.Counter()
    prefix_nets = collections.defaultdict(set)
    shared = set()
    for entry in entries:
        for net, group, prefix, is_shared in entry['groups']:
            if group == 'other':
                prefixes[prefix] += 1
                prefix_nets[prefix].add(net)
            if is_shared:
                shared.add(net)
    total = sum(len(entry['groups']) for entry in entries)
    heading = "Most frequent sources of 'other'"
    out += [heading, '-' * len(heading), '']
    rows = [[prefix, len(prefix_nets[prefix]), '%.1f' % (100.0 * count / total)]
            for prefix, count in prefixes.most_common(15)]
    out += [table(['source', 'nets', 'crossings (%)'], rows), '']
    out += [f'{len(shared)} nets carry both logic loads and scan data; their crossings outside the box of the '
            'driver and the logic loads are counted as scan chains.', '']
    return '\n'.join(out)


def run(args):
    entries = read_report(args.report)
    lef_pins, lef_sizes = read_lefs(args.lef)
    design = Design(args.def_path, lef_pins, lef_sizes)
    design.die = read_die(args.def_path)
    # The report of the first route predates the repair after it, which removes a few nets.
    crossings = [net for entry in entries for net in entry['nets']]
    missing = sorted({net for net in crossings if net not in design.members})
    if sum(net not in design.members for net in crossings) > args.missing * len(crossings):
        fail(f'{len(missing)} nets of the report are not in {args.def_path} (first {missing[0]}), '
             'the DEF is not from the same route')
    attribute(design, entries, args.margin)
    text = summarize(entries, regions(design, entries, args.mouth_depth),
                     args.title or f'Global route overflow by net group, {args.report}')
    if args.output:
        with open(args.output, 'w') as handle:
            handle.write(text)
    print(text)


SELF_LEF = """MACRO sg13g2_sdfrbpq_1
  SIZE 20 BY 4 ;
  PIN Q
    DIRECTION OUTPUT ;
  PIN D
    DIRECTION INPUT ;
  PIN SCD
    DIRECTION INPUT ;
  PIN SCE
    DIRECTION INPUT ;
  PIN RESET_B
    DIRECTION INPUT ;
  PIN CLK
    DIRECTION INPUT ;
END sg13g2_sdfrbpq_1
MACRO sg13g2_buf_1
  SIZE 2 BY 4 ;
  PIN A
    DIRECTION INPUT ;
  PIN X
    DIRECTION OUTPUT ;
END sg13g2_buf_1
MACRO sg13g2_nand2_1
  SIZE 2 BY 4 ;
  PIN A
    DIRECTION INPUT ;
  PIN B
    DIRECTION INPUT ;
  PIN Y
    DIRECTION OUTPUT ;
END sg13g2_nand2_1
"""

SELF_DEF = """UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 1000000 ) ;
COMPONENTS 6 ;
    - u_kappa.phase\\[0\\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - u_ring_table.word\\[0\\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 2900000 100000 ) N ;
    - u_llr_format.out\\[0\\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 120000 100000 ) N ;
    - rebuffer7 sg13g2_buf_1 + PLACED ( 1500000 500000 ) N ;
    - hold3 sg13g2_buf_1 + PLACED ( 2000000 500000 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 110000 100000 ) N ;
END COMPONENTS
PINS 2 ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - rst_n ( PIN rst_n ) ( rebuffer7 A ) + USE SIGNAL ;
    - net11 ( rebuffer7 X ) ( u_kappa.phase\\[0\\]$_DFF_P_ RESET_B ) ( u_ring_table.word\\[0\\]$_DFF_P_ RESET_B )
      ( u_llr_format.out\\[0\\]$_DFF_P_ RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 1 2 ) ( * 3 ) ;
    - scan_en ( PIN scan_en ) ( u_kappa.phase\\[0\\]$_DFF_P_ SCE ) ( u_ring_table.word\\[0\\]$_DFF_P_ SCE ) + USE SIGNAL ;
    - _001_ ( u_kappa.phase\\[0\\]$_DFF_P_ Q ) ( _100_ A ) ( hold3 A ) + USE SIGNAL ;
    - net12 ( hold3 X ) ( u_ring_table.word\\[0\\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - _002_ ( _100_ Y ) ( u_llr_format.out\\[0\\]$_DFF_P_ D ) + USE SIGNAL ;
    - _003_ ( u_ring_table.word\\[0\\]$_DFF_P_ Q ) ( _100_ B ) + USE SIGNAL ;
END NETS
END DESIGN
"""

SELF_REPORT = """violation type: Vertical congestion
\tsrcs: net:net11 net:_001_ net:net12 net:_002_
\tcomment: capacity:2 usage:4 congestion:2
\tbbox = (1500.0000, 300.0000) - (1507.2000, 307.2000) on Layer -
violation type: Horizontal congestion
\tsrcs: net:_001_ net:_002_ net:_003_
\tcomment: capacity:2 usage:3 congestion:1
\tbbox = (100.0000, 100.0000) - (107.2000, 107.2000) on Layer -
"""


def self_test():
    """Classify a small design, then expect a failure on the report cut short."""
    expected = {('net11', 0): 'reset trees', ('_001_', 0): 'scan chains', ('net12', 0): 'scan chains',
                ('_002_', 0): 'LLR buffer and format', ('_001_', 1): 'broadcast bundle', ('_003_', 1): 'ring'}
    with tempfile.TemporaryDirectory() as folder:
        paths = {name: os.path.join(folder, name) for name in ('cells.lef', 'design.def', 'congestion.rpt')}
        for name, text in zip(paths, (SELF_LEF, SELF_DEF, SELF_REPORT)):
            with open(paths[name], 'w') as handle:
                handle.write(text)
        design = Design(paths['design.def'], *read_lefs([paths['cells.lef']]))
        entries = read_report(paths['congestion.rpt'])
        attribute(design, entries, 10.0)
        got = {(net, index): group for index, entry in enumerate(entries) for net, group, _, _ in entry['groups']}
        wrong = {key: (got.get(key), value) for key, value in expected.items() if got.get(key) != value}
        if wrong:
            fail(f'self-test: wrong groups {wrong}')

        with open(paths['congestion.rpt'], 'w') as handle:
            handle.write(SELF_REPORT[:len(SELF_REPORT) * 2 // 3])
        try:
            read_report(paths['congestion.rpt'])
        except SystemExit as error:
            print(f'self-test: truncated report refused as expected ({error})')
        else:
            fail('self-test: truncated report was read')
    print('self-test: 1 passed, 0 failed')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report')
    parser.add_argument('--def', dest='def_path', help='DEF of the routed or placed top, same netlist as the route')
    parser.add_argument('--lef', nargs='+', help='LEFs of every master in the DEF, for the pin directions')
    parser.add_argument('--output', help='RST file, besides stdout')
    parser.add_argument('--title')
    parser.add_argument('--mouth-depth', type=float, default=250.0,
                        help='um of the south channel counted into its mouth')
    parser.add_argument('--margin', type=float, default=15.0,
                        help='um around the logic loads of a net that also carries scan data')
    parser.add_argument('--missing', type=float, default=0.05,
                        help='largest fraction of crossings whose net the DEF may lack')
    parser.add_argument('--self-test', action='store_true')
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if not (args.report and args.def_path and args.lef):
        parser.error('--report, --def and --lef are needed')
    run(args)


if __name__ == '__main__':
    main()
