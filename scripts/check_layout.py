"""Layout rules of scatter_fusion on any stage database (openroad -python).

Usage: openroad -no_init -exit -python scripts/check_layout.py DATABASE.odb

One line a check with PASS or FAIL and a count; the exit status is 1 on any failure.
  clock trunk layers   nets of the clock network that drive only buffers and clock gates: routed,
                       wires on Metal4 and Metal5 only (vias and short jogs at pins aside); unrouted,
                       marked as clock nets with the block's clock layer range set to Metal4 to Metal5
  padding              two free sites each side of every padded instance (filler cells only)
  reserved tracks      no wire, via, pin or fill on the reserved Metal5 tracks
  keep-out             no cell and no Metal1 to Metal3 shape in the south-east keep-out
  TopMetal2            no shape of the block on TopMetal2
"""
import bisect
import json
import os
import subprocess
import sys

import odb
import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")
TRUNK_LAYERS = ("Metal4", "Metal5")
# A lower-layer shape of a trunk net is pin access when it lies this close to one of the net's pins.
PIN_ACCESS_UM = 1.5
CLOCK_GATE_MARK = "lgcp"
FORBIDDEN_LAYER = "TopMetal2"

failures = 0


def report(name, passed, count, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}: {count} {detail}")


def read_settings():
    script = f'source {{{SETTINGS}}}\nforeach v [lsort [info vars]] {{ if {{![array exists $v]}} {{ puts "$v\\t[set $v]" }} }}\n'
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def grow(a, margin):
    return (a[0] - margin, a[1] - margin, a[2] + margin, a[3] + margin)


def via_boxes(owner):
    """(layer name, box) of each box of a via placed by a wire shape or special box."""
    via = owner.getTechVia() or (owner.getVia() if hasattr(owner, "getVia") else owner.getBlockVia())
    if via is None:
        raise RuntimeError("via without a definition")
    point = owner.getViaXY()
    x, y = (point.x(), point.y()) if hasattr(point, "x") else point
    return [(b.getTechLayer().getName(), (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y)) for b in via.getBoxes()]


