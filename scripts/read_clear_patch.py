#!/usr/bin/env python3
"""The release 1.3 patch netlist: hand-written gates on the 1.2 final netlist, each taken from a free spare.

Reads the patch (eco/read_clear_netlist.txt), the 1.2 final netlist, DEF and spare list, and the 1.3
synthesis. It checks the function of every tapped net on biased random states, takes for each gate the
nearest free spare of its kind, compares every register's next state and every output of the patched netlist
with the 1.3 synthesis on the same states, and writes:
  gates.tsv        gate, kind, spare, group, place, distance from each pin's far end
  kinds.txt        gates by kind against the free spares of the named groups
  taps.tsv         tapped nets, their function and the check
  patched.v        the 1.2 final netlist with the patch (for the equivalence proof)
  connections.tsv  instance, pin, net after the patch, for every pin that the layout stage connects
  record.tsv       every pin of every used spare with its net (the spare list's record)
  estimate.txt     nets the layout stage routes again, written before it runs
The random comparison only screens the patch; the equivalence proof is what passes it.
"""
import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones as ec  # noqa: E402
import spare_estimate  # noqa: E402

WIDTH = 4096
PREFIX = 'sg13g2_'


class PatchError(Exception):
    pass


# ---- the patch file
def read_patch(path):
    taps, gates, rewires = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split('#', 1)[0].strip()
            if not text:
                continue
            words = text.split()
            where = f'{path}:{number}'
            if words[0] == 'tap':
                match = re.match(r'tap\s+(\S+)\s*=\s*(.+?)(?:\s+where\s+(.+))?$', text)
                if not match:
                    raise PatchError(f'{where}: tap not understood')
                taps.append({'net': match.group(1), 'function': match.group(2).strip(),
                             'where': (match.group(3) or '').strip(), 'line': where})
            elif words[0] == 'gate':
                if len(words) < 4:
                    raise PatchError(f'{where}: gate not understood')
                gate = {'name': words[1], 'kind': words[2], 'pins': {}, 'takes': [], 'except': set(),
                        'line': where}
                for word in words[3:]:
                    key, _, value = word.partition('=')
                    if not value:
                        raise PatchError(f'{where}: {word} is no PIN=NET')
                    if key == 'out':
                        pin, _, net = value.partition(':')
                        gate['out'] = (pin, net)
                    elif key == 'takes':
                        gate['takes'] = value.split(',')
                    elif key == 'except':
                        gate['except'] = set(value.split(','))
                    else:
                        gate['pins'][key] = value
                if 'out' not in gate:
                    raise PatchError(f'{where}: gate {words[1]} has no out=PIN:NET')
                gates.append(gate)
            elif words[0] == 'rewire':
                if len(words) != 3 or '.' not in words[1]:
                    raise PatchError(f'{where}: rewire not understood')
                inst, pin = words[1].rsplit('.', 1)
                rewires.append({'inst': inst, 'pin': pin, 'net': words[2], 'line': where})
            else:
                raise PatchError(f'{where}: {words[0]} is no tap, gate or rewire')
    names = [g['name'] for g in gates]
    if len(set(names)) != len(names):
        raise PatchError(f'{path}: a gate name is used twice')
    return taps, gates, rewires


# ---- layout: places and spares
def read_places(path):
    places = {}
    text = open(path).read()
    start, end = text.find('\nCOMPONENTS '), text.find('\nEND COMPONENTS')
    if start < 0 or end < 0:
        raise PatchError(f'{path}: no COMPONENTS section')
    for statement in text[start:end].split(';')[1:]:
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement, re.S)
        if match:
            places[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)) / 1000.0,
                                                         int(match.group(4)) / 1000.0)
    if not places:
        raise PatchError(f'{path}: no placed component')
    return places


def read_spares(path):
    spares = collections.OrderedDict()
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if header is None:
                header = fields
                for column in ('instance', 'kind', 'role', 'x_um', 'y_um', 'group'):
                    if column not in header:
                        raise PatchError(f'{path}: no column {column}')
                continue
            row = dict(zip(header, fields))
            if row['role'] != 'spare':
                continue
            if row.get('state', 'free') != 'free':
                continue
            spares[row['instance']] = (row['kind'], float(row['x_um']), float(row['y_um']), row['group'])
    if not spares:
        raise PatchError(f'{path}: no free spare')
    return spares


