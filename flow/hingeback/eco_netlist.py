# ----------------------------------------------------------------------------
# eco_netlist.py
# Functional patch from the patched netlist to the frozen top
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys

import odb

# Each net carries 8,192 random patterns. The held inputs (scan enable and
# test mode) are 0 in the first half, which alone decides whether a point
# has changed, and free in the second, so that a frozen net is reused only
# where it matches in every mode.
HALF = 4096
WIDTH = 2 * HALF
HALF_MASK = (1 << HALF) - 1
MASK = (1 << WIDTH) - 1

SCAN_PINS = {'SCD', 'SCE'}
FANOUT = 8
NUMBERED = re.compile(r'^_\d+_$')


# ============================================================================
# Liberty functions
# ============================================================================

def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 0
        start = match.end() - 1
        for index in range(start, len(text)):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    break
        body = text[start:index]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or 'state_function' in body
        functions = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
            found = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
            if found and re.search(r'direction\s*:\s*"?output', pin.group(2)):
                functions[pin.group(1)] = found.group(1)
        cells[name] = (sequential, functions)
    return cells


def compile_function(text):
    expression = re.sub(r"(\w+)'", r'(~\1)', text)
    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    pins = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    if expression.strip() in ('0', '1'):
        value = MASK if expression.strip() == '1' else 0
        return [], (lambda values: value)
    code = compile(expression, text, 'eval')
    return pins, (lambda values: eval(code, {}, values) & MASK)


# ============================================================================
# Netlists from the database
# ============================================================================

class Netlist:
    def __init__(self, path, cells):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.masters = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.sinks = {}
        self.ports_in = {}
        self.ports_out = {}
        self.places = {}
        for inst in self.block.getInsts():
            name = inst.getName()
            box = inst.getBBox()
            self.places[name] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            self.masters[name] = inst.getMaster().getName()
            inputs = {}
            outputs = {}
            for iterm in inst.getITerms():
                if iterm.getSigType() in ('POWER', 'GROUND'):
                    continue
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                if iterm.isOutputSignal():
                    outputs[pin] = net.getName() if net else None
                    if net:
                        self.driver[net.getName()] = (name, pin)
                elif iterm.isInputSignal():
                    inputs[pin] = net.getName() if net else None
                    if net:
                        self.sinks.setdefault(net.getName(), []).append((name, pin))
            self.inputs[name] = inputs
            self.outputs[name] = outputs
        for bterm in self.block.getBTerms():
            net = bterm.getNet()
            if net is None or bterm.getSigType() in ('POWER', 'GROUND'):
                continue
            if bterm.getIoType() == 'INPUT':
                self.ports_in[bterm.getName()] = net.getName()
                self.driver[net.getName()] = ('port', bterm.getName())
            elif bterm.getIoType() == 'OUTPUT':
                self.ports_out[bterm.getName()] = net.getName()
        self.kind = {}
        for name, master in self.masters.items():
            if master in cells and not cells[master][0] and cells[master][1]:
                self.kind[name] = 'logic'
            elif self.outputs[name]:
                self.kind[name] = 'cut'
            else:
                self.kind[name] = 'passive'

    def register_key(self, name, cells):
        # Yosys numbers a few registers, which keep their output net's name
        master = self.masters[name]
        if master in cells and cells[master][0] and NUMBERED.match(name):
            net = self.outputs[name].get('Q')
            if net:
                return 'Q:' + net
        return name


# ============================================================================
# Random simulation
# ============================================================================

# Every register, macro and pad output and every input port is a source,
# seeded by its name, so that both netlists see the same patterns. A point
# is an input of a register, macro or pad, or an output port. Equal
# patterns are taken as equal logic. That is no proof, and sign-off's
# equivalence check of the result is.

