#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin and outline table of the abstract
# ============================================================================
import argparse
import sys


def tokens(path):
    with open(path) as handle:
        for line in handle:
            line = line.split('#', 1)[0]
            yield from line.replace(';', ' ; ').split()


def read_lef(path):
    """Macro header, pins and obstructions of the one macro of an abstract."""
    macro = None
    pins = []
    obstructions = {}
    stream = tokens(path)
    pin = None
    layer = None
    section = None
    in_port = False
    for word in stream:
        if word == 'MACRO':
            macro = {'name': next(stream)}
        elif macro is None:
            continue
        elif section is None and word in ('CLASS', 'ORIGIN', 'SIZE', 'SYMMETRY', 'FOREIGN'):
            values = []
            for value in stream:
                if value == ';':
                    break
                values.append(value)
            macro[word] = values
        elif word == 'PIN' and section is None:
            pin = {'name': next(stream), 'shapes': []}
            pins.append(pin)
            section = 'pin'
        elif word == 'OBS' and section is None:
            section = 'obs'
        elif section == 'pin' and word in ('DIRECTION', 'USE'):
            pin[word] = next(stream)
        elif word == 'LAYER' and section in ('pin', 'obs'):
            layer = next(stream)
        elif word == 'RECT' and section in ('pin', 'obs'):
            rect = tuple(round(float(next(stream)) * 1000) for _ in range(4))
            if section == 'pin':
                pin['shapes'].append((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
        elif word == 'PORT' and section == 'pin':
            in_port = True
        elif word == 'END':
            if section == 'pin' and in_port:
                in_port = False
            elif section == 'pin':
                next(stream)
                section = None
            elif section == 'obs':
                section = None
            elif next(stream) == macro['name']:
                break
    if macro is None:
        sys.exit(f'pin table: {path} holds no macro')
    return macro, pins, obstructions


def slabs(rects):
    """Union of rectangles as x slabs, each with its merged y spans."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    result = []
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= x0 and rect[2] >= x1)
        merged = []
        for y0, y1 in spans:
            if merged and y0 <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], y1)
            else:
                merged.append([y0, y1])
        spans = [tuple(span) for span in merged]
        if result and result[-1][1] == x0 and result[-1][2] == spans:
            result[-1] = (result[-1][0], x1, spans)
        else:
            result.append((x0, x1, spans))
    return result


def slab_rects(slab_list):
    return [(x0, y0, x1, y1) for x0, x1, spans in slab_list for y0, y1 in spans]


def complement(slab_list, width, height):
    """The box (0, 0, width, height) less the union, as rectangles."""
    rects = []
    edges = [0] + [x for x0, x1, _ in slab_list for x in (x0, x1)] + [width]
    for x0, x1 in zip(edges[::2], edges[1::2]):
        if x1 > x0:
            rects.append((x0, 0, x1, height))
    for x0, x1, spans in slab_list:
        y = 0
        for y0, y1 in spans:
            if y0 > y:
                rects.append((x0, y, x1, y0))
            y = y1
        if y < height:
            rects.append((x0, y, x1, height))
    return slab_rects(slabs(rects))


def microns(value):
    return f'{value / 1000:.3f}'


def table_rows(path):
    macro, pins, obstructions = read_lef(path)
    width, height = (round(float(value) * 1000) for value in (macro['SIZE'][0], macro['SIZE'][2]))
    rows = [
        ['macro', macro['name']],
        ['class'] + macro.get('CLASS', []),
        ['origin'] + macro.get('ORIGIN', []),
        ['size', microns(width), microns(height)],
        ['symmetry'] + macro.get('SYMMETRY', []),
    ]

    # Outline: the union of every layer's obstructions, and the notch that
    # the size box holds beyond it. The obstructions themselves are no part
    # of the table, because they follow the layout's metal.
    union = slabs([rect for rects in obstructions.values() for rect in rects])
    for rect in slab_rects(union):
        rows.append(['shape'] + [microns(value) for value in rect])
    for rect in complement(union, width, height):
        rows.append(['notch'] + [microns(value) for value in rect])

    for pin in sorted(pins, key=lambda item: item['name']):
        for layer, rect in sorted(pin['shapes']):
            rows.append(['pin', pin['name'], pin.get('DIRECTION', '-'), pin.get('USE', '-'), layer]
                        + [microns(value) for value in rect])
    return rows


def pin_shapes(rows):
    """Pins by name: (direction, use) and their shapes as (layer, rectangle)."""
    pins = {}
    for row in rows:
        if row[0] != 'pin':
            continue
        name, direction, use, layer = row[1:5]
        rect = tuple(round(float(value) * 1000) for value in row[5:9])
        entry = pins.setdefault(name, {'kind': (direction, use), 'shapes': []})
        if entry['kind'] != (direction, use):
            entry['kind'] = (entry['kind'], (direction, use))
        entry['shapes'].append((layer, rect))
    return pins


def shape_text(shape):
    layer, rect = shape
    return layer + ' ' + ' '.join(microns(value) for value in rect)


def compare(expected, rows):
    """Header and outline rows and signal pins must be equal. A supply
    shape of the table must lie inside a shape of the same pin, layer and x
    extent in the abstract, one for one."""
    failures = []
    notes = []
    others = [row for row in expected if row[0] != 'pin']
    found = [row for row in rows if row[0] != 'pin']
    failures += ['only in the table:    ' + ' '.join(row) for row in others if row not in found]
    failures += ['only in the abstract: ' + ' '.join(row) for row in found if row not in others]

    old = pin_shapes(expected)
    new = pin_shapes(rows)
    for name in sorted(set(old) | set(new)):
        if name not in new:
            failures.append(f'{name}: only in the table')
            continue
        if name not in old:
            failures.append(f'{name}: only in the abstract')
            continue
        before, after = old[name], new[name]
        if before['kind'] != after['kind']:
            failures.append(f'{name}: {before["kind"]} in the table, {after["kind"]} in the abstract')
            continue
        if before['kind'][1] not in ('POWER', 'GROUND'):
            for shape in sorted(set(before['shapes']) - set(after['shapes'])):
                failures.append(f'{name}: {shape_text(shape)} only in the table')
            for shape in sorted(set(after['shapes']) - set(before['shapes'])):
                failures.append(f'{name}: {shape_text(shape)} only in the abstract')
            continue
        unused = list(after['shapes'])
        for layer, (x0, y0, x1, y1) in sorted(before['shapes']):
            match = (layer, (x0, y0, x1, y1)) if (layer, (x0, y0, x1, y1)) in unused else None
            for candidate in unused if match is None else []:
                c_layer, (cx0, cy0, cx1, cy1) = candidate
                if c_layer == layer and (cx0, cx1) == (x0, x1) and cy0 <= y0 and cy1 >= y1:
                    match = candidate
                    break
            if match is None:
                failures.append(f'{name}: {shape_text((layer, (x0, y0, x1, y1)))} lies in no shape of the '
                                'abstract with its layer and x extent')
                continue
            unused.remove(match)
            if match[1] != (x0, y0, x1, y1):
                notes.append(f'{name}: {shape_text((layer, (x0, y0, x1, y1)))} in the table, '
                             f'{shape_text(match)} in the abstract')
        for shape in unused:
            failures.append(f'{name}: {shape_text(shape)} only in the abstract')
    return failures, notes


def read_table(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith('#')]


def main():
    parser = argparse.ArgumentParser(description='pin and outline table of a LEF abstract')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--write', help='write the table of the abstract to this file')
    parser.add_argument('--source', default='', help='where the abstract came from, for the header')
    parser.add_argument('--check', help='compare the abstract with this table')
    options = parser.parse_args()

    rows = table_rows(options.lef)
    pins = len({row[1] for row in rows if row[0] == 'pin'})

    if options.write:
        with open(options.write, 'w') as handle:
            handle.write('# Generated by scripts/pin_table.py --write, do not edit.\n')
            handle.write(f'# Source: {options.source}\n')
            handle.write('# Units: um. Rows: header, shape and notch of the outline, then every pin shape\n')
            handle.write('# (name, direction, use, layer, rectangle).\n')
            widths = [max(len(row[i]) for row in rows if len(row) > i) for i in range(max(map(len, rows)))]
            for row in rows:
                handle.write('  '.join(value.ljust(widths[i]) for i, value in enumerate(row)).rstrip() + '\n')
        print(f'pin table: {pins} pins, {len(rows)} rows written to {options.write}')

    if options.check:
        expected = read_table(options.check)
        if not expected:
            sys.exit(f'pin table: {options.check} holds no row')
        failures, notes = compare(expected, rows)
        for line in failures:
            print('FAIL ' + line)
        for line in notes:
            print('NOTE ' + line)
        print(f'pin table: {pins} pins, {len(rows)} rows, {len(failures)} differences, '
              f'{len(notes)} longer supply shapes against {options.check}')
        sys.exit(1 if failures else 0)

if __name__ == '__main__':
    main()
