# Picture of ECO 1's patch: the window around every routed shape that the ECO added or removed, with
# added shapes in red, removed shapes in blue, unchanged wires and cells pale, and the spares used outlined.
#   $PYTHON_EXE eco/eco1/patch_picture.py WIRES_BEFORE WIRES_AFTER BOXES SPARES_RPT PICTURE.png
# WIRES_* come from dump_wires.tcl, BOXES from scripts/layout_picture.py dump, SPARES_RPT is eco1_spares.rpt.
import sys

import klayout.db as kdb
import klayout.lay as lay

DBU = 1000.0
MARGIN = 15.0
PALE_WIRE = 0xe4e4e4
PALE_CELL = 0xc8c8c8
ADDED = 0xd02020
REMOVED = 0x2050d0
SPARE = 0x000000


def read_wires(path):
    shapes = set()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 6:
            sys.exit(f"{path}:{number}: not a wire line: {line.strip()}")
        shapes.add((words[0], words[1], *(int(v) for v in words[2:])))
    return shapes


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: patch_picture.py WIRES_BEFORE WIRES_AFTER BOXES SPARES_RPT PICTURE.png")
    before, after = read_wires(sys.argv[1]), read_wires(sys.argv[2])
    added, removed = after - before, before - after
    if not added:
        sys.exit("no shape was added")
    spares = [line.split()[1] for line in open(sys.argv[4]) if line.startswith("spare ")]
    if not spares:
        sys.exit(f"{sys.argv[4]} names no spare")

    changed = [kdb.DBox(x1 / DBU, y1 / DBU, x2 / DBU, y2 / DBU) for _, _, x1, y1, x2, y2 in added | removed]
    window = kdb.DBox()
    for box in changed:
        window += box
    window = window.enlarged(MARGIN, MARGIN)

    layout = kdb.Layout()
    layout.dbu = 0.005
    top = layout.create_cell("patch")
    colours = [PALE_CELL, PALE_WIRE, REMOVED, ADDED, SPARE]
    layer = {colour: layout.layer(i + 1, 0) for i, colour in enumerate(colours)}

    found = set()
    for line in open(sys.argv[3]):
        words = line.split()
        if len(words) < 6 or words[0] not in ("cell", "macro"):
            continue
        box = kdb.DBox(*(float(v) for v in words[1:5]))
        if not box.overlaps(window):
            continue
        if words[5] in spares:
            found.add(words[5])
            top.shapes(layer[SPARE]).insert(box.enlarged(1.0, 1.0))
        top.shapes(layer[PALE_CELL]).insert(box)
    missing = set(spares) - found
    if missing:
        sys.exit(f"spares not found in the window: {sorted(missing)}")
    for net, name, x1, y1, x2, y2 in after & before:
        box = kdb.DBox(x1 / DBU, y1 / DBU, x2 / DBU, y2 / DBU)
        if name.startswith("Metal") and box.overlaps(window):
            top.shapes(layer[PALE_WIRE]).insert(box)
    for shapes, colour in ((removed, REMOVED), (added, ADDED)):
        for net, name, x1, y1, x2, y2 in shapes:
            top.shapes(layer[colour]).insert(kdb.DBox(x1 / DBU, y1 / DBU, x2 / DBU, y2 / DBU))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "patch"
    for colour in colours:
        props = lay.LayerPropertiesNode()
        props.source_layer_index = layer[colour]
        props.source_cellview = index
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 1 if colour == SPARE else 0
        props.width = 2 if colour == SPARE else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(window)
    width = 1000
    view.save_image(sys.argv[5], width, int(width * window.height() / window.width()))
    print(f"window {window} added {len(added)} removed {len(removed)} spares {len(found)}")


if __name__ == "__main__":
    main()
