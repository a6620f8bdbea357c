#!/usr/bin/env python3
"""Changed register cones between the released and the patched synthesis, and the ECO patch that follows
from them for the released final layout."""
import argparse
import collections
import os
import random
import re
import shutil
import subprocess
import sys

SEQUENTIAL_GROUPS = ('ff', 'latch', 'statetable', 'ff_bank', 'latch_bank')
# pins of a new flop that the layout connects to its trees and chains, not to a copied cone
TREE_PINS = {'CLK': 'clock', 'RESET_B': 'reset', 'SCE': 'scan_enable', 'SCD': 'scan_data'}


# liberty: cell pins, directions and functions
def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return re.findall(r'"[^"]*"|\w+\[\d+:\d+\]|[{}();:,]|[^\s{}();:,"]+', text)


def read_liberty(paths):
    cells = {}
    for path in paths:
        tokens = liberty_tokens(open(path).read())
        stack = []
        cell = None
        pin_names = []
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token == '}':
                kind, _ = stack.pop()
                if kind == 'cell':
                    cell = None
                elif kind in ('pin', 'bus'):
                    pin_names = stack_pins(stack)
                i += 1
                continue
            if i + 1 < len(tokens) and tokens[i + 1] == '(':
                close = tokens.index(')', i + 2)
                args = [t.strip('"') for t in tokens[i + 2:close] if t != ',']
                if close + 1 < len(tokens) and tokens[close + 1] == '{':
                    stack.append((token, args))
                    if token == 'cell':
                        cell = {'pins': {}, 'functions': {}, 'sequential': False, 'clock_pins': set(),
                                'buses': {}}
                        cells[args[0]] = cell
                    elif cell is not None and token in ('pin', 'bus'):
                        pin_names = expand_pin(args[0])
                        if token == 'bus':
                            cell['buses'][args[0]] = True
                        for name in pin_names:
                            cell['pins'].setdefault(name, None)
                    elif cell is not None and token in SEQUENTIAL_GROUPS:
                        cell['sequential'] = True
                    i = close + 2
                else:
                    i = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ';' else close + 1
                continue
            if i + 2 < len(tokens) and tokens[i + 1] == ':':
                value = tokens[i + 2].strip('"')
                if cell is not None:
                    inner = [k for k, _ in stack]
                    if token == 'clock_gating_integrated_cell':
                        cell['sequential'] = True
                    elif inner and inner[-1] in ('pin', 'bus') and token == 'direction':
                        for name in pin_names:
                            cell['pins'][name] = value
                    elif inner and inner[-1] == 'pin' and token == 'function':
                        for name in pin_names:
                            cell['functions'][name] = value
                    elif inner and inner[-1] == 'pin' and token == 'clock' and value == 'true':
                        cell['clock_pins'].update(pin_names)
                i += 4 if i + 3 < len(tokens) and tokens[i + 3] == ';' else 3
                continue
            i += 1
    for cell in cells.values():
        for name, direction in cell['pins'].items():
            if direction is None and '[' in name:
                cell['pins'][name] = cell['pins'].get(name.split('[')[0])
    return cells


def stack_pins(stack):
    for kind, args in reversed(stack):
        if kind in ('pin', 'bus'):
            return expand_pin(args[0])
    return []


