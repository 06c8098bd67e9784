#!/usr/bin/env python3
import re
import sys
from collections import Counter

ROUTING = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
NET_KEYS = ('USE', 'SOURCE', 'NONDEFAULTRULE', 'WEIGHT')
ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
LAYERS = [f'M{n}' for n in range(1, 10)] + [f'V{n}' for n in range(1, 9)]


class Unparsed(Exception):
    pass


def fail(message):
    sys.exit(f'mask layers: {message}')


def integer(word):
    try:
        return int(word)
    except ValueError:
        raise Unparsed(f'{word} is not a number')


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    match = re.fullmatch(r'VIA(\d)(\d)', name)
    if match:
        return {f'M{match[1]}', f'V{match[1]}', f'M{match[2]}'}
    raise Unparsed(f'via {name} is neither in VIAS nor a VIAnm of the technology')


def cut_of(name, vias):
    cuts = [layer for layer in via_layers(name, vias) if layer.startswith('V')]
    if len(cuts) != 1:
        raise Unparsed(f'via {name} has no single cut layer')
    return cuts[0]


# NET ATTRIBUTES
# Connections and net keywords, returning the net's rule if one is named.
def attributes(words, rule):
    index = 0
    while index < len(words):
        if words[index] == '(':
            index = words.index(')', index) + 1 if ')' in words[index:] else len(words) + 1
        elif words[index] == '+' and index + 2 < len(words) and words[index + 1] in NET_KEYS:
            if words[index + 1] == 'NONDEFAULTRULE':
                rule = words[index + 2]
            index += 3
        else:
            raise Unparsed(f'unexpected {words[index]}')
    if index > len(words):
        raise Unparsed('unclosed connection')
    return rule


# ROUTING STATEMENT
# A wire's width is not in a net's statement, so its key carries the net's rule instead
# (the special wire's own width in SPECIALNETS).
def route(words, special, rule, vias):
    layer, index = words[0], 1
    width = rule or ''
    if special:
        width, index = str(integer(words[1])), 2
    mask = ''
    while index < len(words) and words[index] in ('TAPER', 'TAPERRULE', 'STYLE', '+', 'MASK'):
        word = words[index]
        if word == 'TAPER':
            width, index = '', index + 1
        elif word == 'TAPERRULE':
            width, index = words[index + 1], index + 2
        elif word == 'STYLE':
            index += 2
        elif word == 'MASK':
            mask, index = f' mask {words[index + 1]}', index + 2
        elif words[index + 1:index + 2] in (['SHAPE'], ['STYLE']):
            index += 3
        elif words[index + 1:index + 2] == ['MASK']:
            mask, index = f' mask {words[index + 2]}', index + 3
        else:
            raise Unparsed(f'unexpected + {words[index + 1:index + 2]}')

    shapes = []
    point = None
    while index < len(words):
        word = words[index]
        if word in ('(', 'VIRTUAL'):
            virtual = word == 'VIRTUAL'
            if virtual:
                index += 1
            end = words.index(')', index) if ')' in words[index:] else -1
            values = words[index + 1:end]
            if words[index] != '(' or end < 0 or len(values) not in (2, 3) or (virtual and len(values) != 2):
                raise Unparsed('bad point')
            if point is None and '*' in values[:2]:
                raise Unparsed('* without an earlier point')
            x = point[0] if values[0] == '*' else integer(values[0])
            y = point[1] if values[1] == '*' else integer(values[1])
            extension = integer(values[2]) if len(values) == 3 else 0
            if point and not virtual:
                ends = sorted([(point[0], point[1], point[2]), (x, y, extension)])
                shapes.append(f'{layer} {width} {ends[0]} {ends[1]}{mask}')
            point, mask, index = (x, y, extension), '', end + 1
        elif word == 'RECT':
            values = words[index + 1:index + 7]
            if point is None or len(values) != 6 or values[0] != '(' or values[5] != ')':
                raise Unparsed('bad RECT')
            x1, y1, x2, y2 = (integer(value) for value in values[1:5])
            shapes.append(f'{layer} RECT {point[0] + x1} {point[1] + y1} {point[0] + x2} {point[1] + y2}{mask}')
            mask, index = '', index + 7
        elif word == 'MASK':
            mask, index = f' mask {words[index + 1]}', index + 2
        else:
            if point is None:
                raise Unparsed(f'via {word} without a point')
            index += 1
            orient = ''
            if index < len(words) and words[index] in ORIENTS:
                orient, index = words[index], index + 1
            if words[index:index + 1] == ['DO']:
                orient += ' ' + ' '.join(words[index:index + 8])
                index += 8
            cut = cut_of(word, vias)
            shapes.append(f'{cut} {word} {point[0]} {point[1]} {orient}{mask}')
            others = via_layers(word, vias) - {cut, layer}
            if len(others) == 1:
                layer = others.pop()
            mask = ''
    if not shapes:
        raise Unparsed('no shape')
    return shapes


