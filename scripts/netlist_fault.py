#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with one fault planted, for the equivalence
check's fault case: the cell that drives an output port (pready by default) drives a new
net instead, and an inverter of the kit takes that net to the port, so the port reads
the complement of its function."""
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: netlist_fault.py NETLIST COPY [PORT]")
    source, target = sys.argv[1:3]
    port = sys.argv[3] if len(sys.argv) == 4 else 'pready'
    text = open(source).read()
    declaration = re.compile(r'^(\s*)output\s+' + re.escape(port) + r'\s*;', re.M)
    driver = re.compile(r'\.(Y|Q|QN)\(\s*' + re.escape(port) + r'\s*\)')
    if not declaration.search(text):
        sys.exit(f"netlist_fault: no one-bit output {port} in {source}")
    if len(driver.findall(text)) != 1:
        sys.exit(f"netlist_fault: {port} is not driven by exactly one cell output in {source}")
    fault = f'{port}_fault'
    text = driver.sub(lambda m: f'.{m.group(1)}({fault})', text, count=1)
    text = declaration.sub(lambda m: f'{m.group(0)}\n{m.group(1)}wire {fault};', text, count=1)
    end = text.rfind('endmodule')
    text = (text[:end] + f'  INVx1_ASAP7_75t_R {fault}_inv (\n    .A({fault}),\n    .Y({port})\n  );\n'
            + text[end:])
    with open(target, 'w') as out:
        out.write(text)
    print(f"netlist_fault: {port} inverted behind {fault}_inv in {target}")


if __name__ == '__main__':
    main()