def expand_pin(name):
    match = re.match(r'^(\w+)\[(\d+):(\d+)\]$', name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if high >= low else -1
        return [f'{base}[{k}]' for k in range(low, high + step, step)]
    return [name]


# liberty function to a bitwise python expression over the cell's input pins
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            result = f'(m ^ {primary()})'
        elif token == '(':
            result = expr_or()
            if take() != ')':
                raise ValueError(f'unbalanced function {text}')
        elif token in ('0', '1'):
            result = 'm' if token == '1' else '0'
        elif re.match(r'[A-Za-z_]', token):
            result = f'v[{token!r}]'
        else:
            raise ValueError(f'bad token {token} in {text}')
        while peek() == "'":
            take()
            result = f'(m ^ {result})'
        return result

    def term():
        value = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            value = f'({value} & {primary()})'
        return value

    def expr_xor():
        value = term()
        while peek() == '^':
            take()
            value = f'({value} ^ {term()})'
        return value

    def expr_or():
        value = expr_xor()
        while peek() in ('+', '|'):
            take()
            value = f'({value} | {expr_xor()})'
        return value

    expression = expr_or()
    if position != len(tokens):
        raise ValueError(f'unparsed function {text}')
    return eval(f'lambda v, m: {expression}')


def truth_table(function, inputs):
    rows = []
    for index in range(1 << len(inputs)):
        rows.append(function({name: index >> k & 1 for k, name in enumerate(inputs)}, 1))
    return rows


# flat netlist
class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read(path, cells)

    def read(self, path, cells):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in re.finditer(r'((?:\\\S+\s|[^;])*);', body):
            words = statement.group(1).strip()
            if not words:
                continue
            match = re.match(r'(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$', words, re.S)
            if match:
                if match.group(1) in ('input', 'output'):
                    for name in split_names(match.group(5)):
                        if match.group(2):
                            high, low = int(match.group(3)), int(match.group(4))
                            for k in range(min(high, low), max(high, low) + 1):
                                self.ports[f'{name}[{k}]'] = match.group(1)
                        else:
                            self.ports[name] = match.group(1)
                continue
            if words.startswith('assign'):
                raise SystemExit(f'eco cones: {path}: assign statements are not read: {words[:80]}')
            match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', words, re.S)
            if not match:
                raise SystemExit(f'eco cones: {path}: statement not understood: {words[:80]}')
            master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            if master not in cells:
                raise SystemExit(f'eco cones: {path}: {name} is a {master}, which no Liberty file gives')
            pins = {}
            for pin, expression in re.findall(r'\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)', connections):
                nets = split_concat(expression)
                if len(nets) == 1 and pin in cells[master]['pins']:
                    pins[pin] = nets[0]
                else:
                    for k, net in enumerate(reversed(nets)):
                        pins[f'{pin}[{k}]'] = net
            self.instances[name] = (master, pins)
        self.port_net = {}
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[name] = ('port', name)
            else:
                self.loads[name].append(('port', name))
                self.port_net[name] = name
        self.by_register = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            self.by_register[register_name(name)].append(name)
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = cells[master]['pins'].get(pin)
                if direction is None:
                    raise SystemExit(f'eco cones: {path}: {master} has no pin {pin}')
                if direction == 'output':
                    if net in self.driver:
                        raise SystemExit(f'eco cones: {path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


def split_names(text):
    return [clean(n) for n in re.findall(r'\\\S+|[^\s,]+', text) if n.strip(',')]


def split_concat(expression):
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith('{'):
        inner = expression[1:expression.rindex('}')]
        return [one_net(part) for part in re.findall(r'\\\S+\s|[^,\s]+', inner)]
    return [one_net(expression)]


def one_net(text):
    text = text.strip()
    if re.match(r"^\d+'b[01]$", text):
        return "const" + text[-1]
    return clean(text)


def register_name(instance):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', instance)


# cones over shared leaves: a structural id and a random-simulation signature for every net
class Cones:
    def __init__(self, cells, width):
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.ids = {}
        self.leaf_values = {}
        self.functions = {}
        for name, cell in cells.items():
            self.functions[name] = {pin: compile_function(text) for pin, text in cell['functions'].items()
                                    if cell['pins'].get(pin) == 'output'}

    def intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def inputs(self, master):
        return sorted(p for p, d in self.cells[master]['pins'].items() if d == 'input')

    def through(self, master):
        cell = self.cells[master]
        inputs = self.inputs(master)
        outputs = [p for p, d in cell['pins'].items() if d == 'output']
        if len(inputs) == 1 and len(outputs) == 1 and cell['functions'].get(outputs[0], '').strip('() ') == inputs[0]:
            return inputs[0]
        return None

    def leaf(self, netlist, net):
        """The leaf key of a net that no combinational cell drives, else None."""
        if net is None:
            return ('const', '0')
        if net.startswith('const'):
            return ('const', net[-1])
        driver = netlist.driver.get(net)
        if driver is None:
            return ('undriven', net)
        inst, pin = driver
        if inst == 'port':
            return ('port', pin)
        master = netlist.instances[inst][0]
        cell = self.cells[master]
        function = cell['functions'].get(pin, '')
        if function in ('0', '1') and not self.inputs(master):
            return ('const', function)
        if cell['sequential'] or not function:
            return ('reg', register_name(inst), pin)
        return None

    def value(self, key):
        if key[0] == 'const':
            return self.mask if key[1] == '1' else 0
        if key not in self.leaf_values:
            self.leaf_values[key] = random.Random(repr(key)).getrandbits(self.width)
        return self.leaf_values[key]

    def order(self, netlist):
        """Nets driven by combinational cells, each after the nets that it reads."""
        order = []
        done = set()
        visiting = set()
        for start in netlist.driver:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if self.leaf(netlist, net) is not None:
                    done.add(net)
                    continue
                inst, _ = netlist.driver[net]
                master, pins = netlist.instances[inst]
                if not expanded:
                    if net in visiting:
                        raise SystemExit(f'eco cones: {netlist.path}: combinational loop through {net}')
                    visiting.add(net)
                    stack.append((net, True))
                    stack.extend((pins.get(p), False) for p in self.inputs(master) if pins.get(p) not in done)
                    continue
                visiting.discard(net)
                done.add(net)
                order.append(net)
        return order

    def evaluate(self, netlist):
        ids = {}
        values = {}

        def get(net):
            if net not in ids:
                key = self.leaf(netlist, net)
                ids[net] = self.intern(key)
                values[net] = self.value(key)
            return ids[net], values[net]

        for net in self.order(netlist):
            inst, pin = netlist.driver[net]
            master, pins = netlist.instances[inst]
            inputs = self.inputs(master)
            through = self.through(master)
            if through is not None:
                ids[net], values[net] = get(pins.get(through))
                continue
            read = {p: get(pins.get(p)) for p in inputs}
            ids[net] = self.intern(('cell', self.cells[master]['functions'][pin],
                                    tuple((p, read[p][0]) for p in inputs)))
            values[net] = self.functions[master][pin]({p: read[p][1] for p in inputs}, self.mask)
        for net in list(netlist.driver) + [n for n in netlist.loads if n not in netlist.driver] + [None]:
            get(net)
        return ids, values

    def cone(self, netlist, net):
        """Combinational cells of a net's cone, inputs first, and its leaves."""
        order = []
        leaves = set()
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            leaf = self.leaf(netlist, current)
            if leaf is not None:
                if leaf[0] != 'const':
                    leaves.add(leaf)
                continue
            inst = netlist.driver[current][0]
            if done:
                order.append(inst)
                continue
            if inst in seen:
                continue
            seen.add(inst)
            stack.append((current, True))
            master, pins = netlist.instances[inst]
            stack.extend((pins.get(p), False) for p in self.inputs(master))
        return order, leaves


def endpoints(netlist, cells):
    """Every register, clock gate and macro input pin, and every output port, with its net."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if not (cell['sequential'] or not any(cell['functions'].values())):
            continue
        for pin, net in pins.items():
            if cell['pins'].get(pin) == 'input':
                found[(register_name(name), pin)] = net
    for name, direction in netlist.ports.items():
        if direction == 'output':
            found[('port', name)] = name
    return found


def leaf_name(key):
    return 'L_' + re.sub(r'[^A-Za-z0-9_]', lambda m: f'_{ord(m.group()):02x}', '_'.join(str(k) for k in key))


def write_blif(path, netlist, cones, outputs, leaves):
    """The cones of outputs {name: net} over the given leaves, as one combinational model."""
    cells = cones.cells
    lines = ['.model cones', '.inputs ' + ' '.join(sorted(leaf_name(k) for k in leaves)),
             '.outputs ' + ' '.join(sorted(outputs))]

    def signal(net):
        leaf = cones.leaf(netlist, net)
        if leaf is None:
            return 'n_' + re.sub(r'[^A-Za-z0-9_]', lambda m: f'_{ord(m.group()):02x}', net)
        if leaf[0] == 'const':
            return 'const' + leaf[1]
        return leaf_name(leaf)

    lines += ['.names const0', '.names const1', '1']
    written = set()
    for name, net in sorted(outputs.items()):
        for inst in cones.cone(netlist, net)[0]:
            if inst in written:
                continue
            written.add(inst)
            master, pins = netlist.instances[inst]
            inputs = cones.inputs(master)
            for pin, function in cones.functions[master].items():
                if pins.get(pin) is None:
                    continue
                lines.append('.names ' + ' '.join(signal(pins.get(p)) for p in inputs) + ' ' + signal(pins[pin]))
                for index, value in enumerate(truth_table(function, inputs)):
                    if value:
                        lines.append(''.join('1' if index >> k & 1 else '0' for k in range(len(inputs))) + ' 1')
        lines += [f'.names {signal(net)} {name}', '1 1']
    lines.append('.end')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


class Prover:
    """ABC's combinational equivalence check of pairs of nets, one from each netlist."""

    def __init__(self, cones, old, new, folder, abc, time_limit):
        self.cones, self.old, self.new = cones, old, new
        self.folder, self.abc, self.time_limit = folder, abc, time_limit
        self.runs = 0

    def run(self, pairs):
        """pairs: {name: (old net, new net)}; 'equivalent', 'different' or 'undecided' for the whole set."""
        self.runs += 1
        base = os.path.join(self.folder, f'run{self.runs}')
        leaves = set()
        for old_net, new_net in pairs.values():
            leaves |= self.cones.cone(self.old, old_net)[1] | self.cones.cone(self.new, new_net)[1]
        names = {name: f'y{k}' for k, name in enumerate(sorted(pairs))}
        write_blif(base + '_old.blif', self.old, self.cones, {names[n]: pairs[n][0] for n in pairs}, leaves)
        write_blif(base + '_new.blif', self.new, self.cones, {names[n]: pairs[n][1] for n in pairs}, leaves)
        command = f'cec -T {self.time_limit} {base}_old.blif {base}_new.blif'
        try:
            result = subprocess.run([self.abc, '-c', command], capture_output=True, text=True,
                                    timeout=60 + 2 * self.time_limit, env=dict(os.environ, TMPDIR='/tmp'))
        except FileNotFoundError:
            raise SystemExit(f'eco cones: {self.abc} not found, so no cone can be proved')
        except subprocess.TimeoutExpired:
            return 'undecided', []
        with open(base + '.log', 'w') as handle:
            handle.write(command + '\n' + result.stdout + result.stderr)
        if result.returncode != 0:
            raise SystemExit(f'eco cones: ABC failed on {base}; see {base}.log')
        verdicts = [line for line in result.stdout.splitlines() if line.startswith('Networks are')]
        if len(verdicts) != 1:
            raise SystemExit(f'eco cones: no verdict of ABC in {base}.log')
        if 'NOT EQUIVALENT' in verdicts[0]:
            failed = re.search(r'Verification failed for at least \d+ outputs?:\s*(.*)', result.stdout)
            back = {v: k for k, v in names.items()}
            found = [back[n] for n in failed.group(1).split() if n in back] if failed else []
            return 'different', found
        if 'UNDECIDED' in verdicts[0].upper():
            return 'undecided', []
        if verdicts[0].startswith('Networks are equivalent'):
            return 'equivalent', []
        raise SystemExit(f'eco cones: verdict not understood in {base}.log: {verdicts[0]}')

    def each(self, pairs):
        """A verdict for every pair: one run for all; the outputs that a counterexample names are different,
        and the rest is run again, or halved where a run names none or is undecided."""
        verdicts = {}
        todo = [sorted(pairs)] if pairs else []
        while todo:
            group = todo.pop()
            outcome, failed = self.run({n: pairs[n] for n in group})
            if outcome == 'equivalent' or len(group) == 1:
                for name in group:
                    verdicts[name] = outcome
            elif failed:
                for name in failed:
                    verdicts[name] = 'different'
                rest = [n for n in group if n not in failed]
                if rest:
                    todo.append(rest)
            else:
                todo += [group[:len(group) // 2], group[len(group) // 2:]]
        return verdicts


# final layout: components and connections of the DEF
def read_def(path):
    """Components and net connections of a DEF, by names without escapes, and the names as the DEF writes them."""
    components = {}
    nets = {}
    raw = {}
    section = None
    current = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('COMPONENTS '):
                section = 'components'
                continue
            if stripped.startswith('NETS '):
                section = 'nets'
                continue
            if stripped.startswith('END '):
                section = None
                current = None
                continue
            if section == 'components' and stripped.startswith('- '):
                parts = stripped.split()
                components[parts[1].replace('\\', '')] = parts[2]
                raw[parts[1].replace('\\', '')] = parts[1]
            elif section == 'nets':
                if stripped.startswith('- '):
                    name = stripped.split()[1]
                    current = nets.setdefault(name.replace('\\', ''), [])
                    raw[name.replace('\\', '')] = name
                    collecting = True
                    stripped = stripped[2 + len(name):]
                if current is None or not collecting:
                    continue
                head = stripped.split('+')[0].split(';')[0]
                current.extend((a.replace('\\', ''), b) for a, b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))
                if '+' in stripped or ';' in stripped:
                    collecting = False
    return components, nets, raw


def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='released synthesis netlist')
    parser.add_argument('--new', required=True, help='patched synthesis netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--final', required=True, help='released final DEF')
    parser.add_argument('--out', required=True, help='folder for the table, the estimate and the patch')
    parser.add_argument('--abc', default='yosys-abc')
    parser.add_argument('--time-limit', type=int, default=120)
    parser.add_argument('--patterns', type=int, default=4096)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    cones = Cones(cells, args.patterns)
    old_ids, old_values = cones.evaluate(old)
    new_ids, new_values = cones.evaluate(new)
    old_points = endpoints(old, cells)
    new_points = endpoints(new, cells)
    os.makedirs(args.out, exist_ok=True)
    proof_dir = os.path.join(args.out, 'proofs')
    shutil.rmtree(proof_dir, ignore_errors=True)
    os.makedirs(proof_dir)
    prover = Prover(cones, old, new, proof_dir, args.abc, args.time_limit)

    # structure first; a cone whose structure moved is changed where simulation tells it apart, and
    # unchanged only where ABC proves it
    common = old_points.keys() & new_points.keys()
    verdicts = {}
    candidates = {}
    for key in sorted(common):
        old_net, new_net = old_points[key], new_points[key]
        if old_ids[old_net] == new_ids[new_net]:
            verdicts[key] = 'same structure'
        elif old_values[old_net] != new_values[new_net]:
            verdicts[key] = 'different in simulation'
        else:
            candidates[key] = (old_net, new_net)
    proved = prover.each(candidates)
    for key, outcome in proved.items():
        verdicts[key] = {'equivalent': 'proved equal', 'different': 'different in proof',
                         'undecided': 'undecided'}[outcome]
    changed = {k for k, v in verdicts.items() if v not in ('same structure', 'proved equal')}
    added = set(new_points) - set(old_points)
    lost = set(old_points) - set(new_points)
    undecided = sorted(k for k, v in verdicts.items() if v == 'undecided')
    counts = collections.Counter(verdicts.values())
    print(f'eco cones: {len(old_points)} endpoints in the released netlist, {len(new_points)} in the patched one')
    print('eco cones: ' + ', '.join(f'{counts[v]} {v}' for v in ('same structure', 'proved equal',
          'different in simulation', 'different in proof', 'undecided')) + f' ({prover.runs} proof runs)')
    print(f'eco cones: {len(added)} endpoints only in the patched netlist, {len(lost)} only in the released one')
    if undecided:
        print(f'eco cones: {len(undecided)} undecided cones are taken as changed: {undecided[:5]}')
    if lost:
        print(f'eco cones: FAIL endpoints lost in the patched netlist: {sorted(lost)[:10]}', file=sys.stderr)
        return 1
    ports = sorted(k[1] for k in changed | added if k[0] == 'port')
    if ports:
        print(f'eco cones: FAIL output ports change, which an ECO of registers does not cover: {ports[:10]}',
              file=sys.stderr)
        return 1
    registers = collections.defaultdict(set)
    for key in changed | added:
        registers[key[0]].add(key[1])
    if not registers:
        print('eco cones: FAIL no changed cone was found', file=sys.stderr)
        return 1

    eco = Eco(args, cells, cones, old, new, old_ids, old_values, new_ids, new_values, prover)
    eco.build(registers, added, old_points, new_points)
    eco.old_points = old_points
    eco.remove(registers, old_points)
    eco.write(verdicts, undecided, registers)
    return 0


class Eco:
    def __init__(self, args, cells, cones, old, new, old_ids, old_values, new_ids, new_values, prover):
        self.args, self.cells, self.cones, self.old, self.new = args, cells, cones, old, new
        self.new_ids, self.new_values, self.prover = new_ids, new_values, prover
        self.old_ids, self.old_values = old_ids, old_values
        self.components, self.final_nets, self.raw = read_def(args.final)
        self.pin_net = {}
        self.final_driver = {}
        self.final_loads = collections.defaultdict(list)
        for net, pins in self.final_nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                if inst == 'PIN':
                    continue
                direction = cells.get(self.components.get(inst), {}).get('pins', {}).get(pin)
                if direction == 'output':
                    self.final_driver[net] = (inst, pin)
                elif direction is not None:
                    self.final_loads[net].append((inst, pin))

        # released signals that the final layout still carries, by structure and by signature
        self.by_id = {}
        self.by_value = collections.defaultdict(list)
        for net, sid in old_ids.items():
            final = self.final_net(net)
            if final is None:
                continue
            self.by_id.setdefault(sid, (net, final))
            if self.cones.leaf(old, net) is None or self.cones.leaf(old, net)[0] in ('reg', 'port'):
                self.by_value[old_values[net]].append((net, final))

    def final_net(self, net):
        """The net of the final layout that carries a released signal, past the input buffer of a port."""
        driver = self.old.driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == 'port':
            port_net = self.pin_net.get(('PIN', pin))
            if port_net is None:
                return None
            loads = self.final_loads.get(port_net, [])
            if len(loads) == 1 and loads[0][0] not in self.old.instances and \
                    re.match(r'sg13g2_buf_', self.components[loads[0][0]]):
                return self.pin_net.get((loads[0][0], 'X'), port_net)
            return port_net
        if inst not in self.components:
            return None
        return self.pin_net.get((inst, pin))

    def build(self, registers, added, old_points, new_points):
        """The new cones, copied from the patched netlist down to signals that the final layout carries."""
        self.targets = []
        for register in sorted(registers):
            is_new = any((register, p) in added for p in registers[register])
            for pin in sorted(registers[register]):
                self.targets.append((register, pin, new_points[(register, pin)], is_new))
        self.new_registers = sorted({t[0] for t in self.targets if t[3]})
        refused = set()
        while True:
            self.trace(refused)
            pairs = {net: (old_net, net) for net, (kind, old_net, _) in self.mapped.items()
                     if kind == 'old' and not self.exact.get(net)}
            verdicts = self.prover.each(pairs) if pairs else {}
            wrong = {(net, pairs[net][0]) for net, outcome in verdicts.items() if outcome != 'equivalent'}
            print(f'eco cones: {len(pairs)} signals of the new cones found in the released netlist by simulation, '
                  f'{len(pairs) - len(wrong)} proved')
            if not wrong:
                break
            refused |= wrong

        # every new register must reach a changed register, else the patch leaves it unread
        observed = set()
        todo = [net for register, pin, net, is_new in self.targets if not is_new]
        while todo:
            leaves = self.cones.cone(self.new, todo.pop())[1]
            for leaf in leaves:
                if leaf[0] == 'reg' and leaf[1] in self.new_registers and leaf[1] not in observed:
                    observed.add(leaf[1])
                    todo += [net for register, pin, net, is_new in self.targets if register == leaf[1] and pin == 'D']
        unread = sorted(set(self.new_registers) - observed)
        if unread:
            raise SystemExit(f'eco cones: FAIL new registers that no changed register reads: {unread}')

    def trace(self, refused):
        self.mapped = {}
        self.exact = {}
        self.created = {}
        self.cone_cells = collections.defaultdict(list)
        for register, pin, net, is_new in self.targets:
            if is_new and pin in TREE_PINS:
                continue
            stack = [net]
            while stack:
                current = stack.pop()
                if current in self.mapped:
                    continue
                leaf = self.cones.leaf(self.new, current)
                if leaf is not None and leaf[0] == 'const':
                    self.mapped[current] = ('const', leaf[1], None)
                    continue
                if leaf is not None and leaf[0] == 'reg' and leaf[1] in self.new_registers:
                    self.mapped[current] = ('new', None, 'eco_' + current)
                    continue
                sid = self.new_ids[current]
                if sid in self.by_id:
                    old_net, final = self.by_id[sid]
                    self.mapped[current] = ('old', old_net, final)
                    self.exact[current] = True
                    continue
                value = self.new_values[current]
                rare = bin(value).count('1') < 16 or bin(value).count('1') > self.cones.width - 16
                match = [] if rare else [m for m in self.by_value.get(value, []) if (current, m[0]) not in refused]
                if match:
                    old_net, final = match[0]
                    self.mapped[current] = ('old', old_net, final)
                    continue
                if leaf is not None:
                    raise SystemExit(f'eco cones: leaf {leaf} of {register} has no net in the final layout')
                inst, _ = self.new.driver[current]
                self.mapped[current] = ('new', None, 'eco_' + current)
                if inst not in self.created:
                    self.created[inst] = register
                    self.cone_cells[register].append(inst)
                    master, pins = self.new.instances[inst]
                    stack.extend(pins.get(p) for p in self.cones.inputs(master))

    def remove(self, registers, old_points):
        """Released cells of the old cones that no kept endpoint and no reused signal needs, with the
        repair buffers of the final layout that served only them."""
        old = self.old
        live = set()
        stack = [net for key, net in old_points.items() if not (key[0] in registers and key[1] in registers[key[0]])]
        stack += [old_net for kind, old_net, _ in self.mapped.values() if kind == 'old']
        while stack:
            net = stack.pop()
            if net is None or net in live:
                continue
            live.add(net)
            if self.cones.leaf(old, net) is not None:
                continue
            master, pins = old.instances[old.driver[net][0]]
            stack.extend(pins.get(p) for p in self.cones.inputs(master))
        self.removed = {}
        for register in sorted(registers):
            for pin in sorted(registers[register]):
                net = old_points.get((register, pin))
                if net is None:
                    continue
                for inst in self.cones.cone(old, net)[0]:
                    master, pins = old.instances[inst]
                    outputs = [n for p, n in pins.items() if self.cells[master]['pins'].get(p) == 'output' and n]
                    if not any(n in live for n in outputs):
                        self.removed.setdefault(inst, register)
        self.replaced = sorted(i for i in self.removed if i not in self.components)

        gone = {i for i in self.removed if i in self.components}
        rewired = set()
        for register, pin, net, is_new in self.targets:
            if not is_new:
                for inst in old.by_register[register]:
                    rewired.add((inst, pin))
        self.repair_removed = {}
        changed = True
        while changed:
            changed = False
            for net, (inst, pin) in self.final_driver.items():
                if inst in gone or inst in old.instances:
                    continue
                if not re.match(r'sg13g2_(buf|inv|dlygate|dlyb)', self.components[inst]):
                    continue
                loads = self.final_loads.get(net, [])
                if any(p[0] == 'PIN' for p in self.final_nets[net]):
                    continue
                if all(load[0] in gone or load in rewired for load in loads):
                    gone.add(inst)
                    self.repair_removed[inst] = self.components[inst]
                    changed = True
        self.gone = gone
        # released nets that keep some pins but lose those of the removed cells, and so are routed again
        self.losing = {net for net, pins in self.final_nets.items()
                       if any(p[0] in gone for p in pins) and not all(p[0] in gone for p in pins)}

    def write(self, verdicts, undecided, registers):
        out = self.args.out
        removed_by_register = collections.Counter(r for i, r in self.removed.items() if i in self.components)
        rows = []
        for register in sorted(registers):
            kind = 'new' if register in self.new_registers else 'changed'
            pins = sorted(registers[register])
            proof = 'new register' if kind == 'new' else ', '.join(sorted({verdicts[(register, p)] for p in pins}))
            rows.append((register, kind, ','.join(pins), proof, len(self.cone_cells[register]),
                         removed_by_register[register]))
        with open(os.path.join(out, 'cones.tsv'), 'w') as handle:
            handle.write('register\tkind\tpins\tfinding\tcells_added\tcells_removed\n')
            for row in rows:
                handle.write('\t'.join(str(v) for v in row) + '\n')

        new_nets = {v[2] for v in self.mapped.values() if v[0] == 'new'}
        reused = {v[2] for v in self.mapped.values() if v[0] == 'old'}
        flops = len(self.new_registers)
        removed_final = len(self.removed) - len(self.replaced)
        figures = [
            ('changed registers', sum(1 for r in rows if r[1] == 'changed')),
            ('new registers', flops),
            ('undecided cones', len(undecided)),
            ('combinational cells added', len(self.created)),
            ('flops added', flops),
            ('leaf buffers and repeaters allowed for', 2 * -(-flops // 8) + 2),
            ('cells added', len(self.created) + flops + 2 * -(-flops // 8) + 2),
            ('released cells removed', removed_final),
            ('repair cells that served only them, removed unless the new cones reuse them', len(self.repair_removed)),
            ('cells removed', removed_final + len(self.repair_removed)),
            ('new nets', len(new_nets)),
            ('released nets that gain loads', len(reused)),
            ('released nets rewired at a register pin', sum(1 for t in self.targets if not t[3])),
            ('released nets that lose pins to the removal', len(self.losing)),
            ('clock, reset, scan enable and scan nets allowed for', 4 * flops),
            ('nets routed again', len(new_nets) + len(reused | self.losing) + 4 * flops),
        ]
        with open(os.path.join(out, 'estimate.txt'), 'w') as handle:
            for name, value in figures:
                handle.write(f'{name}: {value}\n')
            if self.replaced:
                handle.write(f'cone cells that the final layout no longer has: {" ".join(self.replaced)}\n')

        with open(os.path.join(out, 'patch.tcl'), 'w') as handle:
            handle.write('set eco_remove {\n')
            for inst in sorted(self.gone - set(self.repair_removed)):
                handle.write(f'    {{{self.raw[inst]}}}\n')
            handle.write('}\nset eco_remove_repair {\n')
            for inst in sorted(self.repair_removed):
                handle.write(f'    {{{self.raw[inst]}}}\n')
            handle.write('}\nset eco_cells {\n')
            for inst in sorted(self.created):
                master, pins = self.new.instances[inst]
                items = [f'{pin} {self.net_reference(net)}' for pin, net in sorted(pins.items())]
                handle.write(f'    {{{{{escaped("eco_" + inst)}}} {master} {{{self.created[inst]}}} {{{" ".join(items)}}}}}\n')
            handle.write('}\nset eco_registers {\n')
            for register, pin, net, is_new in self.targets:
                if not is_new:
                    instance = self.raw[self.old.by_register[register][0]]
                    handle.write(f'    {{{{{instance}}} {pin} {self.net_reference(net)}}}\n')
            handle.write('}\nset eco_flops {\n')
            for register in self.new_registers:
                instance = self.new.by_register[register][0]
                master, pins = self.new.instances[instance]
                items = []
                for pin, net in sorted(pins.items()):
                    if pin in TREE_PINS and self.cells[master]['pins'].get(pin) == 'input':
                        items.append(f'{pin} {TREE_PINS[pin]} {{{self.raw[self.tree_reference(register, pin, net)]}}}')
                    else:
                        items.append(f'{pin} {self.net_reference(net)}')
                handle.write(f'    {{{{{escaped(instance)}}} {master} {{{register}}} {{{" ".join(items)}}}}}\n')
            handle.write('}\n')
        for name, value in figures:
            print(f'eco cones: {name}: {value}')

    def tree_reference(self, register, pin, net):
        """A released register whose pin carries the same clock or reset, proved, for the layout to find
        the tree leaves under it; the register of the same unit is taken first."""
        sid = self.new_ids[net]
        unit = register.split('.')[0]
        candidates = sorted((not name.startswith(unit + '.'), name) for (name, other), old_net in self.old_points.items()
                            if other == pin and name != 'port' and self.old_ids[old_net] == sid)
        if candidates:
            return self.old.by_register[candidates[0][1]][0]
        value = self.new_values[net]
        candidates = sorted((not name.startswith(unit + '.'), name, old_net) for (name, other), old_net
                            in self.old_points.items() if other == pin and name != 'port' and self.old_values[old_net] == value)
        for _, name, old_net in candidates[:5]:
            if self.prover.each({net: (old_net, net)})[net] == 'equivalent':
                return self.old.by_register[name][0]
        raise SystemExit(f'eco cones: no released register shares the {pin} signal of {register}')

    def net_reference(self, net):
        """A net of a new cell: a released net as the DEF names it, or a new one."""
        kind, _, name = self.mapped.get(net, ('new', None, 'eco_' + net))
        if kind == 'old':
            return f'old {{{self.raw[name]}}}'
        if kind == 'const':
            return f'const {{{name}}}'
        return f'new {{{escaped(name)}}}'


if __name__ == '__main__':
    sys.exit(main())
