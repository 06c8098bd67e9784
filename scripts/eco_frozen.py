#!/usr/bin/env python3
"""Frozen table of the ECO sign-off, from the lists that the ECO stages write."""
import argparse
import re


def read_names(path):
    return [line.split()[0] for line in open(path) if line.strip() and not line.startswith('#')]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--swept', required=True)
    parser.add_argument('--added', required=True)
    parser.add_argument('--spares', required=True)
    parser.add_argument('--start', required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    swept = sorted(read_names(arguments.swept))
    # The database escapes the brackets of a register's name; the table gives the netlist's name.
    registers = sorted(name.replace('\\', '') for name, master in (line.split()[:2] for line in open(arguments.added) if line.strip())
                       if re.match(r'SDF', master))
    spare_flops = sorted(line.split()[0] for line in open(arguments.spares)
                         if line.strip() and not line.startswith('#') and len(line.split()) > 1 and line.split()[1].startswith('SDF'))
    if not swept or not registers or not spare_flops:
        raise SystemExit('eco frozen: a list is empty')

    def quoted(name):
        return '"' + name.replace('\\', '\\\\').replace('"', '\\"') + '"'

    with open(arguments.output, 'w') as out:
        out.write('# Written by scripts/eco_frozen.py (make eco-frozen) from the ECO stage\'s lists; do not edit.\n')
        out.write('[frozen]\n')
        out.write(f'start = {quoted(arguments.start)}\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write('reason = "the patch sweeps the released gates that fed only the changed registers\' old cones; '
                  'its new registers and the spare flops are new clock tree sinks"\n')
        out.write('except = [\n')
        out.write(f'  # gates swept by the patch, {len(swept)}\n')
        for name in swept:
            out.write(f'  {quoted(name)},\n')
        out.write(f'  # registers added by the patch, {len(registers)}\n')
        for name in registers:
            out.write(f'  {quoted(name)},\n')
        out.write(f'  # spare flops, {len(spare_flops)}\n')
        for name in spare_flops:
            out.write(f'  {quoted(name)},\n')
        out.write(']\n')
    print(f'eco frozen: {len(swept)} swept gates, {len(registers)} added registers, {len(spare_flops)} spare flops')


if __name__ == '__main__':
    main()
