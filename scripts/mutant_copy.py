#!/usr/bin/env python3
"""Write a copy of an RTL file with one mutant of the table applied by exact text.

With --suffix, the mutated file, the files of its parents in the table and the files given
by --with are written with every module that they define renamed, so that the copy and
the original can be read into one design."""
import argparse
import pathlib
import re
import sys

import yaml


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--table', required=True)
    parser.add_argument('--mutant', required=True)
    parser.add_argument('--rtl', required=True, help='folder of the sources')
    parser.add_argument('--out', required=True, help='folder of the copies')
    parser.add_argument('--suffix', default='')
    parser.add_argument('--with', dest='extra', nargs='*', default=[], help='further files to rename')
    args = parser.parse_args()

    table = {str(key): value for key, value in yaml.safe_load(open(args.table)).items()}
    if args.mutant not in table:
        sys.exit(f"mutant_copy: no mutant {args.mutant} in {args.table}")
    entry = table[args.mutant]
    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # EDITS
    name = entry['file']
    text = (rtl / name).read_text()
    for number, edit in enumerate(entry['edits'], 1):
        count = text.count(edit['old'])
        if count != 1:
            sys.exit(f"mutant_copy: edit {number} of mutant {args.mutant} matches {count} times in {rtl / name}")
        text = text.replace(edit['old'], edit['new'])
    texts = {name: text}

    # RENAMING
    if args.suffix:
        for parent in entry.get('parents', []):
            texts[parent] = (rtl / parent).read_text()
        for path in args.extra:
            texts[pathlib.Path(path).name] = pathlib.Path(path).read_text()
        modules = set()
        for body in texts.values():
            modules.update(re.findall(r'^\s*module\s+(\w+)', body, re.M))
        if not modules:
            sys.exit("mutant_copy: the files to rename define no module")
        pattern = re.compile(r'\b(' + '|'.join(sorted(modules)) + r')\b')
        texts = {file: pattern.sub(lambda m: m.group(1) + args.suffix, body) for file, body in texts.items()}

    for file, body in texts.items():
        (out / file).write_text(body)
        print(f"mutant_copy: mutant {args.mutant}: {out / file}")


if __name__ == '__main__':
    main()