# ONE DEF
def read_def(path):
    vias, components, shapes = {}, {}, set()
    declared, counted = {}, Counter()
    section, via, rule, routed, ended = None, None, None, False, False
    try:
        handle = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if section is None:
                    if words[0] in ('VIAS', 'COMPONENTS', 'SPECIALNETS', 'NETS'):
                        section = words[0]
                        declared[section] = integer(words[1])
                    elif words == ['END', 'DESIGN']:
                        ended = True
                    continue
                if words == ['END', section]:
                    section = None
                    continue
                closing = words[-1] == ';'
                if closing:
                    words = words[:-1]

                if section == 'VIAS':
                    if words[0] == '-':
                        via, counted[section] = words[1], counted[section] + 1
                        vias[via] = set()
                    for index, word in enumerate(words):
                        if word == 'LAYERS':
                            vias[via].update(words[index + 1:index + 4])
                        elif word == 'RECT':
                            vias[via].add(words[index + 1])

                elif section == 'COMPONENTS':
                    if words[0] != '-' or not closing:
                        raise Unparsed('not a one-line component')
                    counted[section] += 1
                    status = [word for word in words if word in ('PLACED', 'FIXED', 'COVER', 'UNPLACED')]
                    if len(status) != 1:
                        raise Unparsed('no placement')
                    place = 'UNPLACED'
                    if status[0] != 'UNPLACED':
                        index = words.index(status[0])
                        x, y = integer(words[index + 2]), integer(words[index + 3])
                        place = f'{x} {y} {words[index + 5]}'
                    components[words[1]] = (words[2], place)

                else:
                    special = section == 'SPECIALNETS'
                    if words[0] == '-':
                        counted[section] += 1
                        rule, routed = attributes(words[2:], None), False
                    elif words[0] == 'NEW' and routed:
                        shapes.update(route(words[1:], special, rule, vias))
                    elif words[0] == '+' and len(words) > 2 and words[1] in ROUTING:
                        routed = True
                        shapes.update(route(words[2:], special, rule, vias))
                    elif words[0] in ('(', '+'):
                        named = attributes(words, rule)
                        if routed and named != rule:
                            raise Unparsed('rule named after the routing')
                        rule = named
                    else:
                        raise Unparsed('not a net line')
            except (Unparsed, IndexError, KeyError) as error:
                fail(f'{path}:{number}: cannot parse ({error or "too short"}): {line.strip()}')

    if section or not ended:
        fail(f'{path}: ends before END DESIGN (truncated?)')
    for name in ('VIAS', 'COMPONENTS', 'SPECIALNETS', 'NETS'):
        if (name != 'VIAS' or name in declared) and counted[name] != declared.get(name, -1):
            fail(f'{path}: {name} declares {declared.get(name, "no count")}, read {counted[name]}')
    return vias, components, shapes


# COMPARISON
def main():
    if len(sys.argv) != 3:
        fail('usage: mask_layers.py OLD.def NEW.def')
    old_path, new_path = sys.argv[1:]
    old_vias, old_components, old_shapes = read_def(old_path)
    new_vias, new_components, new_shapes = read_def(new_path)
    vias = {**old_vias, **new_vias}

    def layer_count(keys):
        return Counter(key.split(' ', 1)[0] for key in keys)

    old_total, new_total = layer_count(old_shapes), layer_count(new_shapes)
    only_old, only_new = old_shapes - new_shapes, new_shapes - old_shapes
    old_count, new_count = layer_count(only_old), layer_count(only_new)
    layers = LAYERS + sorted((set(old_total) | set(new_total)) - set(LAYERS))

    # A via's landing pads are drawn on the metal layers beside its cut, so a moved via
    # changes those masks even where no wire moved.
    pads = set()
    for key in only_old | only_new:
        if key.startswith('V'):
            pads |= {layer for layer in via_layers(key.split()[1], vias) if layer.startswith('M')}
    differ = [layer for layer in layers if old_count[layer] or new_count[layer] or layer in pads]
    equal = [layer for layer in layers if layer not in differ]

    print(f'old: {old_path}')
    print(f'new: {new_path}')
    print('shapes are wire segments, RECT patches and vias of NETS and SPECIALNETS, without net names')
    print('the PINS, BLOCKAGES and FILLS sections are not compared')
    print()
    print(f'{"layer":6} {"old":>9} {"new":>9} {"only old":>9} {"only new":>9}')
    for layer in layers:
        print(f'{layer:6} {old_total[layer]:9} {new_total[layer]:9} {old_count[layer]:9} {new_count[layer]:9}')
    print()
    print('masks that differ: ' + (' '.join(differ) or 'none'))
    print('masks that are equal: ' + (' '.join(equal) or 'none'))
    through_pads = [layer for layer in differ if not old_count[layer] and not new_count[layer]]
    if through_pads:
        print('differ through via pads alone: ' + ' '.join(through_pads))

    # BASE LAYERS
    names = set(old_components) | set(new_components)
    gone = sum(name not in new_components for name in names)
    added = sum(name not in old_components for name in names)
    common = [name for name in names if name in old_components and name in new_components]
    master = sum(old_components[name][0] != new_components[name][0] for name in common)
    moved = sum(old_components[name][1] != new_components[name][1] for name in common)
    print()
    print(f'components: {len(old_components)} old, {len(new_components)} new, {gone} only old, {added} only new, '
          f'{master} with another master, {moved} placed elsewhere')


if __name__ == '__main__':
    main()
