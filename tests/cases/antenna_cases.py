#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_cases.py    Generator of the antenna check's test layouts
# ----------------------------------------------------------------------------

"""Generator: writes small GDS layouts for the antenna check into a folder.

Usage: antenna_cases.py FOLDER

Each case holds one sg13g2_inv_1 whose input A carries a Metal2 wire, and
is written as FOLDER/CASE.gds with CASE as its top cell. The cells come from
the kit's sg13g2_stdcell.gds and the layer numbers from the kit's sg13g2.map,
both read under $PDK_ROOT at run time.

  antenna_wire     300:1 on Metal2, no diode (must fail)
  antenna_diode    as antenna_wire, sg13g2_antennanp joined on Metal1 (must pass)
  antenna_late     as antenna_wire, diode joined only through Metal3
                   (the kit's deck passes it, the strict deck must fail)
  antenna_margin   210:1 on Metal2, no diode (must pass, listed as standing)
"""

import os
import sys
from pathlib import Path

import klayout.db as db

if "PDK_ROOT" not in os.environ:
    sys.exit("antenna_cases: PDK_ROOT is not set")
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
CELLS = KIT / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
LAYER_MAP = KIT / "libs.tech/klayout/tech/sg13g2.map"

# GatPoly over Activ of sg13g2_inv_1, in um2
GATE_AREA = 0.2418

# Drawn sizes in nm
CELL_WIDTH = 1440
VIA = 190
WIRE = 200


def kit_layers():
    """GDS layer and datatype of each layer drawn or read here, from the kit's map."""
    wanted = {
        "Metal1": ("Metal1", "NET"),
        "Metal1.pin": ("Metal1", "PIN,LEFPIN"),
        "Metal1.label": ("NAME", "Metal1/PIN"),
        "Via1": ("Via1", "VIA"),
        "Metal2": ("Metal2", "NET"),
        "Via2": ("Via2", "VIA"),
        "Metal3": ("Metal3", "NET"),
    }
    layers = {}
    for line in LAYER_MAP.read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            continue
        for key, (name, purpose) in wanted.items():
            if key in layers or words[0] != name:
                continue
            if purpose == words[1] or (purpose == "NET" and "NET" in words[1].split(",")):
                layers[key] = (int(words[2]), int(words[3]))
    missing = set(wanted) - set(layers)
    if missing:
        sys.exit(f"antenna_cases: {', '.join(sorted(missing))} not found in {LAYER_MAP}")
    return layers


LAYERS = kit_layers()


def pin_box(layout, cell, name):
    """Box of the Metal1 pin shape under a pin's label."""
    labels = cell.shapes(layout.layer(*LAYERS["Metal1.label"]))
    label = next((shape.text for shape in labels.each() if shape.is_text() and shape.text.string == name), None)
    if label is None:
        sys.exit(f"antenna_cases: no label {name} in {cell.name}")
    point = label.trans.disp
    for shape in cell.shapes(layout.layer(*LAYERS["Metal1.pin"])).each():
        if shape.bbox().contains(point):
            return shape.bbox()
    sys.exit(f"antenna_cases: no Metal1 pin under label {name} of {cell.name}")


def via_in(box):
    """Via box at the centre of a pin box."""
    centre = box.center()
    half = VIA // 2
    return db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def make_case(name, wire_ratio, diode):
    layout = db.Layout()
    layout.read(str(CELLS))
    inverter = layout.cell("sg13g2_inv_1")
    antenna = layout.cell("sg13g2_antennanp")
    top = layout.create_cell(name)

    def draw(layer, box):
        top.shapes(layout.layer(*LAYERS[layer])).insert(box)

    # Inverter at the origin
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    pin = pin_box(layout, inverter, "A")

    # Via1 on pin A and the Metal2 wire to the right
    via = via_in(pin)
    metal1_area = pin.area() * 1e-6
    wire_area = wire_ratio * GATE_AREA - metal1_area
    length = round(wire_area / (WIRE * 1e-3) * 1e3)
    wire = db.Box(via.left - 50, via.center().y - WIRE // 2, via.left - 50 + length, via.center().y + WIRE // 2)
    draw("Via1", via)
    draw("Metal2", wire)

    if diode is None:
        return layout, top

    # Diode in the next site to the left
    top.insert(db.CellInstArray(antenna.cell_index(), db.Trans(-CELL_WIDTH, 0)))
    diode_pin = pin_box(layout, antenna, "A").moved(-CELL_WIDTH, 0)

    if diode == "Metal1":
        draw("Metal1", db.Box(diode_pin.left, pin.bottom, pin.right, pin.top))
        return layout, top

    # Diode joined through Metal3 only. Its own Metal2 stub sits above the
    # wire's row and never touches it, so on Metal2 the gate sees no diode.
    stub_via = via_in(db.Box(diode_pin.left, diode_pin.top - 400, diode_pin.right, diode_pin.top))
    stub = stub_via.enlarged(30, 50)
    riser = db.Box(wire.right - 400, wire.bottom, wire.right, stub.top)
    riser_via = via_in(db.Box(riser.left, stub.bottom, riser.right, stub.top))
    draw("Via1", stub_via)
    draw("Metal2", stub)
    draw("Metal2", riser)
    draw("Via2", stub_via)
    draw("Via2", riser_via)
    draw("Metal3", db.Box(stub.left, stub.bottom, riser.right, stub.top))
    return layout, top


def write_case(layout, top, folder):
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    path = folder / f"{top.name}.gds"
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(path), options)
    print(f"antenna_cases: {path}")


CASES = [
    ("antenna_wire", 300.0, None),
    ("antenna_diode", 300.0, "Metal1"),
    ("antenna_late", 300.0, "Metal3"),
    ("antenna_margin", 210.0, None),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_cases.py FOLDER")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name, ratio, diode in CASES:
        write_case(*make_case(name, ratio, diode), folder)


if __name__ == "__main__":
    main()
