#!/usr/bin/env python3
"""Merge a routed DEF with the layouts of its cells and blocks into one GDS"""

import argparse
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths, because the reader takes a relative path from
    # the DEF's folder, and a LEF it misses costs the vias or a macro's size silently.
    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = kdb.Layout()
    print(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Empty every cell but the top and the vias, then take the cells from their layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        print(f"reading {gds}")
        layout.read(gds)

    # Copy the top's tree into a layout of its own and check that no cell is left empty.
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for index in merged_top.called_cells():
        cell = merged.cell(index)
        if not cell.is_empty() or cell.name.startswith("VIA_"):
            continue
        if allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if empty:
        print(f"cells without layout, as allowed: {' '.join(sorted(empty))}")
    if missing:
        sys.exit(f"cells without layout: {' '.join(sorted(missing))}")

    # Write no dates into the library header, so that one layout always gives the same file.
    save_options = kdb.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    merged.write(args.out, save_options)
    print(f"wrote {args.out}: {len(list(merged_top.called_cells()))} cells below {args.top}")


if __name__ == "__main__":
    main()
