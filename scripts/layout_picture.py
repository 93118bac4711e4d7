# Layout picture of a database: macros, keep-out, and cells coloured by unit, or the spare cells alone.
#   openroad -no_init -exit -python scripts/layout_picture.py dump DB.odb BOXES.txt
#   $PYTHON_EXE scripts/layout_picture.py render BOXES.txt PICTURE.png
#   $PYTHON_EXE scripts/layout_picture.py spares BOXES.txt PICTURE.png
import sys

UNITS = [
    ("u_channel_", 0x3b7dd8),
    ("u_merge_tree", 0xe0a030),
    ("u_match_queue", 0xd04040),
    ("u_defect_sizer", 0x40a040),
    ("u_output_fifo", 0x9050c0),
    ("u_control_registers", 0x20a0a0),
    ("u_axi_lite_slave", 0x20a0a0),
    ("u_core_reset", 0x20a0a0),
    ("u_axi_reset", 0x20a0a0),
    ("u_slot_timer", 0xe0a030),
]
OTHER = 0xa0a0a0
MACRO = 0x404040
KEEPOUT = 0xf0e060
PALE = 0xdcdcdc
SPARE = 0xd02020
# Spare cells are drawn this much larger on each side, in um, so that a cluster shows at picture scale
SPARE_GROW = 3.0


def dump(database, out_path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    rows = []
    die = block.getDieArea()
    rows.append(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft():
            rows.append(f"keepout {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith("sg13g2_fill"):
            continue
        box = inst.getBBox()
        kind = "macro" if master.isBlock() else "cell"
        rows.append(f"{kind} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale} {inst.getName()}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(rows) + "\n")


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def render(boxes_path, picture_path, width=900, spares=False):
    import klayout.db as kdb
    import klayout.lay as lay
    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("block")
    layers = {}
    die = None

    def layer_for(colour):
        if colour not in layers:
            layers[colour] = layout.layer(len(layers) + 1, 0)
        return layers[colour]

    for line in open(boxes_path):
        words = line.split()
        if not words:
            continue
        kind, coords = words[0], [float(value) for value in words[1:5]]
        box = kdb.DBox(*coords)
        if kind == "die":
            die = box
            continue
        if kind == "keepout":
            colour = KEEPOUT
        elif kind == "macro":
            colour = MACRO
        elif spares and words[5].startswith("spare_"):
            colour = SPARE
            box = box.enlarged(SPARE_GROW, SPARE_GROW)
        else:
            colour = PALE if spares else colour_of(words[5])
        top.shapes(layer_for(colour)).insert(box)
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(die)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "block"
    order = [PALE, KEEPOUT, MACRO, OTHER] + [colour for _, colour in UNITS] + [SPARE]
    for colour in sorted(layers, key=lambda value: order.index(value) if value in order else 99):
        props = lay.LayerPropertiesNode()
        props.source = f"{layers[colour] + 1}/0@{index + 1}"
        props.source_layer_index = layers[colour]
        props.source_cellview = index
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source_layer_index = outline
    props.source_cellview = index
    props.frame_color = 0x000000
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(die.enlarged(20, 20))
    height = int(width * die.height() / die.width())
    view.save_image(picture_path, width, height)


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("dump", "render", "spares"):
        sys.exit("usage: layout_picture.py dump DB.odb BOXES.txt | render BOXES.txt PICTURE.png | spares BOXES.txt PICTURE.png")
    if sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
    else:
        render(sys.argv[2], sys.argv[3], spares=sys.argv[1] == "spares")
