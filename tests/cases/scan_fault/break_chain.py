import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--chain', type=int, required=True)
parser.add_argument('source')
parser.add_argument('target')
args = parser.parse_args()
text = open(args.source).read()

# CONNECTIONS
# Each pin keeps the span of its net in the text, so one link can be rewritten in place.
instances = {}
loads = {}
for statement in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
    cell, name = statement.group(1), statement.group(2)
    if cell == 'module':
        continue
    pins = {}
    for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)', statement.group(3)):
        net = pin.group(2)
        pins[pin.group(1)] = (net, statement.start(3) + pin.start(2), statement.start(3) + pin.end(2))
        loads.setdefault(net, []).append((cell, name, pin.group(1)))
    instances[name] = (cell, pins)


# A link runs from a net, through buffers and inverters, to the scan input of exactly one
# flop. The router's repair can pass a link through the inverter that rebuilds a flop's Q.
def next_flop(net):
    flops = []
    nets = [net]
    while nets:
        for cell, name, pin in loads.get(nets.pop(), []):
            if cell.startswith('SDF') and pin == 'SI':
                flops.append(name)
            elif cell.startswith(('BUF', 'HB', 'INV')) and pin == 'A':
                nets.append(instances[name][1]['Y'][0])
    if len(flops) != 1:
        sys.exit(f'break_chain: {net} reaches {len(flops)} scan inputs in {args.source}')
    return flops[0]


# BREAK
# The second flop of the chain loses its scan input to a constant, as a stitch that
# dropped one link would leave the chain.
first = next_flop(f'scan_in[{args.chain}]')
second = next_flop(instances[first][1]['QN'][0])
net, start, end = instances[second][1]['SI']
open(args.target, 'w').write(text[:start] + "1'b0" + text[end:])
print(f'break_chain: chain {args.chain}, scan input of {second} tied low, was {net}')
