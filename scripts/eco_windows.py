#!/usr/bin/env python3
"""Count the rule-deck windows that hold an ECO's new cells and fillers, and how many of
them some sign-off drc run has checked.

Usage: eco_windows.py FROZEN_DEF ECO_DEF LEF... [--sites FILE] [--runs RUN_DIR...]

A cell is new where the ECO's DEF holds an instance whose name the frozen DEF lacks, or
whose master or place differs: the patch, its repair and hold buffers and the fillers
that the ECO stage put in (refilled fillers keep neither the name nor the place of the
fillers that stood there). The ECO stage's list of the sites that it took fillers or gates
off and filled again (--sites, reports/refilled_sites.txt) marks windows too, since a
filler put back under its own name at its own place looks unchanged. Each new cell marks every window of sign-off's grid (the die
cut into ceil(size / 10 um) columns and rows) that its outline reaches. The drc runs'
windows are placed as scripts/drc_windows.py places them, and the script prints how many
of the marked windows are among them and which are not. It fails when a run has no
window GDS or a window cannot be placed.
"""
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import window_places  # noqa: E402

COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
WINDOW_UM = 10.0


def read_def(path):
    """(dbu per um, die box in dbu, {instance: (master, x, y, orient)})."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) for value in re.search(
        r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text).groups()]
    start = text.index('COMPONENTS')
    end = text.index('END COMPONENTS', start)
    cells = {}
    for match in COMPONENT.finditer(text, start, end):
        name, master, x, y, orient = match.groups()
        cells[name.replace('\\', '')] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit(f'eco_windows: no placed component in {path}')
    return units, die, cells


def read_sizes(paths):
    """{master: (width, height)} in um from LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r'MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    arguments = sys.argv[1:]
    runs = []
    if '--runs' in arguments:
        at = arguments.index('--runs')
        runs = arguments[at + 1:]
        arguments = arguments[:at]
    sites = None
    if '--sites' in arguments:
        at = arguments.index('--sites')
        sites = arguments[at + 1]
        arguments = arguments[:at] + arguments[at + 2:]
    if len(arguments) < 3:
        sys.exit(__doc__)
    frozen_def, eco_def, lefs = arguments[0], arguments[1], arguments[2:]
    _, _, frozen = read_def(frozen_def)
    units, die, eco = read_def(eco_def)
    sizes = read_sizes(lefs)

    # windows of sign-off's grid over the die
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    step_x, step_y = width / columns, height / rows

    # mark the windows that each new cell and each refilled site reaches
    marked = {}

    def mark(name, left, bottom, box_width, box_height):
        for column in range(int(left / step_x), min(columns - 1, int((left + box_width - 1e-6) / step_x)) + 1):
            for row in range(int(bottom / step_y), min(rows - 1, int((bottom + box_height - 1e-6) / step_y)) + 1):
                marked.setdefault((column, row), []).append(name)

    new_cells = 0
    for name, (master, x, y, orient) in eco.items():
        if frozen.get(name) == (master, x, y, orient):
            continue
        if master not in sizes:
            sys.exit(f'eco_windows: no LEF size for {master} ({name})')
        new_cells += 1
        cell_width, cell_height = sizes[master]
        if orient in ('R90', 'R270', 'MXR90', 'MYR90'):
            cell_width, cell_height = cell_height, cell_width
        mark(name, (x - die[0]) / units, (y - die[1]) / units, cell_width, cell_height)
    cell_windows = len(marked)
    refilled = 0
    if sites:
        with open(sites) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 5 or fields[1] not in sizes:
                    sys.exit(f'eco_windows: {sites}: cannot read {line.strip()!r}')
                name, master = fields[0], fields[1]
                x1, y, x2 = (float(value) for value in fields[2:])
                mark(name, x1 - die[0] / units, y - die[1] / units, x2 - x1, sizes[master][1])
                refilled += 1
        if not refilled:
            sys.exit(f'eco_windows: {sites} lists no site')
    print(f'{new_cells} new or changed cells in {cell_windows} windows, and {refilled} refilled '
          f'sites, in {len(marked)} of {columns * rows} windows in all '
          f'({columns} x {rows} of {step_x:.3f} x {step_y:.3f} um)')

    # windows that the drc runs checked
    checked = set()
    for run in runs:
        places = window_places(run, width, height, columns, rows)
        if not places:
            sys.exit(f'eco_windows: no window GDS in {run}/drc')
        if None in places:
            sys.exit(f'eco_windows: {places.count(None)} windows of {run} could not be placed')
        hits = set(places) & set(marked)
        checked |= set(places)
        print(f'{run}: {len(places)} windows, {len(hits)} of them with new cells')
    covered = set(marked) & checked
    print(f'windows with new cells checked: {len(covered)} of {len(marked)}')
    for place in sorted(set(marked) - covered):
        print(f'not checked: column {place[0]} row {place[1]}, {len(marked[place])} new cells, '
              f'such as {marked[place][0]}')


if __name__ == '__main__':
    main()
