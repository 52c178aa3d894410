#!/usr/bin/env python3
"""Compare a block's LEF abstract and pin table with a reference release's.

Usage: compare_views.py REFERENCE_LEF REFERENCE_PINS NEW_LEF NEW_PINS

The outline (SIZE, ORIGIN, CLASS, FOREIGN), every pin's direction, use, layer and shapes, the
supply pins' shapes (the TopMetal1 pattern), the obstruction layers and shapes, and the pin
table's lines in order must be equal. Pin antenna figures depend on the routes inside the block,
so their changes are listed and do not fail the comparison.

Prints 'VIEWS SAME' and exits 0, or lists every difference, prints 'VIEWS DIFFER' and exits 1.
A file that can't be read or parsed, or a LEF without a macro or pins, fails too.
"""

import re
import sys


def fail(message):
    print(f"views: {message}")
    print("VIEWS DIFFER")
    sys.exit(1)


def read_lef(path):
    """Read one macro: header statements, pins with their port shapes and antenna lines, OBS."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    macro = None
    header = {}
    pins = {}
    obs = []
    pin = None
    section = None  # None, 'pin', 'port', 'obs'
    layer = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(';').split()
        key = words[0]
        if macro is None:
            if key == 'MACRO':
                macro = words[1]
            continue
        if key == 'END' and len(words) > 1 and words[1] == macro and section is None:
            break
        if section is None:
            if key in ('CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY', 'SITE'):
                header[key] = ' '.join(words[1:])
            elif key == 'PIN':
                pin = {'name': words[1], 'direction': None, 'use': 'SIGNAL', 'shapes': [], 'antenna': []}
                pins[words[1]] = pin
                section = 'pin'
            elif key == 'OBS':
                section = 'obs'
                layer = None
            else:
                fail(f"{path}:{number}: unexpected line '{line}'")
        elif section == 'pin':
            if key == 'DIRECTION':
                pin['direction'] = words[1]
            elif key == 'USE':
                pin['use'] = words[1]
            elif key.startswith('ANTENNA'):
                pin['antenna'].append(' '.join(words))
            elif key == 'SHAPE':
                pin['shape'] = words[1]
            elif key == 'PORT':
                section = 'port'
                layer = None
            elif key == 'END' and words[1:] == [pin['name']]:
                section = None
            else:
                fail(f"{path}:{number}: unexpected line in pin {pin['name']}: '{line}'")
        elif section == 'port':
            if key == 'LAYER':
                layer = words[1]
            elif key == 'RECT':
                if layer is None:
                    fail(f"{path}:{number}: RECT without LAYER in pin {pin['name']}")
                pin['shapes'].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
            elif key == 'END' and len(words) == 1:
                section = 'pin'
            else:
                fail(f"{path}:{number}: unexpected line in a port of {pin['name']}: '{line}'")
        elif section == 'obs':
            if key == 'LAYER':
                layer = words[1]
            elif key == 'RECT':
                obs.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
            elif key == 'END' and len(words) == 1:
                section = None
            else:
                fail(f"{path}:{number}: unexpected line in OBS: '{line}'")
    if macro is None:
        fail(f"{path}: no MACRO")
    if not pins:
        fail(f"{path}: no PIN")
    if section is not None:
        fail(f"{path}: ends inside a {section} section")
    return macro, header, pins, sorted(obs)


def read_pins(path):
    """Read the pin table: its non-comment lines in order."""
    try:
        lines = [line.split() for line in open(path) if line.strip() and not line.startswith('#')]
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for line in lines:
        if len(line) != 5:
            fail(f"{path}: unparsed line '{' '.join(line)}'")
    if not lines:
        fail(f"{path}: no pins")
    return lines


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    reference_lef, reference_pins, new_lef, new_pins = sys.argv[1:]
    old_macro, old_header, old_pins, old_obs = read_lef(reference_lef)
    new_macro, new_header, new_pins_lef, new_obs = read_lef(new_lef)
    differences = []
    notes = []

    if old_macro != new_macro:
        differences.append(f"macro {old_macro} became {new_macro}")
    for key in sorted(set(old_header) | set(new_header)):
        if old_header.get(key) != new_header.get(key):
            differences.append(f"{key} {old_header.get(key)} became {new_header.get(key)}")

    for name in sorted(set(old_pins) - set(new_pins_lef)):
        differences.append(f"pin {name} is gone")
    for name in sorted(set(new_pins_lef) - set(old_pins)):
        differences.append(f"pin {name} is new")
    antenna_changed = 0
    for name in sorted(set(old_pins) & set(new_pins_lef)):
        old, new = old_pins[name], new_pins_lef[name]
        for field in ('direction', 'use'):
            if old[field] != new[field]:
                differences.append(f"pin {name} {field} {old[field]} became {new[field]}")
        if sorted(old['shapes']) != sorted(new['shapes']):
            gone = sorted(set(old['shapes']) - set(new['shapes']))[:3]
            added = sorted(set(new['shapes']) - set(old['shapes']))[:3]
            differences.append(f"pin {name} shapes differ: reference only {gone}, new only {added}")
        if old['antenna'] != new['antenna']:
            antenna_changed += 1
    supplies = [name for name, pin in old_pins.items() if pin['use'] in ('POWER', 'GROUND')]
    supply_shapes = sum(len(old_pins[name]['shapes']) for name in supplies)
    if old_obs != new_obs:
        old_layers = sorted({layer for layer, _ in old_obs})
        new_layers = sorted({layer for layer, _ in new_obs})
        differences.append(f"obstructions differ: {len(old_obs)} shapes on {old_layers}, now {len(new_obs)} on {new_layers}")
    if antenna_changed:
        notes.append(f"{antenna_changed} pins have other antenna figures (routes inside the block)")

    old_table = read_pins(reference_pins)
    new_table = read_pins(new_pins)
    if len(old_table) != len(new_table):
        differences.append(f"pin table has {len(new_table)} lines, reference {len(old_table)}")
    for index, (old, new) in enumerate(zip(old_table, new_table), 1):
        if old != new:
            differences.append(f"pin table line {index}: '{' '.join(old)}' became '{' '.join(new)}'")
            break

    signals = len(old_pins) - len(supplies)
    print(f"views: {signals} signal pins and {len(supplies)} supply pins with {supply_shapes} shapes compared, "
          f"{len(old_table)} pin table lines in order, outline {old_header.get('SIZE')}")
    for note in notes:
        print(f"views: note: {note}")
    for difference in differences:
        print(f"views: {difference}")
    if differences:
        print("VIEWS DIFFER")
        sys.exit(1)
    print("VIEWS SAME")


if __name__ == '__main__':
    main()
