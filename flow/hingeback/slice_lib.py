#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slice_lib.py
# Slice timing view as the top reads it
# ----------------------------------------------------------------------------

import re
import sys

# The views are written with the gapped clock defined on the slice's gate and
# on its rx_clk port. write_timing_model then gives rx_data an arc from
# rx_clk and gives rx_clk two timing groups related to itself, all counted
# from the edge of core_clk at its port. OpenSTA's timing update at the top
# never ends on the self-related groups, and the top adds the rx_data arc to
# the clock's arrival at the rx_clk pin.
GAPPED_CLOCK = 'rx_clk'
MASTER_CLOCK = 'core_clk'
GAPPED_DATA = 'rx_data'

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
RELATED = re.compile(r'related_pin\s*:\s*"([^"]+)"')
KIND = re.compile(r'timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(')
INDEX = re.compile(r'index_1\s*\(\s*"([^"]*)"')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)(".*)$', re.S)


class Group:
    def __init__(self, pin, lines):
        self.pin = pin
        self.lines = lines
        text = ''.join(lines)
        related = RELATED.search(text)
        kind = KIND.search(text)
        self.related = related.group(1) if related else None
        self.kind = kind.group(1) if kind else None

    def block(self, name):
        start = next(number for number, line in enumerate(self.lines)
                     if TABLE.match(line) and TABLE.match(line).group(1) == name)
        end = start
        while '}' not in self.lines[end]:
            end += 1
        return start, end + 1

    def table(self, name):
        start, end = self.block(name)
        index = values = None
        for line in self.lines[start:end]:
            if INDEX.search(line):
                index = [float(value) for value in INDEX.search(line).group(1).split(',')]
            if VALUES.match(line):
                values = [float(value) for value in VALUES.match(line).group(2).split(',')]
        if index is None or values is None or len(index) != len(values):
            fail(f'{self.pin} {name} is not a table over one load index')
        return index, values

    def set_values(self, name, values):
        start, end = self.block(name)
        for number in range(start, end):
            match = VALUES.match(self.lines[number])
            if match:
                text = ','.join(f'{value:.5f}' for value in values)
                self.lines[number] = match.group(1) + text + match.group(3)


def fail(message):
    print(f'slice_lib.py: {message}', file=sys.stderr)
    sys.exit(1)


def split(lines):
    items = []
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if not TIMING.match(line):
            items.append(line)
            index += 1
            continue
        group = []
        depth = 0
        while True:
            group.append(lines[index])
            depth += lines[index].count('{') - lines[index].count('}')
            index += 1
            if depth == 0:
                break
        items.append(Group(pin, group))
    return items


def master_group(rising, falling):
    # Both edges of the gapped clock follow rising edges of core_clk, so
    # rx_clk rises as in the rising_edge group and falls as in the
    # falling_edge group. The other two tables of these groups pair an
    # output edge with the wrong clock edge.
    lines = rising.lines[:]
    for name in ('cell_fall', 'fall_transition'):
        start, end = rising.block(name)
        source_start, source_end = falling.block(name)
        lines[start:end] = falling.lines[source_start:source_end]
    lines = [RELATED.sub(f'related_pin : "{MASTER_CLOCK}"', line) for line in lines]
    return Group(GAPPED_CLOCK, lines)


def rereference(data, falling):
    # rx_data is counted from the fall of rx_clk at the pin. Both output
    # buffers are read at the same load, so the arc is exact where the top
    # loads the two pins alike.
    clock_index, clock_fall = falling.table('cell_fall')
    for name in ('cell_rise', 'cell_fall'):
        index, values = data.table(name)
        if index != clock_index:
            fail(f'{GAPPED_DATA} {name} and {GAPPED_CLOCK} cell_fall have different load indices')
        data.set_values(name, [value - clock for value, clock in zip(values, clock_fall)])


def convert(items):
    groups = [item for item in items if isinstance(item, Group)]
    own = {group.kind: group for group in groups
           if group.pin == GAPPED_CLOCK and group.related == GAPPED_CLOCK}
    data = [group for group in groups
            if group.pin == GAPPED_DATA and group.related == GAPPED_CLOCK]
    if sorted(own) != ['falling_edge', 'rising_edge']:
        fail(f'{GAPPED_CLOCK} has self-related groups {sorted(own)}, '
             'not one rising_edge and one falling_edge')
    if len(data) != 1 or data[0].kind != 'falling_edge':
        fail(f'{GAPPED_DATA} has no single falling_edge group from {GAPPED_CLOCK}; '
             f'the view was not written with the gapped clock on the {GAPPED_CLOCK} port')
    if any(group.pin == GAPPED_CLOCK and group.related == MASTER_CLOCK for group in groups):
        fail(f'{GAPPED_CLOCK} already has a group related to {MASTER_CLOCK}')

    rereference(data[0], own['falling_edge'])
    master = master_group(own['rising_edge'], own['falling_edge'])

    kept = []
    dropped = []
    for item in items:
        if item is own['rising_edge']:
            kept.append(master)
        elif item is own['falling_edge']:
            continue
        elif isinstance(item, Group) and item.related == item.pin:
            dropped.append(item.pin)
        else:
            kept.append(item)
    return kept, dropped


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        items = split(handle.readlines())
    kept, dropped = convert(items)
    with open(target, 'w') as handle:
        for item in kept:
            handle.writelines(item.lines if isinstance(item, Group) else [item])
    print(f'{target}: {GAPPED_CLOCK} timed from {MASTER_CLOCK}, {GAPPED_DATA} from the '
          f'{GAPPED_CLOCK} pin, {len(dropped)} other self-related groups left out {sorted(set(dropped))}')


if __name__ == '__main__':
    main()
