"""Metal fill shapes for a routed database, and the checks of the fill that a database holds.

    openroad -no_init -python fill_shapes.py generate DB.odb SHAPES.txt RULES ROUTED.def QUIET.txt
    openroad -no_init -python fill_shapes.py check DB.odb REPORT.rpt RULES ROUTED.def QUIET.txt

RULES is a list of 'LAYER SPACE_TO_DRAWN SPACE MIN_WIDTH MAX_WIDTH PITCH' entries in um, separated by
commas. Free space is taken from the database: wires, vias, special nets, pins, instance pins and
obstructions, block obstructions (the reserved tracks and the keep-out), placement blockages and macro
outlines. Each fill rectangle lies in a cell of at most PITCH, so that open areas get a moderate
pattern and slivers between wires are filled to the rules' limits.

The database's wire iterator leaves out the detailed router's patch rectangles (RECT in the wire
encoding), so those are read from ROUTED.def, the same block written as DEF. QUIET.txt gives a quiet
distance in um on its first line and then one net a line (the clock nets and the nets of paths with
little setup slack). No fill lies within that distance of those nets' wires on their own layer or on
the routing layers next to it, so that the fill adds little capacitance where timing is tight.
"""

import bisect
import re
import sys
import time

import klayout.db as kdb
import odb

