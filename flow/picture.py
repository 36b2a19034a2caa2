# Deveron-TDI layout picture

import os
import pya

# read the design with its cells' and macros' abstracts
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["PICTURE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
view = pya.LayoutView()
index = view.load_layout(os.environ["PICTURE_DEF"], options, True)
layout = view.cellview(index).layout()
print(f"picture: read {os.environ['PICTURE_DEF']}")

# Draw cell and macro outlines, macro obstructions and the top supply stripes, without labels.
# A routed design also shows its signal wires, Metal2 to Metal5.
styles = {
    "OUTLINE": (0x1b5e20, 0x66bb6a, 1),
    "PLACEMENT_BLK": (0xf57f17, 0xfff59d, 5),
    "TopMetal1": (0xb71c1c, 0xe57373, 1),
    "Metal2.PIN": (0x0d47a1, 0x1e88e5, 0),
    "Metal3.PIN": (0x0d47a1, 0x1e88e5, 0),
}
if os.environ.get("PICTURE_ROUTED") == "1":
    styles.update({
        "Metal2": (0x90caf9, 0x90caf9, 1),
        "Metal3": (0xce93d8, 0xce93d8, 1),
        "Metal4": (0x80cbc4, 0x80cbc4, 1),
        "Metal5": (0xffcc80, 0xffcc80, 1),
    })
# Mark the spare groups and the decap cells from the DEF's components, when asked.
marks = {}
if os.environ.get("PICTURE_SPARES") == "1":
    import re
    top = layout.top_cell()
    scale = layout.dbu * 1000.0
    groups = {}
    decap_layer = layout.layer(pya.LayerInfo(901, 0, "DECAP"))
    spare_layer = layout.layer(pya.LayerInfo(900, 0, "SPARE"))
    sizes = {}
    with open(os.environ["PICTURE_DEF"]) as text:
        for line in text:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not match:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            if master not in sizes:
                cell = layout.cell(master)
                sizes[master] = cell.bbox() if cell else pya.Box(0, 0, 0, 0)
            box = pya.Box(0, 0, sizes[master].width(), sizes[master].height()).moved(round(x / scale), round(y / scale))
            group = re.match(r"spare_(c\d+_r\d+)_", name)
            if group:
                groups[group.group(1)] = groups.get(group.group(1), pya.Box()) + box
            elif master.startswith("sg13g2_decap_"):
                top.shapes(decap_layer).insert(box)
    margin = round(12.0 / layout.dbu)
    for box in groups.values():
        top.shapes(spare_layer).insert(box.enlarged(margin, margin))
    print(f"picture: marked {len(groups)} spare groups")
    marks = {"SPARE": (0xd50000, 0xff1744, 0), "DECAP": (0x6a1b9a, 0xab47bc, 0)}
    styles["OUTLINE"] = (0x9e9e9e, 0xeeeeee, 1)

view.clear_layers()
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    name = info.name if info.name else str(info)
    if name not in styles and name not in marks:
        continue
    frame, fill, pattern = styles[name] if name in styles else marks[name]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_FILE"], 1000, 720)
print(f"picture: wrote {os.environ['PICTURE_FILE']}")