# ---- biased random states: the bus address mostly low, so that the register page's words come up often
class Biased(ec.Cones):
    def value(self, key):
        if key[0] == 'const':
            return self.mask if key[1] == '1' else 0
        if key not in self.leaf_values:
            draw = random.Random(repr(key))
            value = draw.getrandbits(self.width)

            def rare(v):
                return v & draw.getrandbits(self.width) & draw.getrandbits(self.width) & draw.getrandbits(self.width)
            name = key[1]
            match = re.match(r'u_ahb_slave\.core_address\[(\d+)\]$', name)
            if match and int(match.group(1)) >= 4:
                value = rare(value)
            match = re.match(r'ahb_haddr\[(\d+)\]$', name)
            if match and (int(match.group(1)) >= 6 or int(match.group(1)) < 2):
                value = rare(value)
            if name in ('ahb_hsize[0]', 'ahb_hsize[2]'):
                value = rare(value)
            if name == 'ahb_hsize[1]':
                value = ~rare(value) & self.mask
            self.leaf_values[key] = value
        return self.leaf_values[key]


def read_fanout_limit(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*default_max_fanout\s*:\s*([0-9.]+)\s*;', line)
            if found:
                return float(found.group(1))
    raise PatchError(f'{path} gives no default_max_fanout')


def rebuild(netlist, cells):
    netlist.driver = {}
    netlist.loads = collections.defaultdict(list)
    for name, direction in netlist.ports.items():
        if direction == 'input':
            netlist.driver[name] = ('port', name)
        else:
            netlist.loads[name].append(('port', name))
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if cells[master]['pins'].get(pin) == 'output':
                if net in netlist.driver:
                    raise PatchError(f'net {net} has two drivers after the patch')
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))


# ---- tap functions over named signals
class Signals:
    def __init__(self, cones, netlist_new, values_new, registers_new, mask):
        self.cones, self.mask = cones, mask
        self.new_values, self.new_registers = values_new, registers_new

    def reg(self, name):
        return self.cones.value(('reg', name, 'Q'))

    def port(self, name):
        return self.cones.value(('port', name))

    def bits(self, base, low, high):
        return [self.reg(f'{base}[{k}]') if not base.startswith('ahb_') else self.port(f'{base}[{k}]')
                for k in range(low, high + 1)]

    def equal(self, bits, value):
        result = self.mask
        for k, bit in enumerate(bits):
            result &= bit if (value >> k) & 1 else ~bit & self.mask
        return result

    def at_most(self, bits, value):
        result = 0
        for word in range(value + 1):
            result |= self.equal(bits, word)
        return result

    def environment(self):
        m = self.mask
        address = self.bits('u_ahb_slave.core_address', 0, 9)
        write = self.reg('u_ahb_slave.core_write')
        perform = (self.reg('u_register_file.u_request_sync.data_out') & ~self.reg('u_register_file.acknowledge')
                   & ~self.reg('u_register_file.twiddle_wait[0]') & ~self.reg('u_register_file.twiddle_wait[1]') & m)
        page0 = ~address[9] & ~address[8] & m
        haddr = self.bits('ahb_haddr', 0, 11)
        word = haddr[2:12]

        def sel(n):
            return self.equal(address[:8], n)

        def next_of(register):
            if register not in self.new_registers:
                raise PatchError(f'no register {register} in the 1.3 synthesis')
            return self.new_values[self.new_registers[register][1]]

        read = perform & page0 & ~write & m
        restart_clip = read & sel(10)
        restart_errors = read & sel(11)
        events = {
            'clip_pulse': (next_of('u_register_file.clip_count[0]'), restart_clip),
            'carrier_order_error': (next_of('u_register_file.carrier_order_count[0]'), restart_errors),
            'solve_overrun': (next_of('u_register_file.solve_overrun_count[0]'), restart_errors),
            'rx_overrun': (next_of('u_register_file.rx_overrun_count[0]'), restart_errors),
            'ref_overrun': (next_of('u_register_file.ref_overrun_count[0]'), restart_errors),
        }
        register_page = self.equal(word[8:10], 0)
        environment = {
            'address': Vector(self, address), 'haddr': Vector(self, haddr), 'word': Vector(self, word),
            'write': write, 'perform': perform, 'page0': page0, 'sel': sel,
            'clip_write': perform & page0 & write & sel(9), 'errors_write': perform & page0 & write & sel(6),
            'read_only_1_2': (self.equal(word[:8], 0) | self.equal(word[:8], 5) | self.equal(word[:8], 7)
                              | self.equal(word[:8], 8)),
            'mapped_1_2': register_page & self.at_most(word[:8], 9),
        }
        return environment, events


