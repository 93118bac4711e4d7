"""The LEF abstract of scatter_fusion against its routed database (openroad -python).

Usage: openroad -no_init -exit -python scripts/check_abstract.py ABSTRACT.lef DATABASE.odb

One line a check with PASS or FAIL and a count; the exit status is 1 on any failure.
  outline          SIZE and ORIGIN give the die
  signal pins      each terminal of the block is a pin of the same direction, with its shapes on the
                   same layer and die edge as in the database, and the abstract has no other signal pin
  supply pins      VDD and VSS are pins on TopMetal1 whose shapes are the TopMetal1 straps of their net
  keep-out         no Metal1 to Metal3 obstruction or pin in the south-east keep-out
  reserved tracks  no obstruction or pin over a reserved Metal5 track
  TopMetal2        no shape on TopMetal2
"""
import os
import sys

import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import box, overlaps, read_settings  # noqa: E402

SUPPLY_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS", "ORIGIN",
              "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "OBS", "END"}

failures = 0


def report(name, passed, count, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}: {count} {detail}")


def read_lef(path, dbu):
    """Size, origin, pins {name: {direction, use, shapes [(layer, box)]}} and obstructions [(layer, box)]."""
    lef = {"size": None, "origin": (0, 0), "pins": {}, "obs": []}
    pin = None
    pin_name = None
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword not in STATEMENTS:
            raise RuntimeError(f"line {number} not understood: {line.strip()}")
        if keyword == "SIZE":
            lef["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif keyword == "ORIGIN":
            lef["origin"] = (round(float(words[1]) * dbu), round(float(words[2]) * dbu))
        elif keyword == "PIN":
            pin_name = words[1]
            pin = lef["pins"].setdefault(pin_name, {"direction": None, "use": "SIGNAL", "shapes": []})
            section = "pin"
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if section is None or layer is None or len(words) != 5:
                raise RuntimeError(f"line {number}: rectangle outside a pin or obstruction")
            shape = (layer, tuple(round(float(v) * dbu) for v in words[1:]))
            (pin["shapes"] if section == "pin" else lef["obs"]).append(shape)
        elif keyword == "END" and pin is not None and words[1:] == [pin_name]:
            pin = None
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
    if lef["size"] is None:
        raise RuntimeError("no SIZE")
    return lef


def edge(shape, die):
    sides = [name for name, hit in (("west", shape[0] <= die[0]), ("south", shape[1] <= die[1]),
                                    ("east", shape[2] >= die[2]), ("north", shape[3] >= die[3])) if hit]
    return "/".join(sides) or "inside"


def check_outline(lef, die):
    size = (die[2] - die[0], die[3] - die[1])
    origin = (-die[0], -die[1])
    passed = lef["size"] == size and lef["origin"] == origin
    report("outline", passed, 0 if passed else 1,
           f"differences (SIZE {lef['size']}, ORIGIN {lef['origin']}; die {size} at {die[:2]}, in database units)")


def check_signal_pins(lef, block, die):
    problems = []
    terminals = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        terminals += 1
        name = bterm.getName()
        pin = lef["pins"].get(name)
        if pin is None:
            problems.append(f"{name} missing")
            continue
        if pin["direction"] != bterm.getIoType():
            problems.append(f"{name} {pin['direction']} for {bterm.getIoType()}")
        wanted = [(b.getTechLayer().getName(), box(b)) for bpin in bterm.getBPins() for b in bpin.getBoxes()]
        if not wanted:
            problems.append(f"{name} has no shape in the database")
        for layer, shape in wanted:
            if not any(lef_layer == layer and edge(lef_shape, die) == edge(shape, die) and overlaps(lef_shape, shape)
                       for lef_layer, lef_shape in pin["shapes"]):
                problems.append(f"{name} not on {layer} at the {edge(shape, die)} edge")
        for lef_layer, lef_shape in pin["shapes"]:
            if edge(lef_shape, die) == "inside":
                problems.append(f"{name} shape on {lef_layer} off the die edge")
    supplies = {b.getName() for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")}
    extra = [name for name in lef["pins"] if block.findBTerm(name) is None and name not in supplies]
    problems += [f"{name} not a terminal of the block" for name in extra]
    if terminals == 0:
        problems.append("no signal terminal in the database")
    report("signal pins", not problems, len(problems),
           f"problems among {terminals} terminals and {len(lef['pins'])} pins" + ("; " + "; ".join(problems[:5]) if problems else ""))


def check_supply_pins(lef, block):
    problems = []
    counts = []
    for net_name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = block.findNet(net_name)
        pin = lef["pins"].get(net_name)
        if net is None or pin is None:
            problems.append(f"{net_name} {'net' if net is None else 'pin'} missing")
            continue
        straps = sorted(box(s) for w in net.getSWires() for s in w.getWires()
                        if not s.isVia() and s.getTechLayer().getName() == SUPPLY_LAYER)
        shapes = sorted(shape for layer, shape in pin["shapes"] if layer == SUPPLY_LAYER)
        others = [layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER]
        counts.append(f"{net_name} {len(shapes)} of {len(straps)}")
        if pin["use"] != use:
            problems.append(f"{net_name} USE {pin['use']}")
        if not straps:
            problems.append(f"{net_name} has no {SUPPLY_LAYER} strap in the database")
        if shapes != straps:
            problems.append(f"{net_name} shapes differ from its straps")
        if others:
            problems.append(f"{net_name} on {sorted(set(others))}")
    report("supply pins", not problems, len(problems),
           f"problems ({', '.join(counts)} straps as pins)" + ("; " + "; ".join(problems) if problems else ""))


def all_shapes(lef):
    shapes = [(layer, shape, "obstruction") for layer, shape in lef["obs"]]
    for name, pin in lef["pins"].items():
        shapes += [(layer, shape, "pin " + name) for layer, shape in pin["shapes"]]
    return shapes


def check_keepout(lef, block, settings, dbu):
    size = round(float(settings["keepout_size"]) * dbu)
    layers = set(settings["keepout_layers"].split())
    core = box(block.getCoreArea())
    keepout = (core[2] - size, core[1], core[2], core[1] + size)
    problems = [f"{owner} on {layer}" for layer, shape, owner in all_shapes(lef) if layer in layers and overlaps(shape, keepout)]
    report("keep-out", not problems, len(problems),
           f"{'/'.join(sorted(layers))} shapes in the {settings['keepout_size']} um keep-out" +
           ("; " + "; ".join(problems[:5]) if problems else ""))


def check_reserved_tracks(lef, block, settings, dbu):
    layer_name = settings["reserved_track_layer"]
    die = box(block.getDieArea())
    tracks = []
    for obstruction in block.getObstructions():
        b = obstruction.getBBox()
        if b.getTechLayer() is not None and b.getTechLayer().getName() == layer_name and \
                b.xMin() <= die[0] and b.xMax() >= die[2]:
            tracks.append(box(b))
    if not tracks:
        report("reserved tracks", False, 0, f"reserved {layer_name} tracks found in the database")
        return
    shapes = [(shape, owner) for layer, shape, owner in all_shapes(lef) if layer == layer_name]
    if not shapes:
        report("reserved tracks", False, 0, f"{layer_name} obstructions in the abstract, which needs them beside the tracks")
        return
    problems = [f"{owner} at y {shape[1] / dbu} um" for shape, owner in shapes if any(overlaps(shape, t) for t in tracks)]
    report("reserved tracks", not problems, len(problems),
           f"shapes over {len(tracks)} reserved {layer_name} tracks" + ("; " + "; ".join(problems[:5]) if problems else ""))


def check_top_metal(lef):
    problems = [owner for layer, _, owner in all_shapes(lef) if layer == FORBIDDEN_LAYER]
    report(FORBIDDEN_LAYER, not problems, len(problems),
           f"shapes on {FORBIDDEN_LAYER}" + ("; " + "; ".join(problems[:5]) if problems else ""))


def main():
    if len(sys.argv) != 3:
        print("usage: check_abstract.py ABSTRACT.lef DATABASE.odb")
        return 2
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            print(f"FAIL {path} not found")
            return 1
    settings = read_settings()
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(sys.argv[2])
    block = design.getBlock()
    dbu = block.getTech().getDbUnitsPerMicron()
    try:
        lef = read_lef(sys.argv[1], dbu)
    except (RuntimeError, ValueError, IndexError) as error:
        print(f"FAIL abstract {sys.argv[1]} not read: {error}")
        return 1
    die = box(block.getDieArea())
    print(f"abstract {sys.argv[1]} against {sys.argv[2]}")
    check_outline(lef, die)
    check_signal_pins(lef, block, die)
    check_supply_pins(lef, block)
    check_keepout(lef, block, settings, dbu)
    check_reserved_tracks(lef, block, settings, dbu)
    check_top_metal(lef)
    print(f"{failures} of 6 checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
