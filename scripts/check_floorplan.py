# Floorplan rules of scatter_fusion, checked on a placed database (openroad -python).
# Usage: openroad -no_init -exit -python scripts/check_floorplan.py PLACED.odb
# SF_BUILD names the build folder that holds reports/1_synth_area.rpt.
import os
import re
import subprocess
import sys

import odb
import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")

results = []


def check(name, passed, detail=""):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


def read_settings():
    script = f'source {{{SETTINGS}}}\nforeach v [lsort [info vars]] {{ if {{![array exists $v]}} {{ puts "$v\\t[set $v]" }} }}\n'
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        key, _, value = line.partition("\t")
        settings[key] = value
    return settings


def number(settings, key):
    return float(settings[key])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py PLACED.odb")
        return 2
    settings = read_settings()
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    db_tech = block.getTech()
    dbu = db_tech.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_box = box_of(core)
    core_w = core.dx() / dbu
    core_h = core.dy() / dbu
    insts = list(block.getInsts())
    macros = [i for i in insts if i.getMaster().isBlock()]

    # Utilization at the floorplan: synthesized cells and macros over the core
    area_file = os.path.join(os.environ.get("SF_BUILD", os.path.join(ROOT, "build", "flow")), "reports", "1_synth_area.rpt")
    synth = dict(line.split()[:2] for line in open(area_file) if line.strip())
    macro_area = sum(m.getMaster().getWidth() * m.getMaster().getHeight() for m in macros) / dbu / dbu
    utilization = 100.0 * (float(synth["std_cell_area_um2"]) + macro_area) / (core_w * core_h)
    target = 100.0 * number(settings, "core_utilization")
    check("utilization", abs(utilization - target) <= 1.0, f"{utilization:.2f}% against {target:.0f}% +/- 1")

    aspect = core_w / core_h
    check("aspect", abs(aspect - number(settings, "core_aspect")) <= 0.02, f"{aspect:.4f} ({core_w:.2f} x {core_h:.2f} um)")

    # Macros on the grid, inside the core, apart
    grid = db_tech.getManufacturingGrid()
    problems = []
    for m in macros:
        x, y = m.getLocation()
        b = box_of(m.getBBox())
        if x % grid or y % grid:
            problems.append(f"{m.getName()} off grid")
        if b[0] < core_box[0] or b[1] < core_box[1] or b[2] > core_box[2] or b[3] > core_box[3]:
            problems.append(f"{m.getName()} outside the core")
        for other in macros:
            if other is not m and other.getName() > m.getName() and overlaps(b, box_of(other.getBBox())):
                problems.append(f"{m.getName()} overlaps {other.getName()}")
    check("macros legal", not problems and len(macros) == 9, "; ".join(problems) or f"{len(macros)} macros")

    # Keep-out: no cells, no Metal1 to Metal3 supply shapes or pins, blockage and obstructions present.
    # Signal wiring exists only after routing and is not looked at here.
    size = round(number(settings, "keepout_size") * dbu)
    keepout = (core_box[2] - size, core_box[1], core_box[2], core_box[1] + size)
    keepout_layers = settings["keepout_layers"].split()
    cells_inside = [i.getName() for i in insts if i.isPlaced() and overlaps(box_of(i.getBBox()), keepout)]
    check("keep-out free of cells", not cells_inside, ", ".join(cells_inside[:5]))
    shapes_inside = []
    for net in block.getNets():
        for swire in net.getSWires():
            for s in swire.getWires():
                layer = s.getTechLayer() if not s.isVia() else None
                if layer is not None and layer.getName() in keepout_layers and overlaps(box_of(s), keepout):
                    shapes_inside.append(f"{net.getName()} {layer.getName()}")
    # Supply pins are the TopMetal1 straps, which may cross the keep-out above Metal3.
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for s in bpin.getBoxes():
                if overlaps(box_of(s), keepout) and (not supply or s.getTechLayer().getName() in keepout_layers):
                    shapes_inside.append("pin " + bterm.getName())
    rows_inside = [r.getName() for r in block.getRows() if overlaps(box_of(r.getBBox()), keepout)]
    check("keep-out free of Metal1 to Metal3 shapes and pins", not shapes_inside, ", ".join(shapes_inside[:5]))
    check("keep-out free of rows", not rows_inside, ", ".join(rows_inside[:5]))
    covered = {layer: False for layer in keepout_layers}
    for obstruction in block.getObstructions():
        b = obstruction.getBBox()
        layer = b.getTechLayer().getName()
        if layer in covered and box_of(b)[0] <= keepout[0] and box_of(b)[1] <= keepout[1] and box_of(b)[2] >= keepout[2] and box_of(b)[3] >= keepout[3]:
            covered[layer] = True
    check("keep-out routing obstructions", all(covered.values()), str(covered))
    hard = any(not b.isSoft() and box_of(b.getBBox())[0] <= keepout[0] and box_of(b.getBBox())[3] >= keepout[3]
               and box_of(b.getBBox())[2] >= keepout[2] and box_of(b.getBBox())[1] <= keepout[1] for b in block.getBlockages())
    check("keep-out placement blockage", hard)

    # Pin sides
    middle = (die.xMin() + die.xMax()) / 2
    side_errors = []
    clk_x = None
    positions = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins:
            side_errors.append(f"{name} unplaced")
            continue
        b = pins[0].getBBox()
        x, y = (b.xMin() + b.xMax()) / 2, (b.yMin() + b.yMax()) / 2
        positions[name] = (x, y)
        if b.xMin() <= die.xMin():
            side = "west"
        elif b.xMax() >= die.xMax():
            side = "east"
        elif b.yMax() >= die.yMax():
            side = "north"
        else:
            side = "south"
        want = "west" if re.match(r"ch\d_", name) else "east" if name.startswith("defect_") else "north"
        if side != want:
            side_errors.append(f"{name} on {side}")
    check("pin sides", not side_errors, ", ".join(side_errors[:8]))
    order_errors = []
    if "clk" in positions and "rst_n" in positions:
        clk_x = positions["clk"][0]
        if abs(clk_x - middle) > 0.05 * die.dx() or abs(positions["rst_n"][0] - middle) > 0.05 * die.dx():
            order_errors.append("clk or rst_n away from the middle of the north edge")
        for name, (x, y) in positions.items():
            if name.startswith("s_axi_") and x <= clk_x:
                order_errors.append(f"{name} west of clk")
            if name.startswith("scan_") and x >= clk_x:
                order_errors.append(f"{name} east of clk")
    else:
        order_errors.append("clk or rst_n missing")
    check("north pin order", not order_errors, ", ".join(order_errors[:8]))

    # Macro orientations and the channel pins in front of their pair
    def by_master(name):
        return sorted((m for m in macros if m.getMaster().getName() == name), key=lambda m: m.getBBox().yMin())

    orient_errors = []
    row_height = next(iter(block.getRows())).getSite().getHeight()
    lines = by_master(settings["delay_line_master"])
    column_x = min((m.getBBox().xMin() for m in lines), default=0)
    column = [m for m in lines if m.getBBox().xMin() == column_x]
    north = [m for m in lines if m.getBBox().xMin() != column_x]
    if len(lines) != 6 or len(column) % 2:
        orient_errors.append(f"{len(lines)} delay-line macros, {len(column)} in the column")
    for k in range(0, len(column) - 1, 2):
        lower, upper = column[k], column[k + 1]
        if lower.getOrient() != "MX" or upper.getOrient() != "R0":
            orient_errors.append(f"pair {k // 2} is {lower.getOrient()}/{upper.getOrient()}")
        channel = (lower.getBBox().yMax(), upper.getBBox().yMin())
        for name, (x, y) in positions.items():
            match = re.match(r"ch(\d)_", name)
            if match and int(match.group(1)) // 2 == k // 2 and not channel[0] <= y <= channel[1]:
                orient_errors.append(f"{name} outside pair {k // 2}'s channel")
    for m in north:
        if m.getOrient() != "R0" or m.getBBox().yMax() != core.yMax():
            orient_errors.append(f"{m.getName()} not R0 on the north edge")
    calibration = by_master(settings["calibration_master"])
    for m in calibration:
        b = m.getBBox()
        if m.getOrient() != "R0" or core.xMax() - b.xMax() > row_height or core.yMax() - b.yMax() > row_height:
            orient_errors.append(f"{m.getName()} not R0 in the north-east corner")
    fifos = by_master(settings["fifo_master"])
    if len(fifos) != 2 or fifos[0].getOrient() != "MX" or fifos[1].getOrient() != "R0":
        orient_errors.append("FIFO pair is not MX below R0")
    for m in fifos:
        if core.xMax() - m.getBBox().xMax() > row_height or m.getBBox().yMin() < keepout[3]:
            orient_errors.append(f"{m.getName()} not on the east edge above the keep-out")
    check("macro orientations", not orient_errors, ", ".join(orient_errors[:8]))

    # Padding: padded masters from the library, and placed space on both sides
    min_pins = int(number(settings, "padding_min_signal_pins"))
    sites = int(number(settings, "padding_sites"))
    padded = set()
    for lib in block.getDataBase().getLibs():
        for master in lib.getMasters():
            if master.getType() == "CORE":
                count = sum(1 for t in master.getMTerms() if t.getSigType() in ("SIGNAL", "CLOCK"))
                if count >= min_pins:
                    padded.add(master.getName())
    site_width = next(iter(block.getRows())).getSite().getWidth()
    rows = {}
    for inst in insts:
        if inst.getMaster().isBlock() or not inst.isPlaced() or inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        b = inst.getBBox()
        rows.setdefault(b.yMin(), []).append((b.xMin(), b.xMax(), inst))
    padding_errors = []
    checked = 0
    for cells in rows.values():
        cells.sort(key=lambda c: c[0])
        for k, (x0, x1, inst) in enumerate(cells):
            if inst.getMaster().getName() not in padded:
                continue
            checked += 1
            if k > 0 and x0 - cells[k - 1][1] < sites * site_width:
                padding_errors.append(f"{inst.getName()} left")
            if k + 1 < len(cells) and cells[k + 1][0] - x1 < sites * site_width:
                padding_errors.append(f"{inst.getName()} right")
    check("padding", checked > 0 and not padding_errors,
          f"{checked} padded cells of {len(padded)} masters, {len(padding_errors)} short: " + ", ".join(padding_errors[:5]))

    # Reserved Metal5 tracks between straps
    layer = db_tech.findLayer(settings["reserved_track_layer"])
    step = int(number(settings, "reserved_track_step"))
    spans = sorted({(s.yMin(), s.yMax()) for name in ("VDD", "VSS") if block.findNet(name)
                    for sw in block.findNet(name).getSWires() for s in sw.getWires()
                    if not s.isVia() and s.getTechLayer().getName() == layer.getName()})
    # The routing tracks on Metal5 lie midway between free tracks, so the reservation is checked
    # against the cell grid's track pitch from the die's origin, as the floorplan made the tracks.
    pitch = round(number(settings, "track_pitch_y") * dbu)
    track_ys = list(range(pitch, die.yMax(), pitch))
    half = layer.getWidth() // 2
    spacing = layer.getSpacing()
    obstructed = {}
    for obstruction in block.getObstructions():
        b = obstruction.getBBox()
        if b.getTechLayer().getName() == layer.getName() and b.xMin() <= die.xMin() and b.xMax() >= die.xMax():
            obstructed[(b.yMin() + b.yMax()) // 2] = True
    expected = []
    for (_, top), (bottom, _) in zip(spans, spans[1:]):
        inside = [y for y in track_ys if top + spacing + half <= y <= bottom - spacing - half]
        expected += inside[step - 1::step]
    missing = [y for y in expected if y not in obstructed]
    check("reserved Metal5 tracks", len(spans) >= 2 and expected and not missing,
          f"{len(spans)} straps, {len(expected)} tracks expected, {len(missing)} missing")

    # Routing layers
    max_layer = block.getMaxRoutingLayer()
    top_metal1 = db_tech.findLayer(settings["max_routing_layer"]).getRoutingLevel()
    on_top2 = []
    for net in block.getNets():
        for swire in net.getSWires():
            for s in swire.getWires():
                if not s.isVia() and s.getTechLayer().getName() == "TopMetal2":
                    on_top2.append(net.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            on_top2 += [bterm.getName() for s in bpin.getBoxes() if s.getTechLayer().getName() == "TopMetal2"]
    on_top2 += ["obstruction" for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == "TopMetal2"]
    check("routing layers", max_layer == top_metal1 and not on_top2,
          f"max routing level {max_layer} (TopMetal1 is {top_metal1}), TopMetal2 shapes {len(on_top2)}")

    # Scan: every flip-flop a scan flip-flop
    plain = [i.getName() for i in insts if re.match(r"sg13g2_df", i.getMaster().getName())]
    scan = sum(1 for i in insts if i.getMaster().getName().startswith("sg13g2_sdf"))
    check("scan flops", scan > 0 and not plain, f"{scan} scan flops, {len(plain)} plain: " + ", ".join(plain[:5]))

    failed = sum(1 for _, ok in results if not ok)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
