"""Broken copies of a database for the negative tests of scripts/check_layout.py (openroad -python).

Usage: openroad -no_init -exit -python tests/dft/break_layout.py CASE IN.odb OUT.odb
Cases: trunk_signal, trunk_metal3, trunk_metal4 (a legal routed trunk, the positive control), padding,
reserved_track, keepout_cell, keepout_metal, top_metal.
"""
import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_layout  # noqa: E402

CASES = ("trunk_signal", "trunk_metal3", "trunk_metal4", "padding", "reserved_track", "keepout_cell",
         "keepout_metal", "top_metal")


def place_cell(block, name, master_name, x, y, orient="R0"):
    master = block.getDataBase().findMaster(master_name)
    inst = odb.dbInst.create(block, master, name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst


def add_segment(net, layer, x1, y1, x2, y2):
    wire = net.getWire() or odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x1, y1)
    encoder.addPoint(x2, y2)
    encoder.end()


def first_trunk(block):
    ports = ["clk", "s_axi_aclk"]
    trunks, _ = check_layout.clock_trunks(block, ports)
    if not trunks:
        sys.exit("no trunk net to break: the database needs a clock tree")
    return trunks[0]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        print(__doc__)
        return 2
    case, source, target = sys.argv[1:]
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(source)
    block = design.getBlock()
    db_tech = block.getTech()
    dbu = db_tech.getDbUnitsPerMicron()
    core = block.getCoreArea()
    row = list(block.getRows())[0]
    row_height = row.getSite().getHeight()
    site = row.getSite().getWidth()

    if case == "trunk_signal":
        net = first_trunk(block)
        net.setSigType("SIGNAL")
        print(f"{net.getName()} marked as a signal net")
    elif case in ("trunk_metal3", "trunk_metal4"):
        net = first_trunk(block)
        layer = db_tech.findLayer("Metal3" if case == "trunk_metal3" else "Metal4")
        driver = [i for i in net.getITerms() if i.isOutputSignal()] or None
        anchor = driver[0].getBBox() if driver else list(net.getBTerms())[0].getBBox()
        x = anchor.xMin() + 20 * dbu
        y = anchor.yMin() - 20 * dbu
        if layer.getDirection() == "HORIZONTAL":
            add_segment(net, layer, x, y, x + 30 * dbu, y)
        else:
            add_segment(net, layer, x, y, x, y + 30 * dbu)
        print(f"{net.getName()} has a {layer.getName()} wire at ({x / dbu}, {y / dbu}) um")
    elif case == "padding":
        settings = check_layout.read_settings()
        minimum = int(settings["padding_min_signal_pins"])
        for inst in block.getInsts():
            master = inst.getMaster()
            pins = sum(1 for m in master.getMTerms() if m.getSigType() in ("SIGNAL", "CLOCK"))
            if master.getType() == "CORE" and pins >= minimum and inst.isPlaced():
                box = inst.getBBox()
                place_cell(block, "padding_intruder", "sg13g2_buf_1", box.xMax() + site, box.yMin(), inst.getOrient())
                print(f"sg13g2_buf_1 placed one site right of {inst.getName()}")
                break
    elif case == "reserved_track":
        layer_name = check_layout.read_settings()["reserved_track_layer"]
        die = block.getDieArea()
        for obstruction in block.getObstructions():
            b = obstruction.getBBox()
            if b.getTechLayer() and b.getTechLayer().getName() == layer_name and b.xMax() - b.xMin() >= die.dx():
                y = (b.yMin() + b.yMax()) // 2
                x = core.xMin() + 300 * dbu
                add_segment(block.findNet("scan_en"), db_tech.findLayer(layer_name), x, y, x + 40 * dbu, y)
                print(f"scan_en has a {layer_name} wire on the reserved track at y {y / dbu} um")
                break
    elif case == "keepout_cell":
        x = core.xMax() - 100 * dbu
        y = core.yMin() + 26 * row_height
        place_cell(block, "keepout_intruder", "sg13g2_buf_1", x - x % site, y)
        print(f"sg13g2_buf_1 placed at ({x / dbu}, {y / dbu}) um")
    elif case == "keepout_metal":
        x = core.xMax() - 150 * dbu
        y = core.yMin() + 100 * dbu
        add_segment(block.findNet("scan_en"), db_tech.findLayer("Metal2"), x, y, x, y + 20 * dbu)
        print(f"scan_en has a Metal2 wire at ({x / dbu}, {y / dbu}) um")
    elif case == "top_metal":
        net = block.findNet("VDD")
        swire = odb.dbSWire.create(net, "ROUTED")
        x = core.xMin() + 100 * dbu
        odb.dbSBox.create(swire, db_tech.findLayer("TopMetal2"), x, core.yMin(), x + 10 * dbu, core.yMax(), "STRIPE")
        print("VDD has a TopMetal2 stripe")
    design.writeDb(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
