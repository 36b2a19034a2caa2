# Antenna check cases

import os
import sys

import klayout.db as db

# One n-channel gate of 0.2 um2 whose poly joins a Metal1 plate of 100 um2 through one contact,
# a ratio of 500. The good case adds an n+ diode of 4 um2 on the same plate.
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0)}


def draw(path, with_diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    layer = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(name, left, bottom, right, top_edge):
        top.shapes(layer[name]).insert(db.DBox(left, bottom, right, top_edge))

    # gate and its poly contact
    box("Activ", 0.0, 0.0, 2.0, 1.0)
    box("GatPoly", 0.9, -0.3, 1.1, 1.6)
    box("GatPoly", 0.7, 1.5, 1.3, 2.1)
    box("Cont", 0.92, 1.72, 1.08, 1.88)

    # antenna plate
    box("Metal1", 0.6, 1.6, 100.6, 2.6)

    # diode under the plate's far end
    if with_diode:
        box("Activ", 98.0, 1.0, 100.0, 3.0)
        box("Cont", 98.92, 1.92, 99.08, 2.08)

    layout.write(path)
    print(f"draw: {path} ({'with' if with_diode else 'without'} diode)")


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
draw(os.path.join(folder, "bad.gds"), False)
draw(os.path.join(folder, "good.gds"), True)