class Vector:
    def __init__(self, signals, bits):
        self.signals, self.bits = signals, bits

    def __getitem__(self, key):
        if isinstance(key, slice):
            high, low = key.start, key.stop
            return Field(self.signals, self.bits[low:high + 1])
        return self.bits[key]


class Field:
    def __init__(self, signals, bits):
        self.signals, self.bits = signals, bits

    def __eq__(self, value):
        return self.signals.equal(self.bits, value)

    def __le__(self, value):
        return self.signals.at_most(self.bits, value)


def evaluate(expression, environment, mask):
    text = re.sub(r'!(?!=)', '~', expression)
    try:
        value = eval(text, {'__builtins__': {}}, environment)
    except Exception as error:
        raise PatchError(f'expression {expression!r} not understood: {error}')
    if not isinstance(value, int):
        raise PatchError(f'expression {expression!r} is no signal')
    return value & mask


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--patch', required=True)
    parser.add_argument('--netlist', required=True, help='the 1.2 final netlist')
    parser.add_argument('--def', dest='def_path', required=True, help='the 1.2 final DEF')
    parser.add_argument('--spares', required=True, help='the 1.2 spare list')
    parser.add_argument('--synth', required=True, help='the 1.3 synthesis netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lef', action='append', required=True, help='cell LEFs, for the cells\' sizes')
    parser.add_argument('--reach', type=float, default=250.0, help='largest distance of a spare from its pins, um')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        return run(args)
    except PatchError as error:
        print(f'read-clear patch: FAIL {error}')
        return 1


