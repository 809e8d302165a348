"""Hand-off GDS check"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--contains", nargs="*", default=[])
    options = parser.parse_args()

    # read the layout and the outline that the abstract gives
    layout = db.Layout()
    layout.read(options.gds)
    with open(options.lef) as stream:
        match = re.search(rf"MACRO {re.escape(options.top)}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)", stream.read(), re.S)
    if not match:
        sys.exit(f"{options.lef} gives no size of {options.top}")
    width, height = float(match.group(1)), float(match.group(2))

    # compare the top cell, its outline and the cells it must hold
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        faults.append(f"top cells {tops}")
    else:
        box = layout.top_cell().dbbox()
        if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
            faults.append(f"outline {box.width():.3f} x {box.height():.3f} um against {width} x {height} um in the LEF")
    for name in options.contains:
        cell = layout.cell(name)
        if cell is None or cell.dbbox().empty():
            faults.append(f"no cell {name} with shapes")
    summary = f"{layout.cells()} cells, top {'/'.join(tops)}, outline {width} x {height} um as in the LEF"
    if faults:
        print("; ".join(faults))
        sys.exit(1)
    print(summary + (f", holds {' '.join(options.contains)}" if options.contains else ""))


if __name__ == "__main__":
    main()
