"""Pin map of a placed or routed scatter_fusion database, written as reStructuredText.

Usage: openroad -no_init -exit -python scripts/pin_map.py DATABASE.odb OUTPUT.rst
       openroad -no_init -exit -python scripts/pin_map.py --self-test

Positions are the centres of the pin shapes in um from the die's lower-left corner. Consecutive bits
of a bus share a row while they are neighbours along the edge at one pitch. The script stops with
exit status 1, and writes nothing, when a signal pin is unplaced, has other than one shape or does
not touch exactly one die edge, or when the block has no power or no ground pin shape. --self-test
builds small databases with each of these faults and expects each to be refused.
"""
import os
import re
import sys
import textwrap

import odb

EDGES = ("west", "north", "east", "south")
AXIS = {"west": "y", "east": "y", "north": "x", "south": "x"}
SUPPLY_TYPES = ("POWER", "GROUND")
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")


class PinMapError(Exception):
    pass


def um(value, scale):
    text = f"{value / scale:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def edge_of(shape, die):
    touched = []
    if shape.xMin() == die.xMin():
        touched.append("west")
    if shape.xMax() == die.xMax():
        touched.append("east")
    if shape.yMin() == die.yMin():
        touched.append("south")
    if shape.yMax() == die.yMax():
        touched.append("north")
    return touched


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def read_pins(block):
    die = block.getDieArea()
    pins = []
    supplies = []
    supply_kinds = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        bpins = list(bterm.getBPins())
        if bterm.getSigType() in SUPPLY_TYPES:
            for bpin in bpins:
                for shape in bpin.getBoxes():
                    supplies.append((name, shape))
                    supply_kinds.add(bterm.getSigType())
            continue
        if len(bpins) != 1:
            raise PinMapError(f"pin {name} has {len(bpins)} pin objects, expected 1")
        bpin = bpins[0]
        if bpin.getPlacementStatus() not in PLACED:
            raise PinMapError(f"pin {name} is not placed ({bpin.getPlacementStatus()})")
        shapes = list(bpin.getBoxes())
        if len(shapes) != 1:
            raise PinMapError(f"pin {name} has {len(shapes)} shapes, expected 1")
        shape = shapes[0]
        touched = edge_of(shape, die)
        if len(touched) != 1:
            where = " and ".join(touched) if touched else "no"
            raise PinMapError(f"pin {name} touches {where} die edge")
        edge = touched[0]
        centre_x = (shape.xMin() + shape.xMax()) // 2
        centre_y = (shape.yMin() + shape.yMax()) // 2
        along = centre_y if AXIS[edge] == "y" else centre_x
        across = centre_x if AXIS[edge] == "y" else centre_y
        base, index = split_name(name)
        pins.append({
            "name": name, "base": base, "index": index, "edge": edge, "along": along, "across": across,
            "layer": shape.getTechLayer().getName(), "size": (shape.getDX(), shape.getDY()),
            "direction": bterm.getIoType().lower(),
        })
    if not pins:
        raise PinMapError("no signal pins in the block")
    for kind in SUPPLY_TYPES:
        if kind not in supply_kinds:
            raise PinMapError(f"no {kind.lower()} pin shape in the block")
    return pins, supplies


def ranked(pins):
    """Rank of each pin along its edge, so that neighbours differ by one."""
    order = sorted(pins, key=lambda pin: pin["along"])
    return {pin["name"]: rank for rank, pin in enumerate(order)}


def rows_of(pins):
    """Rows of one edge. Consecutive bits of a bus share a row while they are neighbours along the
    edge at one pitch, with no other pin between them."""
    rank = ranked(pins)
    buses = {}
    rows = []
    for pin in pins:
        if pin["index"] is None:
            rows.append(single_row(pin))
        else:
            buses.setdefault(pin["base"], []).append(pin)
    for base, bits in buses.items():
        bits.sort(key=lambda pin: pin["index"])
        run = [bits[0]]
        for pin in bits[1:]:
            previous = run[-1]
            neighbour = abs(rank[pin["name"]] - rank[previous["name"]]) == 1
            same_kind = pin["layer"] == previous["layer"] and pin["size"] == previous["size"]
            step = pin["along"] - previous["along"]
            same_step = len(run) == 1 or step == run[1]["along"] - run[0]["along"]
            if pin["index"] == previous["index"] + 1 and neighbour and same_kind and same_step:
                run.append(pin)
                continue
            rows.append(bus_row(base, run))
            run = [pin]
        rows.append(bus_row(base, run))
    rows.sort(key=lambda row: min(row["from"], row["to"]))
    return rows


def single_row(pin):
    return {"name": pin["name"], "pin": pin, "bits": 1, "from": pin["along"], "to": pin["along"], "pitch": None}


