#!/usr/bin/env python3
"""Functional patch from the resynthesized top into the released top database."""
import argparse
import re
import sys

# CHANGED REGISTERS
# Each pattern names registers of the patched netlist whose next state differs from the
# released design, with the reason. Their fan-in cones are copied; the equivalence check
# of the patched layout against the patched netlist proves that the list is complete.
CHANGED = [
    (r"u_regs\.ack_rdata_q\[([0-9]|1[0-9]|2[0-3])\]\$.*", "read data of CLIP, STATUS.clip, IRQ_EN bit 6 and the ID revision (bits 23 to 0)"),
    (r"u_regs\.target_q\[[0-9]+\]\$.*", "the decode accepts register index 9"),
    (r"u_regs\.irq_q\$.*", "the interrupt takes the clip term"),
    (r"u_regs\.irq_en_q\[6\]\$.*", "new, IRQ_EN bit 6"),
    (r"u_regs\.clip_q\[[0-7]\]\$.*", "new, CLIP"),
    (r"clip_event_q\[[0-7]\]\$.*", "new, clip events at the DAC register's load"),
]

SEQUENTIAL = re.compile(r'^(DFF|SDF|DLL|DHL|ICG|TIE)')


def lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                pins[macro] = {}
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def parse_netlist(path):
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    body = re.search(r'module\s+\w+\s*\(.*?\);(.*?)endmodule', text, re.S).group(1)
    if re.search(r'^\s*assign\b', body, re.M):
        sys.exit('eco patch: the netlist has assign statements, which this script does not read')
    ports = {}
    for kind, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            ports[name.strip()] = (kind, width)
    insts = {}
    for master, name, connections in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
        if master in ('input', 'output', 'wire'):
            continue
        name = name[1:] if name.startswith('\\') else name
        pins = {}
        for pin, expression in re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', connections, re.S):
            if expression.startswith('{'):
                bits = [bit.strip() for bit in expression[1:-1].split(',')]
                for index, net in enumerate(bits):
                    pins[f'{pin}[{len(bits) - 1 - index}]'] = net
            elif expression:
                pins[pin] = expression
        insts[name] = (master, pins)
    return ports, insts


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--released', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--tcl', required=True)
    arguments = parser.parse_args()

    directions = lef_pins(arguments.lef)
    ports, insts = parse_netlist(arguments.netlist)
    released = parse_netlist(arguments.released)[1]

    def direction(master, pin):
        table = directions.get(master)
        if table is None:
            sys.exit(f'eco patch: no LEF for {master}')
        base = pin.split('[')[0]
        value = table.get(pin, table.get(base))
        if value is None:
            sys.exit(f'eco patch: {master} has no pin {pin}')
        return value

    # DRIVERS
    driver = {}
    for name, (kind, width) in ports.items():
        if kind == 'input':
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(low, high + 1):
                    driver[f'{name}[{bit}]'] = ('port', f'{name}[{bit}]', '')
            else:
                driver[name] = ('port', name, '')
    for name, (master, pins) in insts.items():
        for pin, net in pins.items():
            if direction(master, pin) == 'output':
                driver[net] = ('cell', name, pin)

    def combinational(name):
        master = insts[name][0]
        return master in directions and not SEQUENTIAL.match(master) and len(directions[master]) < 12

    # CONES
    registers = []
    for pattern, reason in CHANGED:
        found = [name for name in insts if re.fullmatch(pattern, name)]
        if not found:
            sys.exit(f'eco patch: no register matches {pattern}')
        registers += [(name, reason) for name in sorted(found)]
    cone = {}
    boundary = {}
    stack = [insts[name][1]['D'] for name, _ in registers]
    while stack:
        net = stack.pop()
        if net in cone or net in boundary:
            continue
        source = driver.get(net)
        if source is None:
            sys.exit(f'eco patch: net {net} in a cone has no driver')
        kind, name, pin = source
        if kind == 'cell' and combinational(name):
            cone[net] = name
            master, pins = insts[name]
            stack += [input_net for input_pin, input_net in pins.items() if direction(master, input_pin) == 'input']
        else:
            boundary[net] = source
    gates = sorted(set(cone.values()))

    # CLOCKS OF NEW REGISTERS
    # A new register takes its clock from the tree leaf of a nearby released register that
    # synthesis put on the same clock net.
    added = [name for name, _ in registers if name not in released]
    clock_nets = {insts[name][1]['CLK'] for name in added}
    twins = {net: sorted(name for name, (master, pins) in insts.items()
                         if name in released and pins.get('CLK') == net and SEQUENTIAL.match(master)
                         and not master.startswith(('ICG', 'TIE')))
             for net in clock_nets}
    for net, names in twins.items():
        if not names:
            sys.exit(f'eco patch: no released register on clock net {net}')

    # OUTPUT
    with open(arguments.tcl, 'w') as out:
        out.write('# Written by scripts/eco_patch.py from ' + arguments.netlist + '; do not edit.\n')
        out.write('set eco_registers {\n')
        for name, reason in registers:
            master, pins = insts[name]
            state = 'added' if name in added else 'released'
            out.write('  {' + ' '.join(tcl_word(word) for word in (name, master, state, pins['D'], pins['CLK'], pins['QN'], reason)) + '}\n')
        out.write('}\n')
        out.write('set eco_gates {\n')
        for name in gates:
            master, pins = insts[name]
            connections = ' '.join(f'{pin} {tcl_word(net)}' for pin, net in sorted(pins.items()))
            out.write(f'  {{{tcl_word(name)} {master} {{{connections}}}}}\n')
        out.write('}\n')
        out.write('set eco_boundary {\n')
        for net, (kind, name, pin) in sorted(boundary.items()):
            out.write('  {' + ' '.join(tcl_word(word) for word in (net, kind, name, pin)) + '}\n')
        out.write('}\n')
        out.write('set eco_clock_twins {\n')
        for net, names in sorted(twins.items()):
            out.write(f'  {tcl_word(net)} {{' + ' '.join(tcl_word(name) for name in names) + '}\n')
        out.write('}\n')
    print(f'eco patch: {len(registers)} registers ({len(added)} added), {len(gates)} gates, {len(boundary)} boundary nets')


if __name__ == '__main__':
    main()
