"""Merged GDS picture with the macros and partitions marked."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the sizes of the empty macro cells")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# read the macro sizes from their LEFs
sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
print(f"gds_image: {args.gds}, top cell {top.name}, {layout.cells()} cells")

# Fill each empty macro cell with its outline on a marker layer, since the SRAM models
# have no layout of their own. A cell that is empty and has no LEF size stops the picture.
macro_layers = {"fakeram_256x64": layout.layer(1002, 0)}
marker = layout.layer(1000, 0)
partition = layout.layer(1001, 0)
filled = 0
for cell in layout.each_cell():
    if cell.bbox().empty() and cell.cell_index() != top.cell_index():
        if cell.name not in sizes:
            raise SystemExit(f"gds_image: empty cell {cell.name} has no size in the LEFs")
        width, height = sizes[cell.name]
        cell.shapes(macro_layers.get(cell.name, marker)).insert(db.DBox(0, 0, width, height))
        filled += 1
    if cell.name == "ksme_chain" and cell.cell_index() != top.cell_index():
        cell.shapes(partition).insert(cell.dbbox())
print(f"gds_image: {filled} empty macro cells drawn as outlines")

# Show the cells' M1 faintly, the partitions' outlines, the partitions' SRAMs and the
# spine's CSI banks in colours of their own, and no routing layers.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
styles = [
    ((19, 0), "#c8d0dc", "#c8d0dc", 0),
    ((1001, 0), "#203060", "#203060", 1),
    ((1000, 0), "#a03020", "#e07050", 0),
    ((1002, 0), "#1f6f3f", "#4fb37a", 0),
]
view.clear_layers()
for (layer, datatype), frame, fill, pattern in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"gds_image: wrote {args.out}, {args.width} x {height} pixels")
