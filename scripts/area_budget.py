#!/usr/bin/env python3
"""Cell-area budget by unit, from a synthesis report of cell usage by module."""
import re
import sys


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def read_usage(path):
    modules = {}
    name = None
    with open(path) as file:
        for line in file:
            match = re.match(r'=== (.+) ===', line)
            if match:
                name = match.group(1)
                modules[name] = {'cells': {}, 'children': {}}
                continue
            if name is None:
                continue
            match = re.match(r'\s+(\d+)\s+([0-9.]+)\s+(sg13g2_\w+)\s*$', line)
            if match:
                modules[name]['cells'][match.group(3)] = int(match.group(1))
                continue
            match = re.match(r'\s+(\d+)\s+-\s+(\S+)\s*$', line)
            if match and match.group(2) not in ('ports', 'bits', 'submodules'):
                modules[name]['children'][match.group(2)] = int(match.group(1))
    if not modules:
        sys.exit(f'FAIL no module in {path}')
    return modules


def main():
    if len(sys.argv) != 5:
        sys.exit('usage: area_budget.py CELL_USAGE TOP LIBERTY UNITS')
    usage, top, liberty, unit_list = sys.argv[1:]
    areas = liberty_areas(liberty)
    modules = read_usage(usage)
    if top not in modules:
        sys.exit(f'FAIL no module {top} in {usage}')

    # Flops count at their scan twins' area, which replaces them after the floorplan.
    def cell_area(cell):
        twin = re.sub(r'^sg13g2_dfrbp', 'sg13g2_sdfrbp', cell)
        if twin not in areas:
            sys.exit(f'FAIL no area for {twin} in {liberty}')
        return areas[twin]

    # A module's own cells: area, flops and latches.
    def own(name):
        module = modules.get(name)
        if module is None:
            sys.exit(f'FAIL no module {name} in {usage}')
        cells = module['cells'].items()
        return (sum(count * cell_area(cell) for cell, count in cells),
                sum(count for cell, count in cells if 'dfrbp' in cell),
                sum(count for cell, count in cells if cell.startswith('sg13g2_dlh')))

    def children(name):
        return [(child, count) for child, count in modules[name]['children'].items()
                if not child.startswith('spc_sram')]

    # The design's area by a separate sum over the hierarchy, against which the units are checked.
    memo = {}

    def total(name):
        if name not in memo:
            memo[name] = own(name)[0] + sum(count * total(child) for child, count in children(name))
        return memo[name]

    # Units are module name patterns with a label; a module matches the first unit whose pattern it starts with.
    units = []
    for entry in unit_list.split(';'):
        label, _, patterns = entry.partition('=')
        units.append((label.strip(), patterns.split(',')))

    rows = {label: [0.0, 0, 0, 0] for label, _ in units}
    rows['other'] = [0.0, 0, 0, 0]

    def label_of(name, inherited):
        for label, patterns in units:
            if any(name.startswith(pattern) for pattern in patterns):
                return label
        return inherited

    # Each module's own cells go to its unit, or to that of the nearest unit above it.
    def walk(name, count, label):
        row = rows[label]
        for index, value in enumerate(own(name)):
            row[index] += count * value
        for child, child_count in children(name):
            child_label = label_of(child, label)
            if child_label != label:
                rows[child_label][3] += count * child_count
            walk(child, count * child_count, child_label)

    walk(top, 1, 'other')
    grand = sum(row[0] for row in rows.values())
    expected = total(top)
    if abs(grand - expected) > 1.0:
        sys.exit(f'FAIL units add up to {grand:.0f} um2, the design to {expected:.0f}')
    print(f'{"unit":<28} {"instances":>9} {"area_um2":>10} {"flops":>6} {"latches":>7} {"share":>6}')
    for label, row in rows.items():
        if row[0] == 0:
            continue
        print(f'{label:<28} {row[3]:>9} {row[0]:>10.0f} {row[1]:>6} {row[2]:>7} {100 * row[0] / grand:>5.1f}%')
    print(f'{"total":<28} {"":>9} {grand:>10.0f}')


main()