def run(args):
    os.makedirs(args.out, exist_ok=True)
    for name in ('patched.v', 'connections.tsv', 'record.tsv', 'gates.tsv'):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    taps, gates, rewires = read_patch(args.patch)
    cells = ec.read_liberty(args.liberty)
    old = ec.Netlist(args.netlist, cells)
    new = ec.Netlist(args.synth, cells)
    places = read_places(args.def_path)
    spares = read_spares(args.spares)
    failures = []

    # released nets that the patch names must exist; patch nets must not
    patch_nets = {g['out'][1] for g in gates}
    for net in patch_nets:
        if net in old.driver or net in old.loads:
            raise PatchError(f'patch net {net} is already a net of {args.netlist}')
    for gate in gates:
        for pin, net in gate['pins'].items():
            if net not in patch_nets and net not in old.driver:
                raise PatchError(f'{gate["line"]}: {gate["name"]}.{pin}: no driven net {net} in {args.netlist}')
        for net in gate['takes']:
            if net not in old.driver:
                raise PatchError(f'{gate["line"]}: {gate["name"]} takes {net}, which is no net of {args.netlist}')

    # taps
    cones = Biased(cells, WIDTH)
    _, old_values = cones.evaluate(old)
    _, new_values = cones.evaluate(new)
    registers_old = registers(old, cells)
    registers_new = registers(new, cells)
    signals = Signals(cones, new, new_values, registers_new, cones.mask)
    environment, events = signals.environment()
    tap_rows = []
    for tap in taps:
        if tap['net'] not in old_values:
            raise PatchError(f'{tap["line"]}: no net {tap["net"]} in {args.netlist}')
        value = old_values[tap['net']]
        if tap['function'] in events:
            expected, care = events[tap['function']]
            how = 'equals the 1.3 synthesis\'s bit 0 of its counter where a view read restarts it'
        else:
            expected = evaluate(tap['function'], environment, cones.mask)
            care = evaluate(tap['where'], environment, cones.mask) if tap['where'] else cones.mask
            how = 'on every state' + (f' where {tap["where"]}' if tap['where'] else '')
        if not care:
            failures.append(f'{tap["line"]}: tap {tap["net"]}: no random state meets its condition')
            verdict = 'unchecked'
        elif (value ^ expected) & care:
            count = bin((value ^ expected) & care).count('1')
            failures.append(f'{tap["line"]}: tap {tap["net"]} differs from {tap["function"]} on {count} states')
            verdict = 'differs'
        else:
            verdict = f'same on {bin(care).count("1")} of {WIDTH} states'
        tap_rows.append((tap['net'], tap['function'], how, verdict))

    # spares: nearest free spare of each kind to the released ends of its gate's nets
    def place_of(inst):
        if inst not in places:
            raise PatchError(f'{inst} has no place in {args.def_path}')
        return places[inst][1:]

    def released_ends(gate):
        ends = []
        takers = [place_of(i) for net in gate['takes'] for i, p in old.loads.get(net, [])
                  if i != 'port' and f'{i}.{p}' not in gate['except']]
        for pin, net in gate['pins'].items():
            if net in patch_nets:
                continue
            # a tapped net: its cell nearest to the loads that the gate takes, else its driver
            cells_on = [old.driver[net][0]] + [i for i, _ in old.loads.get(net, [])]
            cells_on = [place_of(i) for i in cells_on if i != 'port' and i in places and not i.startswith('spare_')]
            if not cells_on:
                continue
            if takers:
                tx = sum(p[0] for p in takers) / len(takers)
                ty = sum(p[1] for p in takers) / len(takers)
                ends.append((pin, min(cells_on, key=lambda p: abs(p[0] - tx) + abs(p[1] - ty))))
            else:
                ends.append((pin, place_of(old.driver[net][0]) if old.driver[net][0] in places else cells_on[0]))
        for net in gate['takes']:
            for inst, pin in old.loads.get(net, []):
                if inst != 'port' and f'{inst}.{pin}' not in gate['except']:
                    ends.append((gate['out'][0], place_of(inst)))
        return ends

    # Gates that take released loads are placed first, by those loads; then each gate by the spares of its
    # placed mates. A tapped net counts at its cell nearest to that anchor.
    free = dict(spares)
    chosen = {}
    readers = collections.defaultdict(list)
    for gate in gates:
        for net in gate['pins'].values():
            readers[net].append(gate['name'])
    by_output = {g['out'][1]: g['name'] for g in gates}

    def takers(gate):
        return [place_of(i) for net in gate['takes'] for i, p in old.loads.get(net, [])
                if i != 'port' and f'{i}.{p}' not in gate['except']]

    def mates(gate):
        found = []
        for net in gate['pins'].values():
            if by_output.get(net) in chosen:
                found.append(spares[chosen[by_output[net]]][1:3])
        for name in readers.get(gate['out'][1], []):
            if name in chosen:
                found.append(spares[chosen[name]][1:3])
        return found

    def centroid(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def take(gate, anchor_points):
        anchor = centroid(anchor_points)
        points = list(anchor_points)
        for net in gate['pins'].values():
            if net in patch_nets:
                continue
            on = [old.driver[net][0]] + [i for i, _ in old.loads.get(net, [])]
            on = [place_of(i) for i in on if i != 'port' and i in places and not i.startswith('spare_')]
            if on:
                points.append(min(on, key=lambda p: abs(p[0] - anchor[0]) + abs(p[1] - anchor[1])))
        cx, cy = centroid(points)
        candidates = [(abs(x - cx) + abs(y - cy), name) for name, (kind, x, y, _) in free.items()
                      if kind == gate['kind']]
        if not candidates:
            raise PatchError(f'{gate["line"]}: no free spare {gate["kind"]} is left for {gate["name"]}')
        _, name = min(candidates)
        chosen[gate['name']] = name
        del free[name]

    waiting = []
    for gate in gates:
        if takers(gate):
            take(gate, takers(gate))
        else:
            waiting.append(gate)
    while waiting:
        ready = [g for g in waiting if mates(g)]
        if not ready:
            for gate in waiting:
                drivers = [place_of(old.driver[n][0]) for n in gate['pins'].values()
                           if n not in patch_nets and old.driver[n][0] in places]
                if drivers:
                    ready = [gate]
                    take(gate, drivers)
                    break
            if not ready:
                raise PatchError('gates that meet no released cell and no placed gate: '
                                 + ', '.join(g['name'] for g in waiting))
            waiting.remove(ready[0])
            continue
        gate = ready[0]
        take(gate, mates(gate))
        waiting.remove(gate)

    # the patched netlist in memory
    instances = old.instances
    connections = []
    record = []
    previous = set()
    for gate in gates:
        spare = chosen[gate['name']]
        master, pins = instances[spare]
        if master != PREFIX + gate['kind']:
            raise PatchError(f'{spare} is a {master} in {args.netlist}, not {gate["kind"]}')
        inputs = [p for p, d in cells[master]['pins'].items() if d == 'input']
        outputs = [p for p, d in cells[master]['pins'].items() if d == 'output']
        for pin in gate['pins']:
            if pin not in inputs:
                raise PatchError(f'{gate["line"]}: {master} has no input {pin}')
        if gate['out'][0] not in outputs:
            raise PatchError(f'{gate["line"]}: {master} has no output {gate["out"][0]}')
        unused = [p for p in inputs if p not in gate['pins']]
        if unused:
            raise PatchError(f'{gate["line"]}: {gate["name"]} leaves {",".join(unused)} of {spare} on its tie net; '
                             f'tie each to one of its used inputs in the patch file')
        for pin, net in gate['pins'].items():
            if pins.get(pin):
                previous.add(pins[pin])
            pins[pin] = net
            connections.append((spare, pin, net))
        pins[gate['out'][0]] = gate['out'][1]
        connections.append((spare, gate['out'][0], gate['out'][1]))
        for pin in sorted(pins):
            if cells[master]['pins'].get(pin) in ('input', 'output'):
                record.append((spare, pin, pins[pin]))
        for net in gate['takes']:
            for inst, pin in list(old.loads.get(net, [])):
                if inst == 'port':
                    raise PatchError(f'{gate["line"]}: {net} drives a port, which the patch cannot move')
                if f'{inst}.{pin}' in gate['except']:
                    continue
                if inst in chosen.values():
                    continue
                instances[inst][1][pin] = gate['out'][1]
                connections.append((inst, pin, gate['out'][1]))
        for item in gate['except']:
            inst, pin = item.rsplit('.', 1)
            if (inst, pin) not in [tuple(x) for x in old.loads.get(gate['takes'][0] if gate['takes'] else '', [])]:
                raise PatchError(f'{gate["line"]}: except {item} is no load of {",".join(gate["takes"])}')
    for rewire in rewires:
        if rewire['inst'] not in instances:
            raise PatchError(f'{rewire["line"]}: no cell {rewire["inst"]}')
        master, pins = instances[rewire['inst']]
        if cells[master]['pins'].get(rewire['pin']) != 'input':
            raise PatchError(f'{rewire["line"]}: {rewire["inst"]} has no input {rewire["pin"]}')
        pins[rewire['pin']] = rewire['net']
        connections.append((rewire['inst'], rewire['pin'], rewire['net']))
    rebuild(old, cells)
    for net in patch_nets:
        if not old.loads.get(net):
            failures.append(f'patch net {net} has no load')
    # every net that gains a pin stays within the kit's fanout limit, which sign-off's electrical check holds
    fanout_limit = read_fanout_limit(args.liberty[0])
    for net in sorted({net for _, _, net in connections} | set(patch_nets)):
        count = len(old.loads.get(net, []))
        if count > fanout_limit:
            failures.append(f'net {net} has {count} loads after the patch, above the fanout limit of {fanout_limit:g}')

    # screen against the 1.3 synthesis: every register's next state and every output but the scan outputs
    _, patched_values = cones.evaluate(old)
    registers_patched = registers(old, cells)
    differ = []
    for register, (_, d_new, _) in registers_new.items():
        if register not in registers_patched:
            differ.append(f'{register}: no such register in the patched netlist')
            continue
        if patched_values[registers_patched[register][1]] != new_values[d_new]:
            differ.append(register)
    outputs = [p for p, d in new.ports.items() if d == 'output' and not p.startswith('scan_out')]
    differ += [p for p in outputs if patched_values.get(p) != new_values.get(p)]
    for item in differ:
        failures.append(f'patched 1.2 netlist and 1.3 synthesis differ at {item}')

    # distances from each pin's far ends to the spare, patch nets by the spare that drives or reads them
    spare_at = {name: (spares[chosen[name]][1], spares[chosen[name]][2]) for name in chosen}
    net_driver_gate = {g['out'][1]: g['name'] for g in gates}
    rows = []
    for gate in gates:
        spare = chosen[gate['name']]
        kind, sx, sy, group = spares[spare]
        pin_rows = []
        for pin, net in gate['pins'].items():
            if net in net_driver_gate:
                px, py = spare_at[net_driver_gate[net]]
            else:
                # a tapped net is reached at its nearest cell, its driver or one of its released loads
                ends = [old.driver[net][0]] + [i for i, _ in old.loads.get(net, [])]
                ends = [place_of(i) for i in ends if i != 'port' and i in places and i not in chosen.values()]
                px, py = min(ends, key=lambda p: abs(p[0] - sx) + abs(p[1] - sy)) if ends else (sx, sy)
            pin_rows.append((pin, net, abs(px - sx) + abs(py - sy)))
        far = 0.0
        for inst, pin in old.loads.get(gate['out'][1], []):
            if inst == 'port':
                continue
            px, py = place_of(inst) if inst in places else spare_at.get(
                next((g for g, s in chosen.items() if s == inst), ''), (sx, sy))
            far = max(far, abs(px - sx) + abs(py - sy))
        pin_rows.append((gate['out'][0], gate['out'][1], far))
        longest = max(d for _, _, d in pin_rows)
        if longest > args.reach:
            failures.append(f'{gate["name"]} on {spare}: a pin lies {longest:.1f} um away, beyond {args.reach:g}')
        rows.append((gate['name'], kind, spare, group, sx, sy, pin_rows, longest))

    # outputs
    with open(os.path.join(args.out, 'taps.tsv'), 'w') as handle:
        handle.write('# generated by scripts/read_clear_patch.py from ' + args.patch + '\n')
        handle.write('net\tfunction\tcompared\tresult\n')
        for row in tap_rows:
            handle.write('\t'.join(row) + '\n')
    with open(os.path.join(args.out, 'gates.tsv'), 'w') as handle:
        handle.write('# generated by scripts/read_clear_patch.py from ' + args.patch + '\n')
        handle.write('gate\tkind\tspare\tgroup\tx_um\ty_um\tpins (pin=net distance um)\tlongest_um\n')
        for name, kind, spare, group, sx, sy, pin_rows, longest in rows:
            text = ' '.join(f'{p}={n}:{d:.1f}' for p, n, d in pin_rows)
            handle.write(f'{name}\t{kind}\t{spare}\t{group}\t{sx:.3f}\t{sy:.3f}\t{text}\t{longest:.1f}\n')
    by_kind = collections.Counter(g['kind'] for g in gates)
    groups_used = sorted({r[3] for r in rows})
    with open(os.path.join(args.out, 'kinds.txt'), 'w') as handle:
        handle.write('# generated by scripts/read_clear_patch.py: patch gates by kind against the free spares\n')
        handle.write(f'groups used: {", ".join(groups_used)}\n')
        handle.write('kind\tgates\tfree in those groups\tfree in the block\n')
        for kind in sorted(by_kind):
            in_groups = sum(1 for k, _, _, g in spares.values() if k == kind and g in groups_used)
            block = sum(1 for k, _, _, _ in spares.values() if k == kind)
            handle.write(f'{kind}\t{by_kind[kind]}\t{in_groups}\t{block}\n')
        handle.write(f'total\t{len(gates)}\t\t\n')
        # a spare tiehi has no net in the 1.2 layout, so sign-off counts one that a gate gives a net as added
        tiehi = sum(1 for g in gates if g['kind'].startswith('tiehi'))
        handle.write(f'spare tiehi given a net: {tiehi}\n')
    # The router reaches each changed pin and may move the released wires that lie over it, as the 1.2
    # stage's neighbours lay over its new cells: the estimate is the nets whose pins change and the
    # released nets with Metal1, Via1 or Metal2 shapes over a cell with a changed pin. The tie nets that the
    # used spares leave count among the nets whose pins change.
    touched = sorted({net for _, _, net in connections} | {g['out'][1] for g in gates}
                     | {net for g in gates for net in g['takes']}
                     | {net for g in gates for net in g['pins'].values()} | previous)
    sizes = read_sizes(args.lef)
    boxes = []
    for inst in sorted({inst for inst, _, _ in connections}):
        master, x, y = places[inst]
        if master not in sizes:
            raise PatchError(f'{master} of {inst} has no size in the LEFs')
        width, height = sizes[master]
        boxes.append((x - 0.24, y - 0.24, x + width + 0.24, y + height + 0.24))
    routed = spare_estimate.routed_nets(args.def_path)
    touched_set = set(touched)
    over = sorted(name.replace('\\', '') for name, shapes in routed.items()
                  if name.replace('\\', '') not in touched_set and any(
                      x0 <= bx1 and bx0 <= x1 and y0 <= by1 and by0 <= y1
                      for x0, y0, x1, y1 in shapes for bx0, by0, bx1, by1 in boxes))
    with open(os.path.join(args.out, 'estimate.txt'), 'w') as handle:
        handle.write('# generated by scripts/read_clear_patch.py before the layout stage runs\n')
        handle.write(f'nets whose pins change: {len(touched)}\n')
        handle.write(f'cells with a changed pin: {len(boxes)}\n')
        handle.write(f'released nets with Metal1, Via1 or Metal2 shapes over those cells: {len(over)}\n')
        handle.write(f'nets routed again: {len(touched) + len(over)}\n')
    if failures:
        for line in failures:
            print(f'read-clear patch: FAIL {line}')
        print(f'read-clear patch: {len(failures)} failures; no patched netlist or connection list written')
        return 1
    write_patched(args.netlist, os.path.join(args.out, 'patched.v'), connections, patch_nets)
    with open(os.path.join(args.out, 'connections.tsv'), 'w') as handle:
        handle.write('# generated by scripts/read_clear_patch.py: pins that the layout stage connects\n')
        handle.write('instance\tpin\tnet\n')
        for inst, pin, net in connections:
            handle.write(f'{inst}\t{pin}\t{net}\n')
    with open(os.path.join(args.out, 'record.tsv'), 'w') as handle:
        handle.write('# generated by scripts/read_clear_patch.py: every pin of every spare that release 1.3 uses\n')
        handle.write('spare\tpin\tnet\n')
        for spare, pin, net in record:
            handle.write(f'{spare}\t{pin}\t{net}\n')
    print(f'read-clear patch: {len(gates)} gates on {len(chosen)} spares of groups {", ".join(groups_used)}, '
          f'{len(rewires)} released pins rewired, {len(taps)} taps checked; longest pin distance '
          f'{max(r[7] for r in rows):.1f} um; {len(registers_new)} registers and {len(outputs)} outputs '
          f'alike on {WIDTH} random states')
    return 0


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE' and words[2] == 'BY':
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(';')))
                elif macro and words[:2] == ['END', macro]:
                    macro = None
    if not sizes:
        raise PatchError('no cell size in ' + ', '.join(paths))
    return sizes


