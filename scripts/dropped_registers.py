#!/usr/bin/env python3
"""Registers of one synthesized netlist that another lacks, by name.

The netlist of record keeps every register of the RTL; a second synthesis that may drop registers
which are constant or equal to another from reset on shows which those are. Each register instance is
a flip-flop or latch cell of the kit (sg13g2_df*, sg13g2_sdf*, sg13g2_dl*); its name is taken without
the suffix that synthesis appends ($_DFF_...). The output lists the missing registers grouped by their
name with bit indices replaced by [*], with a count each, and the totals. A netlist without a single
register, or a register line that cannot be read, stops the script with an error.
"""
import argparse
import collections
import re
import sys

CELL = re.compile(r'^\s*(sg13g2_(?:s?df|dl)\w*)\s+(\S+)\s*\(')


def registers(path):
    names = set()
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not re.match(r'^\s*sg13g2_(?:s?df|dl)', line):
                continue
            match = CELL.match(line)
            if not match:
                sys.exit(f'{path}:{number}: register line not understood: {line.strip()}')
            name = match.group(2).lstrip('\\')
            names.add(re.sub(r'\$_.*$', '', name))
    if not names:
        sys.exit(f'{path}: no registers found')
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--kept', required=True, help='the netlist of record, every register kept')
    parser.add_argument('--free', required=True, help='the netlist that may drop registers')
    parser.add_argument('--out', required=True, help='the list to write')
    args = parser.parse_args()

    kept = registers(args.kept)
    free = registers(args.free)
    dropped = sorted(kept - free)
    groups = collections.Counter(re.sub(r'\[\d+\]', '[*]', name) for name in dropped)
    lines = [f'# registers of {args.kept} that {args.free} lacks (written by scripts/dropped_registers.py)',
             f'# kept {len(kept)}, free {len(free)}, lacking {len(dropped)}, new in the free netlist '
             f'{len(free - kept)}']
    lines += [f'{count:5d}  {group}' for group, count in sorted(groups.items(), key=lambda item: (-item[1], item[0]))]
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