def bus_row(base, run):
    if len(run) == 1:
        return single_row(run[0])
    low, high = run[0], run[-1]
    return {"name": f"{base}[{high['index']}:{low['index']}]", "pin": low, "bits": len(run),
            "from": high["along"], "to": low["along"], "pitch": abs(high["along"] - low["along"]) // (len(run) - 1)}


def summary_of(pins):
    """One line a port: edge, count, span, and whether its bits form one row of the edge table."""
    rows = {}
    for edge in EDGES:
        for row in rows_of([pin for pin in pins if pin["edge"] == edge]):
            rows.setdefault((edge, row["pin"]["base"]), []).append(row)
    lines = []
    for (edge, base), port_rows in rows.items():
        count = sum(row["bits"] for row in port_rows)
        low = min(min(row["from"], row["to"]) for row in port_rows)
        high = max(max(row["from"], row["to"]) for row in port_rows)
        layers = "/".join(sorted({row["pin"]["layer"] for row in port_rows}))
        if count == 1:
            order = "single pin"
        elif len(port_rows) == 1:
            order = "in bit order"
        else:
            order = f"{len(port_rows)} rows"
        lines.append((EDGES.index(edge), low, edge, base, count, layers, low, high, order))
    lines.sort()
    return [line[2:] for line in lines]


def prose(text):
    return textwrap.wrap(text, 100) + [""]


def csv_cell(text):
    return '"' + text.replace('"', '""') + '"'


def map_text(block, pins, supplies, database):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    lines = [
        f".. Generated by scripts/pin_map.py from {database}. Rerun the script instead of editing this file.",
        "",
        *prose(f"The die is {um(die.dx(), scale)} x {um(die.dy(), scale)} um with its lower-left corner at "
               "(0, 0). Positions are the centres of the pin shapes in um. The shape of each pin is given as "
               "its width along the edge by its depth into the block."),
    ]

    # Summary by port
    lines += [
        "Signal pins by port",
        "~~~~~~~~~~~~~~~~~~~",
        "",
        *prose("A port whose bits are not neighbours in bit order along the edge takes several rows in "
               "the table of its edge, and may share its span with other ports."),
        ".. csv-table::",
        '   :header: "Edge", "Port", "Pins", "Layer", "From (um)", "To (um)", "Bit order"',
        "   :widths: 10 24 8 10 14 14 20",
        "",
    ]
    for edge, base, count, layers, low, high, order in summary_of(pins):
        lines.append(f"   {edge}, {csv_cell(base)}, {count}, {layers}, {um(low, scale)}, {um(high, scale)}, {order}")
    lines.append("")

    # Supply pins
    lines += [
        "Supply pins",
        "~~~~~~~~~~~",
        "",
        ".. csv-table::",
        '   :header: "Net", "Layer", "Shapes", "Width (um)", "First x (um)", "Last x (um)", "Pitch (um)", '
        '"y from (um)", "y to (um)"',
        "   :widths: 8 12 8 10 12 12 10 12 12",
        "",
    ]
    by_net = {}
    for name, shape in supplies:
        by_net.setdefault((name, shape.getTechLayer().getName()), []).append(shape)
    for (name, layer), shapes in sorted(by_net.items()):
        shapes.sort(key=lambda shape: shape.xMin())
        centres = [(shape.xMin() + shape.xMax()) // 2 for shape in shapes]
        steps = {b - a for a, b in zip(centres, centres[1:])}
        pitch = um(steps.pop(), scale) if len(steps) == 1 else "uneven"
        widths = {shape.getDX() for shape in shapes}
        width = um(widths.pop(), scale) if len(widths) == 1 else "mixed"
        lines.append(f"   {name}, {layer}, {len(shapes)}, {width}, {um(centres[0], scale)}, {um(centres[-1], scale)}, "
                     f"{pitch}, {um(min(s.yMin() for s in shapes), scale)}, {um(max(s.yMax() for s in shapes), scale)}")
    lines.append("")

    # One table an edge
    for edge in EDGES:
        edge_pins = [pin for pin in pins if pin["edge"] == edge]
        if not edge_pins:
            lines += prose(f"The {edge} edge has no signal pin.")
            continue
        across = {pin["across"] for pin in edge_pins}
        fixed = "x" if AXIS[edge] == "y" else "y"
        fixed_text = ", ".join(um(value, scale) for value in sorted(across))
        title = f"{edge.capitalize()} edge"
        lines += [
            title,
            "~" * len(title),
            "",
            *prose(f"{len(edge_pins)} pins with their centres at {fixed} = {fixed_text} um, in order of "
                   f"{AXIS[edge]}. A row of several bits gives the position of the first and the last bit "
                   "named and the pitch between consecutive bits."),
            ".. csv-table::",
            f'   :header: "Pin", "Dir", "Layer", "Shape (um)", "{AXIS[edge]} from (um)", "{AXIS[edge]} to (um)", '
            '"Pitch (um)"',
            "   :widths: 28 8 10 14 14 14 12",
            "",
        ]
        for row in rows_of(edge_pins):
            pin = row["pin"]
            width, depth = pin["size"] if AXIS[edge] == "x" else (pin["size"][1], pin["size"][0])
            shape = f"{um(width, scale)} x {um(depth, scale)}"
            pitch = um(row["pitch"], scale) if row["pitch"] is not None else ""
            to_text = um(row["to"], scale) if row["bits"] > 1 else ""
            lines.append(f"   {csv_cell(row['name'])}, {pin['direction']}, {pin['layer']}, {shape}, "
                         f"{um(row['from'], scale)}, {to_text}, {pitch}")
        lines.append("")
    return "\n".join(lines)


def load_block(database):
    if not os.path.isfile(database):
        raise PinMapError(f"no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise PinMapError(f"no block in {database}")
    return chip.getBlock()


def generate(database, output):
    block = load_block(database)
    pins, supplies = read_pins(block)
    text = map_text(block, pins, supplies, database)
    with open(output, "w") as handle:
        handle.write(text + "\n")
    rows = sum(len(rows_of([pin for pin in pins if pin["edge"] == edge])) for edge in EDGES)
    print(f"pin map: {len(pins)} signal pins in {rows} rows, {len(supplies)} supply shapes, written to {output}")


def test_block(fault):
    """A block of 100,000 x 100,000 database units with a four-bit bus on the west edge at a pitch of
    420, a clock on the north edge and both supplies on Metal5, broken as FAULT names."""
    db = odb.dbDatabase.create()
    tech = odb.dbTech.create(db, "tech")
    metal = odb.dbTechLayer.create(tech, "Metal3", "ROUTING")
    top = odb.dbTechLayer.create(tech, "Metal5", "ROUTING")
    block = odb.dbBlock.create(odb.dbChip.create(db, tech), "top")
    block.setDieArea(odb.Rect(0, 0, 100000, 100000))

    def pin(name, layer, box, sig="SIGNAL", status="PLACED"):
        net = odb.dbNet.create(block, name)
        bterm = odb.dbBTerm.create(net, name)
        bterm.setIoType("INPUT")
        bterm.setSigType(sig)
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layer, *box)
        bpin.setPlacementStatus(status)
        return bpin

    for bit in range(4):
        y = 20000 + 420 * (bit + 1 if fault == "uneven" and bit == 3 else bit)
        pin(f"data[{bit}]", metal, (0, y - 100, 720, y + 100))
    if fault == "between":
        pin("valid", metal, (0, 20110, 720, 20310))
    clk_box = {"inside": (50000, 90000, 50200, 90720), "corner": (0, 99280, 200, 100000)}.get(
        fault, (50000, 99280, 50200, 100000))
    clk = pin("clk", metal, clk_box, status="NONE" if fault == "unplaced" else "PLACED")
    if fault == "two_shapes":
        odb.dbBox.create(clk, metal, 60000, 99280, 60200, 100000)
    pin("VDD", top, (10000, 0, 15000, 100000), sig="POWER", status="FIRM")
    if fault != "no_ground":
        pin("VSS", top, (40000, 0, 45000, 100000), sig="GROUND", status="FIRM")
    return block


def self_test():
    failures = 0
    good = test_block("none")
    pins, supplies = read_pins(good)
    rows = rows_of([pin for pin in pins if pin["edge"] == "west"])
    pitch = rows[0]["pitch"]
    if len(rows) == 1 and rows[0]["bits"] == 4 and pitch == 420:
        print("PASS good block: data[3:0] in one row at a pitch of 420")
    else:
        print(f"FAIL good block: expected one row of four bits at a pitch of 420, got {[row['name'] for row in rows]}"
              f" at {pitch}")
        failures += 1
    uneven = rows_of([pin for pin in read_pins(test_block("uneven"))[0] if pin["edge"] == "west"])
    if sorted(row["name"] for row in uneven) == ["data[2:0]", "data[3]"]:
        print("PASS uneven bus: the bit off the pitch gets its own row")
    else:
        print(f"FAIL uneven bus: got rows {[row['name'] for row in uneven]}")
        failures += 1
    between = rows_of([pin for pin in read_pins(test_block("between"))[0] if pin["edge"] == "west"])
    if sorted(row["name"] for row in between) == ["data[0]", "data[3:1]", "valid"]:
        print("PASS pin between bits: the bus is split around it")
    else:
        print(f"FAIL pin between bits: got rows {[row['name'] for row in between]}")
        failures += 1
    for fault in ("unplaced", "inside", "corner", "two_shapes", "no_ground"):
        try:
            read_pins(test_block(fault))
        except PinMapError as error:
            print(f"PASS {fault}: refused ({error})")
            continue
        print(f"FAIL {fault}: the block was accepted")
        failures += 1
    try:
        load_block("/nonexistent/block.odb")
        print("FAIL missing database: accepted")
        failures += 1
    except PinMapError as error:
        print(f"PASS missing database: refused ({error})")
    print("self-test " + ("passed" if failures == 0 else f"failed, {failures} cases"))
    return 1 if failures else 0


def main(argv):
    if argv == ["--self-test"]:
        return self_test()
    if len(argv) != 2:
        print(__doc__)
        return 1
    try:
        generate(argv[0], argv[1])
    except PinMapError as error:
        print(f"PIN-MAP-ERROR: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