def registers(netlist, cells):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if cells[master]['sequential'] and 'D' in pins:
            found[ec.register_name(name)] = (name, pins['D'], pins.get('Q'))
    return found


def write_patched(source, target, connections, patch_nets):
    """The source netlist with the connections changed in place and the patch nets declared."""
    change = collections.defaultdict(dict)
    for inst, pin, net in connections:
        change[inst][pin] = net
    text = open(source).read()
    done = set()

    def name_of(net):
        return '\\' + net + ' ' if re.search(r'[^A-Za-z0-9_]', net) else net

    def rewrite(match):
        master, inst_text, space, body = match.group(1), match.group(2), match.group(3), match.group(4)
        inst = ec.clean(inst_text)
        if inst not in change:
            return match.group(0)
        for pin, net in change[inst].items():
            replacement = '.' + pin + '(' + name_of(net) + ')'
            body, count = re.subn(r'\.' + pin + r'\s*\(((?:\\\S+\s|[^()])*)\)', lambda _: replacement, body)
            if count == 0 and inst.startswith('spare_'):
                # a spare's output is left open in the 1.2 netlist, so it has no connection to replace
                body = body.rstrip() + ',\n    ' + replacement
                count = 1
            if count != 1:
                raise PatchError(f'{inst}.{pin}: {count} connections found in {source}')
        done.add(inst)
        return master + inst_text + space + '(' + body + ');'

    statement = re.compile(r'(\b(?:sg13g2_\w+|RM_\w+)\s+)(\\\S+\s|\w+)(\s*)\(((?:\\\S+\s|[^;])*)\);')
    text = statement.sub(rewrite, text)
    missing = set(change) - done
    if missing:
        raise PatchError(f'cells not found in {source}: {", ".join(sorted(missing))}')
    declarations = ''.join(f'  wire {name_of(net)};\n' for net in sorted(patch_nets))
    head = text.index(';', text.index('module')) + 1
    text = text[:head] + '\n  // release 1.3 patch nets (scripts/read_clear_patch.py)\n' + declarations + text[head:]
    with open(target, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    sys.exit(main())