def wire_shapes(net):
    """(layer name, box) of every segment and via box of a net's routed wire."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                for layer, via_box in via_boxes(shape):
                    shapes.append((layer, via_box, True))
            else:
                shapes.append((shape.getTechLayer().getName(), box(shape), False))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                shapes.extend(via_boxes(sbox))
            else:
                shapes.append((sbox.getTechLayer().getName(), box(sbox)))
    return shapes


def block_shapes(block):
    """(layer name, box, owner) of every wire, via, special wire, port pin and fill of the block."""
    for net in block.getNets():
        for layer, shape, _ in wire_shapes(net):
            yield layer, shape, net.getName()
        for layer, shape in special_shapes(net):
            yield layer, shape, net.getName()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                yield pin_box.getTechLayer().getName(), box(pin_box), "pin " + bterm.getName()
    for fill in block.getFills():
        rect = fill.getRect()
        yield fill.getTechLayer().getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), "fill"


def signal_terms(master):
    inputs = [m for m in master.getMTerms() if m.getSigType() in ("SIGNAL", "CLOCK") and m.getIoType() == "INPUT"]
    outputs = [m for m in master.getMTerms() if m.getSigType() in ("SIGNAL", "CLOCK") and m.getIoType() == "OUTPUT"]
    return inputs, outputs


def pass_through(iterm):
    """Output net of a buffer, inverter or clock gate that the clock enters at iterm; None for a sink;
    False for a cell with no output (an antenna diode), which is neither."""
    master = iterm.getInst().getMaster()
    inputs, outputs = signal_terms(master)
    if not outputs:
        return False
    if CLOCK_GATE_MARK in master.getName():
        if iterm.getMTerm().getName() != "CLK":
            return None
    elif len(inputs) != 1 or len(outputs) != 1 or master.isBlock():
        return None
    net = iterm.getInst().findITerm(outputs[0].getName()).getNet()
    return net if net is not None else False


def clock_trunks(block, clock_ports):
    trunks = []
    leaves = 0
    seen = set()
    pending = []
    for port in clock_ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            return None, f"clock port {port} missing"
        pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        loads = 0
        sinks = 0
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            following = pass_through(iterm)
            if following is False:
                continue
            loads += 1
            if following is None:
                sinks += 1
            else:
                pending.append(following)
        if sinks == 0 and loads > 0:
            trunks.append(net)
        else:
            leaves += 1
    return trunks, leaves


def check_clock_trunks(block, tech, clock_ports):
    trunks, leaves = clock_trunks(block, clock_ports)
    if trunks is None:
        report("clock trunk layers", False, 0, leaves)
        return
    if not trunks:
        report("clock trunk layers", False, 0, f"trunk nets: no clock buffer in the clock network ({leaves} leaf nets), "
               "the check needs a database after the clock tree")
        return
    dbu = tech.getDbUnitsPerMicron()
    margin = round(PIN_ACCESS_UM * dbu)
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    low, high = (levels[name] for name in TRUNK_LAYERS)
    range_ok = block.getMinLayerForClock() == low and block.getMaxLayerForClock() == high
    names = {level: name for name, level in levels.items()}
    clock_range = f"{names.get(block.getMinLayerForClock(), block.getMinLayerForClock())}-" \
                  f"{names.get(block.getMaxLayerForClock(), block.getMaxLayerForClock())}"
    trunk_layers = set(TRUNK_LAYERS)
    routed = 0
    problems = []
    for net in trunks:
        shapes = wire_shapes(net)
        if shapes:
            routed += 1
            pins = [grow(box(iterm.getBBox()), margin) for iterm in net.getITerms()]
            for bterm in net.getBTerms():
                pins.append(grow(box(bterm.getBBox()), margin))
            stray = [layer for layer, shape, _ in shapes
                     if layer not in trunk_layers and tech.findLayer(layer).getType() == "ROUTING"
                     and not any(inside(shape, pin) for pin in pins)]
            if stray:
                problems.append(f"{net.getName()} routed on {sorted(set(stray))}")
        else:
            if net.getSigType() != "CLOCK":
                problems.append(f"{net.getName()} is not marked as a clock net ({net.getSigType()})")
            elif not range_ok:
                problems.append(f"{net.getName()} unrouted with the block's clock layers {clock_range}")
    detail = f"of {len(trunks)} trunk nets break the rule ({routed} routed, clock layer range {clock_range})"
    report("clock trunk layers", not problems, len(problems), detail + ("; " + "; ".join(problems[:5]) if problems else ""))


def check_padding(block, settings):
    sites = int(settings["padding_sites"])
    minimum_pins = int(settings["padding_min_signal_pins"])
    rows = list(block.getRows())
    if not rows:
        report("padding", False, 0, "rows: the database has no rows")
        return
    site_width = rows[0].getSite().getWidth()
    reach = sites * site_width
    padded_masters = set()
    for lib in block.getDataBase().getLibs():
        for master in lib.getMasters():
            if master.getType() != "CORE":
                continue
            pins = sum(1 for m in master.getMTerms() if m.getSigType() in ("SIGNAL", "CLOCK"))
            if pins >= minimum_pins:
                padded_masters.add(master.getName())
    by_row = {}
    widest = 0
    for inst in block.getInsts():
        if not inst.isPlaced() or inst.getMaster().isBlock():
            continue
        b = box(inst.getBBox())
        widest = max(widest, b[2] - b[0])
        by_row.setdefault(b[1], []).append((b[0], b[2], inst))
    padded = 0
    problems = []
    for cells in by_row.values():
        cells.sort(key=lambda item: item[0])
        starts = [item[0] for item in cells]
        for x_low, x_high, inst in cells:
            if inst.getMaster().getName() not in padded_masters:
                continue
            padded += 1
            first = bisect.bisect_left(starts, x_low - reach - widest)
            for other_low, other_high, other in cells[first:]:
                if other_low >= x_high + reach:
                    break
                if other is inst or other.getMaster().isFiller() or other.getMaster().getName().startswith("sg13g2_fill"):
                    continue
                if other_low < x_high + reach and other_high > x_low - reach:
                    problems.append(f"{other.getName()} beside {inst.getName()}")
    if padded == 0:
        report("padding", False, 0, f"padded instances: none of the {len(padded_masters)} padded masters is placed")
        return
    report("padding", not problems, len(problems),
           f"cells inside the {sites}-site padding of {padded} padded instances" +
           ("; " + "; ".join(problems[:5]) if problems else ""))


def check_reserved_tracks(block, settings):
    layer_name = settings["reserved_track_layer"]
    die = box(block.getDieArea())
    stripes = []
    for obstruction in block.getObstructions():
        b = obstruction.getBBox()
        if b.getTechLayer() is not None and b.getTechLayer().getName() == layer_name and \
                b.xMin() <= die[0] and b.xMax() >= die[2]:
            stripes.append((b.yMin(), b.yMax()))
    if not stripes:
        report("reserved tracks", False, 0, f"reserved {layer_name} tracks found in the database")
        return
    stripes.sort()
    lows = [low for low, _ in stripes]
    problems = []
    for layer, shape, owner in block_shapes(block):
        if layer != layer_name:
            continue
        index = bisect.bisect_left(lows, shape[3])
        for low, high in stripes[max(0, index - 2):index]:
            if low < shape[3] and shape[1] < high:
                problems.append(f"{owner} at y {shape[1]}")
                break
    report("reserved tracks", not problems, len(problems),
           f"shapes on {len(stripes)} reserved {layer_name} tracks" + ("; " + "; ".join(problems[:5]) if problems else ""))


def check_keepout(block, settings, dbu):
    size = round(float(settings["keepout_size"]) * dbu)
    layers = set(settings["keepout_layers"].split())
    core = box(block.getCoreArea())
    keepout = (core[2] - size, core[1], core[2], core[1] + size)
    cells = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(box(inst.getBBox()), keepout)]
    shapes = [f"{owner} {layer}" for layer, shape, owner in block_shapes(block)
              if layer in layers and overlaps(shape, keepout)]
    problems = cells + shapes
    report("keep-out", not problems, len(problems),
           f"cells or {'/'.join(sorted(layers))} shapes in the {settings['keepout_size']} um keep-out "
           f"({len(cells)} cells, {len(shapes)} shapes)" + ("; " + "; ".join(problems[:5]) if problems else ""))


def check_top_metal(block):
    problems = [owner for layer, _, owner in block_shapes(block) if layer == FORBIDDEN_LAYER]
    masters = {}
    for inst in block.getInsts():
        masters.setdefault(inst.getMaster().getName(), inst.getMaster())
    for name, master in masters.items():
        layers = [o.getTechLayer() for o in master.getObstructions()]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                layers += [g.getTechLayer() for g in mpin.getGeometry()]
        if any(layer is not None and layer.getName() == FORBIDDEN_LAYER for layer in layers):
            problems.append(f"master {name}")
    report(FORBIDDEN_LAYER, not problems, len(problems),
           f"shapes of the block on {FORBIDDEN_LAYER}" + ("; " + "; ".join(problems[:5]) if problems else ""))


def main():
    if len(sys.argv) != 2:
        print("usage: check_layout.py DATABASE.odb")
        return 2
    if not os.path.isfile(sys.argv[1]):
        print(f"FAIL database {sys.argv[1]} not found")
        return 1
    settings = read_settings()
    clock_ports = [clock["port"] for clock in json.load(open(os.path.join(ROOT, "design.json")))["clocks"]]
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    db_tech = block.getTech()
    print(f"database {sys.argv[1]}")
    check_clock_trunks(block, db_tech, clock_ports)
    check_padding(block, settings)
    check_reserved_tracks(block, settings)
    check_keepout(block, settings, db_tech.getDbUnitsPerMicron())
    check_top_metal(block)
    print(f"{failures} of 5 checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
