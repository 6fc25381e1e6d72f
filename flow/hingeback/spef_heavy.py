# ----------------------------------------------------------------------------
# spef_heavy.py
# Nets over a capacitance limit in a SPEF file
# ----------------------------------------------------------------------------

import sys

# Usage: spef_heavy.py FILE.spef LIMIT_FF > nets.txt, one "fF name" a line
path, limit = sys.argv[1], float(sys.argv[2])
names = {}
units = None
found = 0
with open(path) as spef:
    in_map = False
    for line in spef:
        if line.startswith('*C_UNIT'):
            value, unit = line.split()[1:3]
            units = float(value) * {'PF': 1000.0, 'FF': 1.0}[unit.upper()]
        elif line.startswith('*NAME_MAP'):
            in_map = True
        elif line.startswith('*D_NET'):
            in_map = False
            if units is None:
                sys.exit('spef_heavy: no *C_UNIT ahead of the first net')
            fields = line.split()
            cap = float(fields[2]) * units
            found += 1
            if cap > limit:
                print(f'{cap:.1f} {names.get(fields[1], fields[1])}')
        elif in_map and line[:2].startswith('*') and line[1:2].isdigit():
            key, name = line.split(None, 1)
            # SPEF escapes the hierarchy's dots, the database does not
            names[key] = name.strip().replace('\\.', '.')
        elif line.startswith('*'):
            in_map = False
if not found:
    sys.exit(f'spef_heavy: no net in {path}')