def source_value(key, seed, held):
    digest = hashlib.sha256(f'{seed}:{key}'.encode()).digest()
    value = int.from_bytes(hashlib.shake_256(digest).digest(WIDTH // 8), 'little')
    if key in held:
        value &= ~HALF_MASK & MASK
    return value


class Simulation:
    def __init__(self, netlist, cells, seed, held):
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.held = held
        self.functions = {}
        self.values = {}
        self.keys = {name: netlist.register_key(name, cells) for name in netlist.masters}

    def function(self, master, pin):
        if (master, pin) not in self.functions:
            self.functions[(master, pin)] = compile_function(self.cells[master][1][pin])
        return self.functions[(master, pin)]

    def net(self, start):
        if start is None:
            return 0
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(net)
            if driver is None:
                self.values[net] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == 'port':
                self.values[net] = source_value('port:' + pin, self.seed, self.held)
                stack.pop()
                continue
            if self.netlist.kind[name] != 'logic':
                self.values[net] = source_value(self.keys[name] + '/' + pin, self.seed, self.held)
                stack.pop()
                continue
            pins, evaluate = self.function(self.netlist.masters[name], pin)
            inputs = self.netlist.inputs[name]
            missing = [inputs.get(p) for p in pins if inputs.get(p) is not None and inputs.get(p) not in self.values]
            if missing:
                if len(stack) > 200000:
                    sys.exit(f'eco_netlist: loop through {name}')
                stack.extend(missing)
                continue
            self.values[net] = evaluate({p: self.values.get(inputs.get(p), 0) if inputs.get(p) else 0 for p in pins})
            stack.pop()
        return self.values[start]

    def points(self):
        result = {}
        for name, kind in self.netlist.kind.items():
            if kind != 'cut':
                continue
            for pin, net in self.netlist.inputs[name].items():
                if pin in SCAN_PINS:
                    continue
                result[self.keys[name] + '/' + pin] = (name, pin, net)
        for port, net in self.netlist.ports_out.items():
            result['port:' + port] = ('port', port, net)
        return result


def compare(frozen, new, cells, seed, held):
    old_sim = Simulation(frozen, cells, seed, held)
    new_sim = Simulation(new, cells, seed, held)
    old_points = old_sim.points()
    new_points = new_sim.points()
    changed = []
    for key, (name, pin, net) in sorted(new_points.items()):
        if key not in old_points:
            continue
        old_net = old_points[key][2]
        if (old_sim.net(old_net) ^ new_sim.net(net)) & HALF_MASK:
            changed.append(key)
    new_cells = sorted({key.rsplit('/', 1)[0] for key in new_points if key not in old_points})
    gone_cells = sorted({key.rsplit('/', 1)[0] for key in old_points if key not in new_points})
    return old_sim, new_sim, old_points, new_points, changed, new_cells, gone_cells


# ============================================================================
# Patch
# ============================================================================

def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


class Patch:
    def __init__(self, frozen, new, cells, old_sim, new_sim, dead_nets):
        self.frozen = frozen
        self.new = new
        self.cells = cells
        self.old_sim = old_sim
        self.new_sim = new_sim
        self.lines = []
        self.realized = {}
        self.added_cells = []
        self.added_nets = set()
        self.candidates = {}
        self.extra = {}
        for net in list(frozen.driver) + list(frozen.sinks):
            value = old_sim.net(net)
            if value in (0, MASK) or net in dead_nets:
                continue
            self.candidates.setdefault(value, set()).add(net)
        self.same = {}
        self.rejected = 0
        self.source_keys = {}

    # Equal patterns are only a first filter: a net of the new netlist
    # whose function differs from a frozen net's only where a wide decode
    # fires (a counter at one value, say) gives the same 8,192 patterns.
    # Such a pair took the wrong frozen net in the first run on the final
    # database. A frozen net is therefore reused only where its driving
    # logic is the same as the new net's, gate by gate down to registers,
    # macros, pads and ports of the same names, with buffers passed over
    # on both sides. Logic that was only restructured fails this test and
    # is copied, which costs cells, never correctness.
    def back(self, netlist, net):
        while True:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == 'port' or netlist.kind[driver[0]] != 'logic':
                return net
            if list(self.cells[netlist.masters[driver[0]]][1].values()) != ['A']:
                return net
            source = netlist.inputs[driver[0]].get('A')
            if source is None:
                return net
            net = source

    def equivalent(self, new_net, old_net):
        stack = [(new_net, old_net)]
        result = None
        # An explicit stack keeps deep cones clear of Python's recursion
        # limit: each entry is (new, old) or a pending cell comparison.
        pending = []
        while stack:
            item = stack.pop()
            if item[0] == 'cell':
                _, key, pairs = item
                value = all(self.same.get(pair) for pair in pairs)
                self.same[key] = value
                continue
            key = (self.back(self.new, item[0]), self.back(self.frozen, item[1]))
            if key in self.same:
                continue
            new_driver = self.new.driver.get(key[0])
            old_driver = self.frozen.driver.get(key[1])
            if new_driver is None or old_driver is None:
                self.same[key] = False
                continue
            if new_driver[0] == 'port' or old_driver[0] == 'port':
                self.same[key] = new_driver == old_driver
                continue
            new_kind = self.new.kind[new_driver[0]]
            old_kind = self.frozen.kind[old_driver[0]]
            if new_kind != 'logic' or old_kind != 'logic':
                self.same[key] = (new_kind != 'logic' and old_kind != 'logic'
                                  and new_driver[1] == old_driver[1]
                                  and self.new_sim.keys[new_driver[0]] == self.old_sim.keys[old_driver[0]])
                continue
            new_function = self.cells[self.new.masters[new_driver[0]]][1][new_driver[1]]
            old_function = self.cells[self.frozen.masters[old_driver[0]]][1][old_driver[1]]
            if re.sub(r'\s+', '', new_function) != re.sub(r'\s+', '', old_function):
                self.same[key] = False
                continue
            pairs = []
            undriven = False
            for pin in sorted(set(re.findall(r'[A-Za-z_]\w*', new_function))):
                new_input = self.new.inputs[new_driver[0]].get(pin)
                old_input = self.frozen.inputs[old_driver[0]].get(pin)
                if new_input is None or old_input is None:
                    undriven = undriven or (new_input is not None or old_input is not None)
                    continue
                pairs.append((new_input, old_input))
            if undriven:
                self.same[key] = False
                continue
            # The cell is decided once every input pair is
            self.same[key] = None
            resolved = [(self.back(self.new, a), self.back(self.frozen, b)) for a, b in pairs]
            stack.append(('cell', key, resolved))
            for pair in pairs:
                stack.append(pair)
        key = (self.back(self.new, new_net), self.back(self.frozen, old_net))
        return bool(self.same.get(key))

    def buffer_like(self, net):
        driver = self.frozen.driver.get(net)
        if driver is None or driver[0] == 'port' or self.frozen.kind[driver[0]] != 'logic':
            return False
        functions = self.cells[self.frozen.masters[driver[0]]][1]
        return list(functions.values()) == ['A']

    def distance(self, net, place):
        names = [name for name, pin in self.frozen.sinks.get(net, [])]
        driver = self.frozen.driver.get(net)
        if driver is not None and driver[0] != 'port':
            names.append(driver[0])
        return min((abs(self.frozen.places[name][0] - place[0]) + abs(self.frozen.places[name][1] - place[1])
                    for name in names), default=1 << 40)

    def choose(self, nets, place, clock=False):
        # The nearest net with room for one more load, a logic driver ahead
        # of a buffer copy. A clock pin takes the nearest net of the tree,
        # whose fanout the layout step mends with a leaf buffer.
        def score(net):
            loads = len(self.frozen.sinks.get(net, [])) + self.extra.get(net, 0)
            room = clock or loads < FANOUT
            return (room, -self.distance(net, place), not self.buffer_like(net), -loads, net)
        best = max(nets, key=score)
        self.extra[best] = self.extra.get(best, 0) + 1
        return best

    def fresh_net(self, name):
        # New nets take a prefix of their own. A parasitics file names nets
        # and instances in one map, and the new netlist's net names match
        # frozen instance names (both are synthesis numbers), which left
        # six nets without parasitics in sign-off's reading.
        name = ('eco_n' if name.startswith('_') else 'eco_n_') + name
        block = self.frozen.block
        while block.findNet(name) is not None or block.findInst(name) is not None or name in self.added_nets:
            name += '_'
        self.added_nets.add(name)
        self.lines.append(f'net {name}')
        return name

    def add_register(self, name):
        master = self.new.masters[name]
        twin = master.replace('sg13g2_df', 'sg13g2_sdf', 1)
        if twin not in self.cells:
            sys.exit(f'eco_netlist: {master} has no scan twin')
        self.lines.append(f'cell {name} {twin}')
        self.added_cells.append((name, twin))
        for pin, net in self.new.outputs[name].items():
            if net is not None:
                self.realized[net] = self.fresh_net(net)
                self.lines.append(f'connect {name} {pin} {self.realized[net]}')

    def realize(self, net, place, clock=False):
        if net in self.realized:
            return self.realized[net]
        value = self.new_sim.net(net)
        if value in self.candidates:
            same = [other for other in sorted(self.candidates[value]) if self.equivalent(net, other)]
            if same:
                return self.choose(same, place, clock)
            self.rejected += 1
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == 'port' or self.new.kind[driver[0]] != 'logic':
            sys.exit(f'eco_netlist: {net} of the new netlist has no match in the frozen one')
        name, pin = driver
        master = self.new.masters[name]

        # ABC's buffers are dropped, as the flow drops them at the floorplan
        if list(self.cells[master][1].values()) == ['A']:
            return self.realize(self.new.inputs[name]['A'], place, clock)

        instance = 'eco' + name if name.startswith('_') else 'eco_' + name
        self.lines.append(f'cell {instance} {master}')
        self.added_cells.append((instance, master))
        self.realized[net] = self.fresh_net(net)
        self.lines.append(f'connect {instance} {pin} {self.realized[net]}')
        for input_pin, input_net in self.new.inputs[name].items():
            if input_net is not None:
                self.lines.append(f'connect {instance} {input_pin} {self.realize(input_net, place)}')
        return self.realized[net]


def sweep(frozen, moved):
    # Logic left with no load once the changed points have moved is removed,
    # with the diodes on its nets.
    loads = {}
    for net, sinks in frozen.sinks.items():
        loads[net] = sum(1 for name, pin in sinks if frozen.kind[name] != 'passive')
    ports = set(frozen.ports_out.values())
    queue = []
    for name, pin, net in moved:
        if net is not None and frozen.kind[name] != 'passive':
            loads[net] -= 1
            queue.append(net)
    dead = set()
    dead_nets = set()
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in ports:
            continue
        driver = frozen.driver.get(net)
        if driver is None or driver[0] == 'port' or frozen.kind[driver[0]] != 'logic' or driver[0] in dead:
            continue
        name = driver[0]
        outputs = [n for n in frozen.outputs[name].values() if n is not None]
        if any(loads.get(n, 0) > 0 or n in ports for n in outputs):
            continue
        dead.add(name)
        dead_nets.update(outputs)
        for input_net in frozen.inputs[name].values():
            if input_net is not None:
                loads[input_net] -= 1
                queue.append(input_net)
    diodes = set()
    for net in dead_nets:
        for name, pin in frozen.sinks.get(net, []):
            if frozen.kind[name] == 'passive':
                diodes.add(name)
    return sorted(dead), diodes, sorted(dead_nets)


def pin_diodes(frozen, name, pin, net, dead_nets):
    # Diodes on an old net that dies go with the pin. On a net that lives
    # on, those nearer this pin than any other load of the net go with it.
    if net is None:
        return []
    if net in dead_nets:
        return [(diode, diode_pin) for diode, diode_pin in frozen.sinks.get(net, [])
                if frozen.kind[diode] == 'passive']
    found, x, y = frozen.block.findInst(name).findITerm(pin).getAvgXY()
    if not found:
        return []
    result = []
    for diode, diode_pin in frozen.sinks.get(net, []):
        if frozen.kind[diode] != 'passive':
            continue
        dx, dy = frozen.places[diode]
        mine = abs(dx - x) + abs(dy - y)
        others = [abs(dx - frozen.places[other][0]) + abs(dy - frozen.places[other][1])
                  for other, other_pin in frozen.sinks[net] + [frozen.driver.get(net, ('port', ''))]
                  if other != 'port' and other != name and frozen.kind[other] != 'passive']
        if all(mine < distance for distance in others):
            result.append((diode, diode_pin))
    return result


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--hold', action='append', default=[])
    parser.add_argument('--patch')
    parser.add_argument('--report')
    parser.add_argument('--verify', action='store_true')
    parser.add_argument('--seed', default='eco')
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    frozen = Netlist(args.layout, cells)
    new = Netlist(args.netlist, cells)
    held = set(args.hold)
    old_sim, new_sim, old_points, new_points, changed, new_cells, gone_cells = \
        compare(frozen, new, cells, args.seed, held)

    registers = [name for name in new.masters if new.kind[name] == 'cut' and cells.get(new.masters[name], (False,))[0]]
    named = sum(1 for name in registers if not NUMBERED.match(name))
    report = [
        f'registers in the new netlist    {len(registers)}',
        f'  matched by name               {named}',
        f'  matched by output net         {len(registers) - named}',
        f'points compared                 {sum(1 for key in new_points if key in old_points)}',
        f'points changed                  {len(changed)}',
        f'registers and macros added      {len(new_cells)}',
        f'registers and macros gone       {len(gone_cells)}',
    ]

    if args.verify:
        print('\n'.join(report))
        for key in changed[:20] + new_cells[:20] + gone_cells[:20]:
            print('  differs  ' + key)
        if changed or new_cells or gone_cells:
            sys.exit('eco_netlist: the patched database differs from the new netlist')
        print('eco_netlist: every point of the patched database matches the new netlist')
        return

    if gone_cells:
        sys.exit('eco_netlist: registers or macros of the frozen top are gone: ' + ' '.join(gone_cells[:10]))
    for key in changed:
        if key.startswith('port:'):
            sys.exit(f'eco_netlist: output {key} changed, and ports are frozen')

    # Nets that die with the moved points are not reused
    moved = [old_points[key] for key in changed]
    dead, diodes, dead_nets = sweep(frozen, moved)
    patch = Patch(frozen, new, cells, old_sim, new_sim, set(dead_nets))
    new_registers = [name for name in new_cells if name in new.masters]
    if len(new_registers) != len(new_cells):
        sys.exit('eco_netlist: a new register is named by its net, so it can not be placed by name')

    # Each new register starts beside the frozen register of its own scope
    # whose name is nearest
    frozen_registers = [name for name in frozen.masters
                        if frozen.kind[name] == 'cut' and 'SCD' in frozen.inputs[name]]
    reference = {}
    for name in new_registers:
        scope = name.rsplit('.', 1)[0]
        near = [other for other in frozen_registers if other.startswith(scope + '.')] or frozen_registers
        reference[name] = max(near, key=lambda other: (common_prefix(other, name), other))

    for name in new_registers:
        patch.add_register(name)
    for name in new_registers:
        place = frozen.places[reference[name]]
        for pin, net in new.inputs[name].items():
            if net is not None:
                patch.lines.append(f'connect {name} {pin} {patch.realize(net, place, pin == "CLK")}')

    carried = []
    for key in changed:
        name, pin, net = new_points[key]
        old_name, old_pin, old_net = old_points[key]
        target = patch.realize(net, frozen.places[old_name])
        patch.lines.append(f'connect {old_name} {old_pin} {target}')
        for diode, diode_pin in pin_diodes(frozen, old_name, old_pin, old_net, set(dead_nets)):
            if diode in carried:
                continue
            patch.lines.append(f'connect {diode} {diode_pin} {target}')
            carried.append(diode)
    diodes = sorted(diodes - set(carried))
    for name in dead + diodes:
        patch.lines.append(f'remove {name}')
    for net in dead_nets:
        patch.lines.append(f'dropnet {net}')
    for name in new_registers:
        patch.lines.append(f'scan {name} {name.rsplit(".", 1)[0]}')

    masters = {}
    for name, master in patch.added_cells:
        masters[master] = masters.get(master, 0) + 1
    report += [
        f'cells added                     {len(patch.added_cells)}',
        f'  of them registers             {len(new_registers)}',
        f'cells removed                   {len(dead)}',
        f'diodes removed                  {len(diodes)}',
        f'diodes moved with their pin     {len(carried)}',
        f'frozen nets given new loads     {len(patch.extra)}',
        f'pattern matches not the same    {patch.rejected}',
        f'nets added                      {len(patch.added_nets)}',
        'masters added',
    ] + [f'  {master:30s}{count}' for master, count in sorted(masters.items())]
    report += ['changed points'] + [f'  {key}' for key in changed]
    report += ['cells removed'] + [f'  {name} {frozen.masters[name]}' for name in dead + diodes]

    with open(args.patch, 'w') as output:
        output.write('\n'.join(patch.lines) + '\n')
    with open(args.report, 'w') as output:
        output.write('\n'.join(report) + '\n')
    print('\n'.join(report[:18]))


main()