WINDOW = 800.0
WINDOW_STEP = 400.0
# Density limits of the kit's density deck: global minimum and maximum, window minimum and maximum
DENSITY_LIMITS = {
    "Metal1": (0.35, 0.60, 0.25, 0.75), "Metal2": (0.35, 0.60, 0.25, 0.75),
    "Metal3": (0.35, 0.60, 0.25, 0.75), "Metal4": (0.35, 0.60, 0.25, 0.75),
    "Metal5": (0.35, 0.60, 0.25, 0.75), "TopMetal1": (0.25, 0.70, None, None),
}
PATCH = re.compile(r"(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
ORIENT = {
    "R0": kdb.Trans.R0, "R90": kdb.Trans.R90, "R180": kdb.Trans.R180, "R270": kdb.Trans.R270,
    "MX": kdb.Trans.M0, "MY": kdb.Trans.M90, "MXR90": kdb.Trans.M45, "MYR90": kdb.Trans.M135,
}


def log(message, start=[time.time()]):
    print("[%6.1fs] %s" % (time.time() - start[0], message), flush=True)


def parse_rules(text):
    rules = {}
    for entry in text.split(","):
        fields = entry.split()
        if len(fields) != 6:
            sys.exit("bad fill rule entry '%s'" % entry)
        rules[fields[0]] = dict(zip(("space_drawn", "space", "min_width", "max_width", "pitch"),
                                    map(float, fields[1:])))
    return rules


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def add_via(regions, via, x, y):
    for via_box in via.getBoxes():
        layer = via_box.getTechLayer()
        if layer is not None and layer.getName() in regions:
            regions[layer.getName()].insert(box(via_box).moved(x, y))


class Design:
    """Drawn shapes and exclusions of one block, per routing layer, in database units."""

    def __init__(self, path, def_path, quiet_path):
        self.def_path = def_path
        self.quiet_path = quiet_path
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.grid = self.tech.getManufacturingGrid() or 1
        self.scale = self.block.getDbUnitsPerMicron()
        self.die = box(self.block.getDieArea())
        self.routing = [layer.getName() for layer in self.tech.getLayers() if layer.getType() == "ROUTING"]
        log("read %s" % path)

    def um(self, value):
        return int(round(value * self.scale))

    def drawn(self):
        regions = {name: kdb.Region() for name in self.routing}
        # Signal wires and their vias
        itr, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        for net in self.block.getNets():
            wire = net.getWire()
            if wire is not None:
                itr.begin(wire)
                while itr.getNextPath(path):
                    while itr.getNextShape(shape):
                        s = shape.shape
                        if s.isVia():
                            add_via(regions, s.getTechVia() or s.getVia(), shape.point.x(), shape.point.y())
                        elif s.getTechLayer().getName() in regions:
                            regions[s.getTechLayer().getName()].insert(kdb.Box(s.xMin(), s.yMin(), s.xMax(), s.yMax()))
            # Special nets
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        x, y = sbox.getViaXY()
                        add_via(regions, sbox.getTechVia() or sbox.getBlockVia(), x, y)
                    elif sbox.getTechLayer().getName() in regions:
                        regions[sbox.getTechLayer().getName()].insert(box(sbox))
        log("wires read")
        patches = self.patches()
        for name, boxes in patches.items():
            if name in regions:
                for b in boxes:
                    regions[name].insert(b)
        log("%d patch rectangles read from %s" % (sum(len(b) for b in patches.values()), self.def_path))
        # Block pins
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for pin_box in bpin.getBoxes():
                    if pin_box.getTechLayer().getName() in regions:
                        regions[pin_box.getTechLayer().getName()].insert(box(pin_box))
        # Instance pins and obstructions, one cell per master
        layout = kdb.Layout()
        layout.dbu = 1.0 / self.scale
        top = layout.create_cell("TOP")
        indexes = {name: layout.layer(number, 0) for number, name in enumerate(self.routing)}
        cells = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getName() not in cells:
                cell = layout.create_cell(master.getName())
                geometry = list(master.getObstructions())
                for mterm in master.getMTerms():
                    for mpin in mterm.getMPins():
                        geometry += list(mpin.getGeometry())
                for item in geometry:
                    if item.isVia():
                        continue
                    layer = item.getTechLayer()
                    if layer is not None and layer.getName() in indexes:
                        cell.shapes(indexes[layer.getName()]).insert(box(item))
                cells[master.getName()] = cell.cell_index()
            trans = inst.getTransform()
            offset = trans.getOffset()
            top.insert(kdb.CellInstArray(cells[master.getName()],
                                         kdb.Trans(ORIENT[trans.getOrient()], *offset)))
        for name, index in indexes.items():
            regions[name].insert(kdb.Region(top.begin_shapes_rec(index)))
        self.check_transforms(layout, top, cells)
        # Block obstructions: the reserved tracks, the keep-out layers and routing obstructions
        self.obstructions = {name: kdb.Region() for name in self.routing}
        for obstruction in self.block.getObstructions():
            ob = obstruction.getBBox()
            if ob.getTechLayer() is not None and ob.getTechLayer().getName() in regions:
                regions[ob.getTechLayer().getName()].insert(box(ob))
                self.obstructions[ob.getTechLayer().getName()].insert(box(ob))
        log("instances and obstructions read")
        return regions

    def patches(self):
        """Patch rectangles of the routed nets, from the NETS section of the DEF."""
        boxes = {}
        in_nets = False
        found_nets = False
        with open(self.def_path) as handle:
            for line in handle:
                if line.startswith("NETS "):
                    in_nets = found_nets = True
                    continue
                if line.startswith("END NETS"):
                    in_nets = False
                    continue
                if not in_nets or "RECT" not in line:
                    continue
                match = PATCH.search(line)
                if match is None:
                    sys.exit("unreadable patch line in %s: %s" % (self.def_path, line.strip()))
                layer = match.group(1)
                x, y, x1, y1, x2, y2 = map(int, match.groups()[1:])
                boxes.setdefault(layer, []).append(kdb.Box(x + x1, y + y1, x + x2, y + y2))
        if not found_nets:
            sys.exit("no NETS section in %s" % self.def_path)
        return boxes

    def quiet(self):
        """Exclusion around the quiet nets per layer: their wires on the layer and on its neighbours."""
        with open(self.quiet_path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        if not lines:
            sys.exit("empty quiet net file %s" % self.quiet_path)
        distance = self.um(float(lines[0]))
        shapes = {name: kdb.Region() for name in self.routing}
        missing = 0
        itr, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        for net_name in lines[1:]:
            net = self.block.findNet(net_name)
            if net is None:
                missing += 1
                continue
            wire = net.getWire()
            if wire is None:
                continue
            itr.begin(wire)
            while itr.getNextPath(path):
                while itr.getNextShape(shape):
                    s = shape.shape
                    if not s.isVia() and s.getTechLayer().getName() in shapes:
                        shapes[s.getTechLayer().getName()].insert(kdb.Box(s.xMin(), s.yMin(), s.xMax(), s.yMax()))
        if missing:
            sys.exit("%d quiet nets not in the database" % missing)
        zones = {}
        for index, name in enumerate(self.routing):
            zone = kdb.Region()
            for neighbour in self.routing[max(0, index - 1):index + 2]:
                zone += shapes[neighbour]
            zones[name] = zone.merged().sized(distance)
        log("quiet zones of %d nets, %.2f um" % (len(lines) - 1, distance / self.scale))
        return zones

    def check_transforms(self, layout, top, cells):
        # A master's outline placed by the transform must give the instance's box.
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if not master.isBlock():
                continue
            trans = inst.getTransform()
            offset = trans.getOffset()
            outline = kdb.Box(0, 0, master.getWidth(), master.getHeight())
            placed = kdb.Trans(ORIENT[trans.getOrient()], *offset) * outline
            if placed != box(inst.getBBox()):
                sys.exit("instance %s: transform gives %s, database box %s" % (inst.getName(), placed, box(inst.getBBox())))

    def exclusions(self):
        """Keep-outs for every layer: placement blockages and macro outlines."""
        keepout, macros = kdb.Region(), kdb.Region()
        for blockage in self.block.getBlockages():
            keepout.insert(box(blockage.getBBox()))
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock():
                macros.insert(box(inst.getBBox()))
        return keepout, macros


def snap_down(value, grid):
    return (value // grid) * grid


def split(lo, hi, pitch, space, min_width, max_width, grid):
    """Fill spans in [lo, hi]: cells of about pitch, each holding one shape of min_width to max_width."""
    count = max(1, min(-(-(hi - lo) // pitch), (hi - lo) // (min_width + space + grid)))
    edges = [lo + snap_down((hi - lo) * i // count, grid) for i in range(count)] + [hi]
    spans = []
    for a, b in zip(edges[:-1], edges[1:]):
        margin = max(space // 2, snap_down((b - a - max_width) // 2, grid))
        spans.append((a + margin, min(b - margin, a + margin + max_width)))
    return spans


def fill_layer(design, name, rule, drawn, keepout, macros, quiet):
    um = design.um
    grid = design.grid
    half = -(-um(rule["space"]) // (2 * grid)) * grid
    inner = um(rule["space_drawn"]) - half
    # Fill cells own half the fill space on each side, so that touching cells give spaced shapes.
    free = kdb.Region(design.die.enlarged(-inner, -inner))
    free -= drawn.sized(inner)
    free -= (keepout + macros).sized(inner)
    free -= quiet
    cell_min = um(rule["min_width"]) + 2 * half
    opening = cell_min // 2
    free = free.sized(-opening).sized(opening)
    direction = design.tech.findLayer(name).getDirection()
    modes = [kdb.Polygon.TD_vtrapezoids, kdb.Polygon.TD_htrapezoids] if direction == "VERTICAL" else \
        [kdb.Polygon.TD_htrapezoids, kdb.Polygon.TD_vtrapezoids]
    shapes = []
    pitch = um(rule["pitch"])
    min_width = um(rule["min_width"])
    max_width = um(rule["max_width"])
    for mode in modes:
        used = kdb.Region()
        # Sizing leaves overlapping polygons, so the pieces come from the merged region.
        for polygon in free.merged().each():
            for piece in polygon.decompose_trapezoids(mode):
                b = piece.bbox()
                if piece.num_points() != 4 or piece.area() != b.area():
                    continue
                if b.width() < cell_min or b.height() < cell_min:
                    continue
                used.insert(b)
                for x1, x2 in split(b.left, b.right, pitch, 2 * half, min_width, max_width, grid):
                    for y1, y2 in split(b.bottom, b.top, pitch, 2 * half, min_width, max_width, grid):
                        shapes.append((x1, y1, x2, y2))
        free = (free - used).sized(-opening).sized(opening)
    return shapes


def generate(design, rules, out_path):
    drawn = design.drawn()
    keepout, macros = design.exclusions()
    quiet = design.quiet()
    with open(out_path, "w") as out:
        for name, rule in rules.items():
            shapes = fill_layer(design, name, rule, drawn[name], keepout, macros, quiet[name])
            for x1, y1, x2, y2 in shapes:
                out.write("%s %d %d %d %d\n" % (name, x1, y1, x2, y2))
            log("%s: %d fill shapes" % (name, len(shapes)))


def window_densities(material, die, scale):
    """Worst window density on the kit's grid of 800 um windows at 400 um steps, with edge windows."""
    size, step = int(WINDOW * scale), int(WINDOW_STEP * scale)
    xs = [die.left + i * step for i in range(max(1, (die.width() - size) // step + 1))]
    ys = [die.bottom + i * step for i in range(max(1, (die.height() - size) // step + 1))]
    if xs[-1] + size < die.right:
        xs.append(die.right - size)
    if ys[-1] + size < die.top:
        ys.append(die.top - size)
    # Material area per tile between the window edges, each polygon taken once
    cuts_x = sorted(set(xs + [x + size for x in xs] + [die.left, die.right]))
    cuts_y = sorted(set(ys + [y + size for y in ys] + [die.bottom, die.top]))
    tiles = {}
    for polygon in material.each():
        b = polygon.bbox()
        i = bisect.bisect_right(cuts_x, b.left) - 1
        j = bisect.bisect_right(cuts_y, b.bottom) - 1
        if i + 1 < len(cuts_x) and j + 1 < len(cuts_y) and b.right <= cuts_x[i + 1] and b.top <= cuts_y[j + 1]:
            tiles[(i, j)] = tiles.get((i, j), 0) + polygon.area()
            continue
        single = kdb.Region(polygon)
        for i in range(len(cuts_x) - 1):
            for j in range(len(cuts_y) - 1):
                tile = kdb.Box(cuts_x[i], cuts_y[j], cuts_x[i + 1], cuts_y[j + 1])
                if tile.overlaps(b):
                    tiles[(i, j)] = tiles.get((i, j), 0) + (single & kdb.Region(tile)).area()
    worst = None
    for x in xs:
        for y in ys:
            window = kdb.Box(x, y, min(x + size, die.right), min(y + size, die.top))
            area = sum(value for (i, j), value in tiles.items()
                       if cuts_x[i] >= window.left and cuts_x[i + 1] <= window.right
                       and cuts_y[j] >= window.bottom and cuts_y[j + 1] <= window.top)
            ratio = area / window.area()
            if worst is None or ratio < worst[0]:
                worst = (ratio, window)
    return worst


def check(design, rules, report_path):
    um = design.um
    drawn = design.drawn()
    keepout, macros = design.exclusions()
    quiet = design.quiet()
    fills = {}
    misplaced = 0
    off_grid = 0
    for fill in design.block.getFills():
        layer = fill.getTechLayer().getName()
        rect = box(fill.getRect())
        if layer not in rules:
            misplaced += 1
            continue
        if any(value % design.grid for value in (rect.left, rect.bottom, rect.right, rect.top)):
            off_grid += 1
        fills.setdefault(layer, []).append(rect)
    die_area = design.die.area()
    lines = ["fill_layers %s" % " ".join(rules), "fill_on_other_layers %d" % misplaced, "fill_off_grid %d" % off_grid]
    violations = misplaced + off_grid
    table = []
    for name, rule in rules.items():
        boxes = fills.get(name, [])
        region = kdb.Region()
        for rect in boxes:
            region.insert(rect)
        counts = {}
        log("%s: %d fill shapes read" % (name, len(boxes)))
        counts["narrow"] = sum(1 for r in boxes if min(r.width(), r.height()) < um(rule["min_width"]))
        counts["wide"] = sum(1 for r in boxes if max(r.width(), r.height()) > um(rule["max_width"]))
        # Fill shapes that touch or overlap merge into fewer polygons.
        counts["merged"] = len(boxes) - region.merged().count()
        counts["space"] = region.space_check(um(rule["space"])).count()
        counts["isolated"] = region.isolated_check(um(rule["space"])).count()
        counts["to_drawn"] = region.separation_check(drawn[name], um(rule["space_drawn"])).count() + \
            region.interacting(drawn[name]).count()
        counts["keepout"] = region.interacting(keepout).count()
        counts["macro"] = region.interacting(macros).count()
        counts["quiet"] = region.overlapping(quiet[name]).count()
        counts["outside_die"] = region.not_inside(kdb.Region(design.die)).count()
        obstruction_space = design.tech.findLayer(name).getSpacing()
        counts["near_obstruction"] = region.interacting(design.obstructions[name].sized(obstruction_space)).count()
        violations += sum(counts.values())
        log("%s: rules checked" % name)
        drawn_merged = drawn[name].merged()
        drawn_area = drawn_merged.area()
        material = (drawn_merged + region).merged()
        total = material.area()
        fill_area = region.area()
        worst, window = window_densities(material, design.die, design.scale)
        table.append((name, len(boxes), fill_area / um(1) ** 2, drawn_area / die_area, total / die_area, worst, window))
        lines.append("%s %s" % (name, " ".join("%s %d" % item for item in counts.items())))
        log("%s checked: %s" % (name, counts))
    top_fill = sum(1 for f in design.block.getFills() if f.getTechLayer().getName() == "TopMetal2")
    lines.append("fill_on_TopMetal2 %d" % top_fill)
    violations += top_fill
    lines.append("")
    lines.append("%-10s %9s %12s %9s %9s %12s  %s" % ("layer", "shapes", "area_um2", "drawn_%", "total_%", "worst_win_%", "worst_window_um"))
    for name, count, area, before, after, worst, window in table:
        lines.append("%-10s %9d %12.1f %9.2f %9.2f %12.2f  %.1f %.1f %.1f %.1f" % (
            name, count, area, 100 * before, 100 * after, 100 * worst,
            window.left / um(1), window.bottom / um(1), window.right / um(1), window.top / um(1)))
    lines.append("")
    lines.append("Densities count instance pins and obstructions from the abstracts, so that SRAM outlines read denser")
    lines.append("than their layout; the kit's density deck on the GDS is the measure.")
    lines.append("violations %d" % violations)
    with open(report_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return violations


def main():
    if len(sys.argv) != 7 or sys.argv[1] not in ("generate", "check"):
        sys.exit(__doc__)
    mode, db_path, out_path, rule_text, def_path, quiet_path = sys.argv[1:]
    rules = parse_rules(rule_text)
    design = Design(db_path, def_path, quiet_path)
    if mode == "generate":
        generate(design, rules, out_path)
    elif check(design, rules, out_path) > 0:
        sys.exit("fill check found violations, see %s" % out_path)


if __name__ == "__main__":
    main()
