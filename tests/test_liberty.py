#!/usr/bin/env python3
# ============================================================================
# test_liberty.py : every Liberty file of the flow through liberty.py
# ============================================================================
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scripts'))
import liberty  # noqa: E402

# Cell headers counted on the raw text, apart from the reader
CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)', re.M)


def raw_cells(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return CELL_HEADER.findall(handle.read())


def problems(path):
    """What the reader got wrong in one file, as a list of lines."""
    try:
        root = liberty.read(path)
    except Exception as error:  # noqa: BLE001
        return [f'not read: {type(error).__name__}: {error}']

    libraries = root.find('library')
    if len(libraries) != 1:
        return [f'{len(libraries)} library groups']
    cells = libraries[0].find('cell')
    names = [group.args[0] if group.args else '' for group in cells]
    expected = raw_cells(path)
    found = []
    if names != expected:
        found.append(f'{len(names)} cells read, {len(expected)} in the file')

    for group in cells:
        name = group.args[0] if group.args else '?'
        try:
            area = float(group.get('area', ''))
        except ValueError:
            found.append(f'{name}: area {group.get("area")!r} is not a number')
            continue
        if area <= 0.0:
            found.append(f'{name}: area {area}')
        pins = liberty.pins(group)
        if not pins:
            found.append(f'{name}: no pins')
        for pin_name, pin in pins.items():
            if pin.get('direction') not in ('input', 'output', 'inout', 'internal'):
                found.append(f'{name}/{pin_name}: direction {pin.get("direction")!r}')
            for timing in pin.find('timing'):
                for kind in ('cell_rise', 'cell_fall'):
                    try:
                        rows = liberty.table(timing, kind)
                    except ValueError as error:
                        found.append(f'{name}/{pin_name} {kind}: {error}')
                        continue
                    if rows is not None and not all(rows):
                        found.append(f'{name}/{pin_name} {kind}: an empty row')
    return found


def main():
    parser = argparse.ArgumentParser(description='Reads each Liberty file with liberty.py and checks what it read.')
    parser.add_argument('files', nargs='+', help='Liberty files that the flow reads')
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.files:
        if not os.path.isfile(path):
            print(f'FAIL {path}: missing')
            failed += 1
            continue
        found = problems(path)
        if found:
            failed += 1
            print(f'FAIL {os.path.basename(path)}')
            for line in found[:5]:
                print(f'     {line}')
            if len(found) > 5:
                print(f'     and {len(found) - 5} more')
        else:
            print(f'PASS {os.path.basename(path)}')
    print(f'liberty reader: {len(arguments.files)} files, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
