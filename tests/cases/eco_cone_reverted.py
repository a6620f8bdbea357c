#!/usr/bin/env python3
"""Writes the released netlist with the patched netlist's new registers and their cones added, but with the
released read mux, so that no register reads the new counter."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import eco_cones  # noqa: E402


def verilog_name(name):
    return '\\' + name + ' ' if any(c in name for c in '.[]$') else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    cells = eco_cones.read_liberty(args.liberty)
    old = eco_cones.Netlist(args.released, cells)
    new = eco_cones.Netlist(args.patched, cells)
    cones = eco_cones.Cones(cells, 64)
    old_ids, _ = cones.evaluate(old)
    new_ids, _ = cones.evaluate(new)
    released_by_id = {}
    for net, sid in old_ids.items():
        if net is not None and net in old.driver:
            released_by_id.setdefault(sid, net)

    def registers(netlist):
        return {eco_cones.register_name(n) for n, (master, _) in netlist.instances.items() if cells[master]['sequential']}

    added = sorted(registers(new) - registers(old))
    if not added:
        sys.exit('eco_cone_reverted: the patched netlist adds no register')
    copied = []
    for register in added:
        for instance in new.by_register[register]:
            copied.append(instance)
            master, pins = new.instances[instance]
            for pin, net in pins.items():
                if cells[master]['pins'].get(pin) == 'input' and new_ids.get(net) not in released_by_id:
                    copied += [i for i in cones.cone(new, net)[0] if i not in copied]

    driven_here = set()
    for instance in copied:
        master, pins = new.instances[instance]
        driven_here |= {net for pin, net in pins.items() if cells[master]['pins'].get(pin) == 'output' and net}

    def renamed(net):
        if net is None:
            return None
        if net not in driven_here and new_ids.get(net) in released_by_id:
            return released_by_id[new_ids[net]]
        return 'reverted_' + net

    wires = set()
    statements = []
    for instance in copied:
        master, pins = new.instances[instance]
        connections = []
        for pin, net in sorted(pins.items()):
            name = renamed(net)
            if name is None:
                continue
            if name.startswith('reverted_'):
                wires.add(name)
            connections.append(f'.{pin}({verilog_name(name)})')
        statements.append(f'  {master} {verilog_name("reverted_" + instance if instance not in sum((new.by_register[r] for r in added), []) else instance)} ('
                          + ', '.join(connections) + ');')

    text = open(args.released).read()
    end = text.rindex('endmodule')
    insert = ''.join(f'  wire {verilog_name(w)};\n' for w in sorted(wires)) + '\n'.join(statements) + '\n'
    with open(args.output, 'w') as handle:
        handle.write(text[:end] + insert + text[end:])
    print(f'eco_cone_reverted: {len(added)} registers and {len(copied) - len(added)} cone cells added to '
          f'{args.released}, read mux as released')
    return 0


if __name__ == '__main__':
    sys.exit(main())
