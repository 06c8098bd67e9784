#!/usr/bin/env python3
"""Make the two copies of a flattened miter start alike: every flip-flop bit of the copy
under --second is assumed equal to the bit of the same name under --first in the cycles
where the net --when is high (in the first cycle if none is named). Reads and writes
Yosys JSON.

With --judge NET the same pairs, but for names that match --except, are also asserted
equal in every cycle where NET is high. This strengthens an induction where the mutant
changes the value of a few registers only. With --share as well, each of those flip-flops
of the second copy is removed and its readers take the partner's output instead, and what
is asserted is that both flip-flops would load the same value. By induction from the
first cycle this gives the same claim, and the logic of the two copies then merges
wherever the excepted registers do not reach it."""
import argparse
import json
import re
import sys

FLOPS = {'$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$adff', '$adffe', '$aldff', '$aldffe',
         '$dffsr', '$dffsre', '$ff'}


def bit_names(module, prefix):
    """Map of (name, index) to bit, for the public nets under one prefix."""
    names = {}
    for net, data in module['netnames'].items():
        if not net.startswith(prefix) or data.get('hide_name'):
            continue
        for index, bit in enumerate(data['bits']):
            if isinstance(bit, int):
                names.setdefault((net[len(prefix):], index), bit)
    return names


def share_flops(module, kept, pairs):
    """Remove the second copy's flip-flops of the kept pairs and let their readers take
    the first copy's outputs. Returns the data inputs of the pairs, first copy and second."""
    driver = {}
    for name, cell in module['cells'].items():
        if cell['type'] in FLOPS:
            for index, bit in enumerate(cell['connections']['Q']):
                driver[bit] = (name, index)
    if any(module['cells'][driver[bit][0]]['type'] != '$dff' or module['cells'][driver[pairs[bit]][0]]['type'] != '$dff'
           for bit in kept):
        sys.exit("pair_start_state: --share takes plain $dff cells only")
    for bit in kept:
        first, second = module['cells'][driver[bit][0]], module['cells'][driver[pairs[bit]][0]]
        if first['connections']['CLK'] != second['connections']['CLK'] or \
                first['parameters'].get('CLK_POLARITY') != second['parameters'].get('CLK_POLARITY'):
            sys.exit("pair_start_state: --share takes flip-flops on the same clock edge only")
    substitute = {pairs[bit]: bit for bit in kept}
    cells = {driver[bit][0] for bit in substitute}
    for name in cells:
        if any(bit not in substitute for bit in module['cells'][name]['connections']['Q']):
            sys.exit(f"pair_start_state: flip-flop {name} holds shared and other bits")
    left = [module['cells'][driver[bit][0]]['connections']['D'][driver[bit][1]] for bit in kept]
    right = [module['cells'][driver[pairs[bit]][0]]['connections']['D'][driver[pairs[bit]][1]] for bit in kept]
    for name in cells:
        del module['cells'][name]

    def swap(bits):
        return [substitute.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]

    for cell in module['cells'].values():
        cell['connections'] = {port: swap(bits) for port, bits in cell['connections'].items()}
    for data in module['netnames'].values():
        data['bits'] = swap(data['bits'])
    for data in module['ports'].values():
        data['bits'] = swap(data['bits'])
    return swap(left), swap(right)


def add_cell(module, name, kind, connections, outputs=('Y',), parameters=None):
    """Add a hidden cell whose ports in outputs are outputs and the others inputs."""
    module['cells'][name] = {
        'hide_name': 1, 'type': kind, 'parameters': parameters or {}, 'attributes': {},
        'port_directions': {port: 'output' if port in outputs else 'input' for port in connections},
        'connections': connections,
    }


