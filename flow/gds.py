# Deveron-TDI layout stream

import os
import re
import sys
import pya

definition = os.environ["GDS_DEF"]
output = os.environ["GDS_OUTPUT"]
top_name = "tdi"

# Read the DEF with the LEFs and the layer map named by absolute path, because the kit's
# .lyt counts its own paths from the DEF's folder and would drop the vias with only a warning.
technology = pya.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.environ["GDS_TECH"]), "sg13g2.map")
layout = pya.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
print(f"gds: read {definition}")

# Empty every cell that the LEFs made, so that the cells' own layout takes its place.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# merge the cell and bank layouts
for path in os.environ["GDS_CELLS"].split():
    layout.read(path)
    print(f"gds: merged {os.path.basename(path)}")

# Keep only the design's tree, which drops the libraries' unused cells.
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)
stream_top = stream.cell(top_name)

# The banks' bit-cell kits are empty in the macro GDS by design; any other empty cell
# means a master without layout.
failures = []
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT_"):
        failures.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        failures.append(f"cell {cell.name} is not placed")

# Count the router's vias, which come from the technology LEF and vanish when it is not found.
router_vias = sum(1 for instance in stream_top.each_inst() if instance.cell.name.startswith("VIA_Via"))
print(f"gds: {router_vias} router vias")
if router_vias == 0:
    failures.append("no router vias")

# Every port needs its label, and its pin shapes need drawn metal under them, because the
# decks read only the drawing datatype.
with open(definition) as text:
    section = text.read().split("\nPINS ", 1)[1].split("END PINS", 1)[0]
ports = {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)", section, re.M)}
labels = set()
for number in (8, 10, 30, 50, 67, 126):
    label_layer = stream.find_layer(number, 25)
    if label_layer is not None:
        labels |= {shape.text_string for shape in stream_top.shapes(label_layer).each() if shape.is_text()}
    pin_layer = stream.find_layer(number, 2)
    drawing_layer = stream.find_layer(number, 0)
    if pin_layer is None:
        continue
    bare = pya.Region(stream_top.shapes(pin_layer))
    if drawing_layer is not None:
        bare -= pya.Region(stream_top.shapes(drawing_layer))
    if not bare.is_empty():
        failures.append(f"{bare.count()} pin shapes on layer {number} without drawn metal")
print(f"gds: {len(ports)} ports, {len(ports & labels)} labelled")
for name in sorted(ports - labels):
    failures.append(f"port {name} has no label")

for failure in failures:
    print(f"gds: error: {failure}")
if failures:
    sys.exit(1)

# Write no time stamps, so that the same layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(output, save_options)
print(f"gds: wrote {output}")
