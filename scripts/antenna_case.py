#!/usr/bin/env python3
# ============================================================================
# antenna_case.py
# Small antenna layouts from the kit's cells
# ============================================================================
"""Usage: antenna_case.py CASE OUT.gds

CASE is one of:
  no-diode        an inverter whose input carries a 400 um Metal2 wire
  no-diode-short  the same with a 250 um wire
  diode-metal2    the 400 um wire with an antenna diode joined on Metal2
  diode-metal3    the 400 um wire with the diode reaching it only over Metal3

The top cell is antenna_case. The cells, their pins and the layer numbers
are read from the PDK at PDK_ROOT.
"""

import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CASES = {"no-diode": 400.0, "no-diode-short": 250.0, "diode-metal2": 400.0, "diode-metal3": 400.0}
TOP_CELL = "antenna_case"

# Geometry in um
WIRE_WIDTH = 0.2
VIA_SIZE = 0.19
VIA_ENCLOSURE = 0.05


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("antenna_case: PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", *parts)
    if not os.path.isfile(path):
        raise SystemExit(f"antenna_case: missing {path}")
    return path


def kit_layers(names):
    tree = ElementTree.parse(kit_path("libs.tech", "klayout", "tech", "sg13g2.lyp"))
    sources = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name in names and source:
            layer, datatype = source.split("@")[0].split("/")
            sources[name] = (int(layer), int(datatype))
    missing = [name for name in names if name not in sources]
    if missing:
        raise SystemExit(f"antenna_case: no layer {', '.join(missing)} in sg13g2.lyp")
    return sources


def pin_box(cell, pin_layer, text_layer, pin):
    """Box of the pin shape under the cell's label of that pin."""
    labels = [shape.dtext for shape in cell.shapes(text_layer).each()
              if shape.is_text() and shape.text_string == pin]
    if len(labels) != 1:
        raise SystemExit(f"antenna_case: {cell.name} has {len(labels)} labels {pin}")
    point = labels[0].trans.disp.to_p()
    for shape in cell.shapes(pin_layer).each():
        if not shape.is_text() and shape.dpolygon.inside(point):
            return shape.dbbox()
    raise SystemExit(f"antenna_case: no pin shape under label {pin} of {cell.name}")


def square(centre, size):
    return db.DBox(centre.x - size / 2, centre.y - size / 2, centre.x + size / 2, centre.y + size / 2)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in CASES:
        print(__doc__)
        return 2
    case, output = sys.argv[1:]

    layout = db.Layout()
    layout.read(kit_path("libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
    names = ("prBoundary.boundary", "Metal1.pin", "Metal1.text", "Via1.drawing", "Metal2.drawing", "Via2.drawing",
             "Metal3.drawing")
    layer = {name: layout.layer(*source) for name, source in kit_layers(names).items()}
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        raise SystemExit("antenna_case: sg13g2_inv_1 or sg13g2_antennanp missing from the cell library")
    top = layout.create_cell(TOP_CELL)

    # Inverter with a long wire west of its input
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
    gate_pin = pin_box(inverter, layer["Metal1.pin"], layer["Metal1.text"], "A").center()
    half = WIRE_WIDTH / 2
    via_reach = VIA_SIZE / 2 + VIA_ENCLOSURE
    wire = db.DBox(gate_pin.x - CASES[case], gate_pin.y - half, gate_pin.x + via_reach, gate_pin.y + half)
    top.shapes(layer["Via1.drawing"]).insert(square(gate_pin, VIA_SIZE))

    # Diode cell abutting on the east
    if case.startswith("diode"):
        offset = inverter.dbbox_per_layer(layer["prBoundary.boundary"]).right
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(offset, 0)))
        diode_box = pin_box(diode, layer["Metal1.pin"], layer["Metal1.text"], "A").moved(offset, 0)
        diode_pin = db.DPoint(diode_box.center().x, gate_pin.y)
        if not diode_box.contains(diode_pin):
            raise SystemExit("antenna_case: the diode pin does not reach the height of the gate pin")
        top.shapes(layer["Via1.drawing"]).insert(square(diode_pin, VIA_SIZE))

    if case == "diode-metal2":
        wire.right = diode_pin.x + via_reach

    # Diode on its own Metal2 pad, joined over Metal3 near the gate
    if case == "diode-metal3":
        pad = db.DBox(diode_pin.x - via_reach, gate_pin.y - half, diode_pin.x + via_reach, gate_pin.y + half)
        top.shapes(layer["Metal2.drawing"]).insert(pad)
        landing = db.DPoint(gate_pin.x - 1.0, gate_pin.y)
        for point in (landing, diode_pin):
            top.shapes(layer["Via2.drawing"]).insert(square(point, VIA_SIZE))
        strap = db.DBox(landing.x - via_reach, gate_pin.y - half, diode_pin.x + via_reach, gate_pin.y + half)
        top.shapes(layer["Metal3.drawing"]).insert(strap)

    top.shapes(layer["Metal2.drawing"]).insert(wire)

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(output, options)
    print(f"antenna_case: {case} written to {output}, Metal2 wire {wire.width():.2f} x {wire.height():.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