def add_equal(module, name, left, right, result):
    add_cell(module, name, '$eq', {'A': left, 'B': right, 'Y': [result]},
             parameters={'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': len(left), 'B_WIDTH': len(left), 'Y_WIDTH': 1})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--top', required=True)
    parser.add_argument('--first', default='gold.')
    parser.add_argument('--second', default='gate.')
    parser.add_argument('--when', default='')
    parser.add_argument('--judge', default='')
    parser.add_argument('--except', dest='exclude', default='')
    parser.add_argument('--share', action='store_true')
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = design['modules'][args.top]

    # FLOP OUTPUTS
    flop_bits = set()
    for cell in module['cells'].values():
        if cell['type'] in FLOPS:
            flop_bits.update(bit for bit in cell['connections']['Q'] if isinstance(bit, int))

    named = {bit for data in module['netnames'].values() if not data.get('hide_name')
             for bit in data['bits'] if isinstance(bit, int)}
    if flop_bits - named:
        sys.exit(f"pair_start_state: {len(flop_bits - named)} flip-flop bits have no public name to pair by")

    first = bit_names(module, args.first)
    second = bit_names(module, args.second)
    pairs = {}
    names = {}
    for key, bit in first.items():
        other = second.get(key)
        if bit in flop_bits and other in flop_bits:
            pairs.setdefault(bit, other)
        if bit in flop_bits:
            names.setdefault(bit, set()).add(key[0])
    if not pairs:
        sys.exit("pair_start_state: no flip-flop of the two copies pairs by name")
    for prefix, by_name, paired in ((args.first, first, set(pairs)), (args.second, second, set(pairs.values()))):
        unpaired = {bit for bit in by_name.values() if bit in flop_bits} - paired
        if unpaired:
            sys.exit(f"pair_start_state: {len(unpaired)} flip-flop bits under {prefix} have no partner")

    # FIRST-CYCLE ASSUMPTION
    next_bit = 1 + max(bit for data in module['netnames'].values() for bit in data['bits'] if isinstance(bit, int))
    first_bits = list(pairs.keys())
    second_bits = [pairs[bit] for bit in first_bits]
    equal, initial = next_bit, next_bit + 1
    width = len(first_bits)
    add_equal(module, '$pair_start$eq', first_bits, second_bits, equal)
    if args.when:
        if args.when not in module['netnames'] or len(module['netnames'][args.when]['bits']) != 1:
            sys.exit(f"pair_start_state: no one-bit net {args.when} in {args.top}")
        initial = module['netnames'][args.when]['bits'][0]
    else:
        add_cell(module, '$pair_start$initstate', '$initstate', {'Y': [initial]})
    add_cell(module, '$pair_start$assume', '$assume', {'A': [equal], 'EN': [initial]}, outputs=())
    module['netnames']['pair_start_equal'] = {'hide_name': 0, 'bits': [equal], 'attributes': {}}
    if not args.when:
        module['netnames']['pair_start_first_cycle'] = {'hide_name': 0, 'bits': [initial], 'attributes': {}}

    # EQUALITY INVARIANT
    if args.judge:
        if args.judge not in module['netnames'] or len(module['netnames'][args.judge]['bits']) != 1:
            sys.exit(f"pair_start_state: no one-bit net {args.judge} in {args.top}")
        excluded = re.compile(args.exclude) if args.exclude else None
        kept = [bit for bit in first_bits if not (excluded and any(excluded.search(name) for name in names[bit]))]
        left_out = sorted({min(names[bit]) for bit in set(first_bits) - set(kept)})
        if excluded and not left_out:
            sys.exit(f"pair_start_state: --except {args.exclude} matches no register")
        same = next_bit + 2
        left = kept
        right = [pairs[bit] for bit in kept]
        if args.share:
            left, right = share_flops(module, kept, pairs)
        add_equal(module, '$pair_start$same', left, right, same)
        add_cell(module, '$pair_start$assert', '$assert', {'A': [same], 'EN': module['netnames'][args.judge]['bits']},
                 outputs=())
        module['netnames']['pair_registers_equal'] = {'hide_name': 0, 'bits': [same], 'attributes': {}}
        print(f"pair_start_state: {len(kept)} flip-flop bits asserted equal{' (shared)' if args.share else ''};"
              f" left out: {', '.join(left_out)}")

    json.dump(design, open(args.target, 'w'))
    print(f"pair_start_state: {width} flip-flop bits of {args.second} start equal to those of {args.first}")


if __name__ == '__main__':
    main()
