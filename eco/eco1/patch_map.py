# Nets and spare cells for ECO 1 on the frozen routed database, written as Tcl for the ECO stage.
#   openroad -no_init -exit -python eco/eco1/patch_map.py FINAL.odb OUT.tcl
# The patch itself is fixed by hand (see eco1.tcl). This script only finds, by function and place,
# the nets that it joins and the nearest free spare of each kind.
import itertools
import math
import re
import sys

import odb

GATES = {
    "inv": lambda p: 1 - p["A"],
    "buf": lambda p: p["A"],
    "nand2": lambda p: 1 - (p["A"] & p["B"]),
    "nand3": lambda p: 1 - (p["A"] & p["B"] & p["C"]),
    "nand4": lambda p: 1 - (p["A"] & p["B"] & p["C"] & p["D"]),
    "nor2": lambda p: 1 - (p["A"] | p["B"]),
    "nor3": lambda p: 1 - (p["A"] | p["B"] | p["C"]),
    "nor4": lambda p: 1 - (p["A"] | p["B"] | p["C"] | p["D"]),
    "and2": lambda p: p["A"] & p["B"],
    "and3": lambda p: p["A"] & p["B"] & p["C"],
    "and4": lambda p: p["A"] & p["B"] & p["C"] & p["D"],
    "or2": lambda p: p["A"] | p["B"],
    "or3": lambda p: p["A"] | p["B"] | p["C"],
    "or4": lambda p: p["A"] | p["B"] | p["C"] | p["D"],
    "nand2b": lambda p: 1 - ((1 - p["A_N"]) & p["B"]),
    "nor2b": lambda p: 1 - (p["A"] | (1 - p["B_N"])),
    "nand3b": lambda p: 1 - ((1 - p["A_N"]) & p["B"] & p["C"]),
    "xor2": lambda p: p["A"] ^ p["B"],
    "xnor2": lambda p: 1 - (p["A"] ^ p["B"]),
    "a21oi": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B1"]),
    "a21o": lambda p: (p["A1"] & p["A2"]) | p["B1"],
    "o21ai": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B1"]),
    "a22oi": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "a221oi": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"]) | p["C1"]),
}
STATUS_WORD = 0x008


def kind(master):
    return re.sub(r"_\d+$", "", master.getName().replace("sg13g2_", ""))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def main(database, out_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    # Address bits of the register file's read request
    address = {}
    for net in block.getNets():
        match = re.fullmatch(r"read_address\\?\[(\d+)\\?\]", net.getName())
        if match:
            address[net.getName()] = int(match.group(1))
    if sorted(address.values()) != list(range(2, 12)):
        sys.exit(f"read address nets not found: {sorted(address.values())}")

    # Support of a net within the address bits, or None when anything else feeds it
    support_memo = {}

    def support(net, depth=0):
        name = net.getName()
        if name in support_memo:
            return support_memo[name]
        if name in address:
            support_memo[name] = {name}
            return support_memo[name]
        out = driver(net)
        result = None
        if out is not None and depth < 16 and kind(out.getInst().getMaster()) in GATES:
            result = set()
            for iterm in out.getInst().getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    part = support(iterm.getNet(), depth + 1)
                    if part is None:
                        result = None
                        break
                    result |= part
        support_memo[name] = result
        return result

    def value(net, assignment):
        name = net.getName()
        if name in assignment:
            return assignment[name]
        out = driver(net)
        inst = out.getInst()
        pins = {i.getMTerm().getName(): value(i.getNet(), assignment)
                for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None}
        result = GATES[kind(inst.getMaster())](pins)
        assignment[name] = result
        return result

    # Registers of the read data and the nets now on their D pins
    flops = {}
    for inst in block.getInsts():
        match = re.match(r"u_control_registers\.read_data\\?\[(\d+)\\?\]", inst.getName())
        if match:
            flops[int(match.group(1))] = inst
    for bit in (0, 1, 2, 3, 4):
        if bit not in flops:
            sys.exit(f"read data register {bit} not found")
    old = {bit: flops[bit].findITerm("D").getNet() for bit in (3, 4)}
    anchor = [sum(c) / 2 for c in zip(centre(flops[3]), centre(flops[4]))]

    # STATUS select: a net of the read multiplexer that is 1 for word 0x008 alone
    candidates = []
    pending = [flops[bit].findITerm("D").getNet() for bit in (0, 1, 2)]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        bits = support(net)
        if bits is not None and len(bits) == 10:
            candidates.append(net)
            continue
        out = driver(net)
        if out is None or kind(out.getInst().getMaster()) not in GATES:
            continue
        pending += [i.getNet() for i in out.getInst().getITerms() if i.isInputSignal() and i.getNet() is not None]
    select = None
    for net in candidates:
        bits = sorted(support(net), key=lambda name: address[name])
        if [address[name] for name in bits] != list(range(2, 12)):
            continue
        exact = True
        for values in itertools.product((0, 1), repeat=10):
            assignment = dict(zip(bits, values))
            word = sum(v << address[name] for name, v in zip(bits, values))
            if value(net, dict(assignment)) != int(word == STATUS_WORD):
                exact = False
                break
        if exact:
            select = net
            break
    if select is None:
        sys.exit(f"no net of the read multiplexer decodes word 0x{STATUS_WORD:03X} ({len(candidates)} candidates)")

    # Highest routing layer of a net's wire, by its level in the technology
    def top_level(net):
        wire = net.getWire()
        if wire is None:
            return 0
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        level = 0
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > level:
                level = layer.getRoutingLevel()
        return level

    # Output count bits: of the copies of each bit, through buffers, the one whose wire reaches the
    # lowest layer, since the ECO routes it again and every layer of its old wire changes; then the
    # copy with a load nearest the read data registers.
    taps = {}
    for bit in (7, 8, 9):
        root = None
        for net in block.getNets():
            if re.fullmatch(rf"output_count\\?\[{bit}\\?\]", net.getName()):
                root = net
        if root is None:
            sys.exit(f"output count bit {bit} not found")
        copies = [root]
        index = 0
        while index < len(copies):
            for iterm in copies[index].getITerms():
                if iterm.isInputSignal() and kind(iterm.getInst().getMaster()) == "buf":
                    copies.append(iterm.getInst().findITerm("X").getNet())
            index += 1
        best = None
        for net in copies:
            level = top_level(net)
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                x, y = centre(iterm.getInst())
                key = (level, abs(x - anchor[0]) + abs(y - anchor[1]))
                if best is None or key < best[0]:
                    best = (key, net)
        taps[bit] = best[1]

    # Nearest free spares: three AOI21 and three inverters (an inverter, or a NAND2 with its inputs joined)
    spares = {"a21oi": [], "inv": [], "nand2": []}
    for inst in block.getInsts():
        match = re.match(r"spare_\d+_(\w+)_\d+$", inst.getName())
        if not match or match.group(1) not in spares:
            continue
        x, y = centre(inst)
        spares[match.group(1)].append((abs(x - anchor[0]) + abs(y - anchor[1]), inst.getName()))
    for key in spares:
        spares[key].sort()
    chosen_aoi = [name for _, name in spares["a21oi"][:3]]
    inverters = sorted(spares["inv"][:3] + spares["nand2"][:3])[:3]
    if len(chosen_aoi) < 3 or len(inverters) < 3:
        sys.exit("not enough spare cells")

    with open(out_path, "w") as out:
        out.write("# Written by eco/eco1/patch_map.py from the frozen routed database; rerun it rather than edit.\n")
        out.write(f"set eco_select_net {{{select.getName()}}}\n")
        for bit in (7, 8, 9):
            out.write(f"set eco_count_net({bit}) {{{taps[bit].getName()}}}\n")
        for bit in (3, 4):
            out.write(f"set eco_read_register({bit}) {{{flops[bit].getName()}}}\n")
            out.write(f"set eco_old_net({bit}) {{{old[bit].getName()}}}\n")
        out.write(f"set eco_aoi_cells {{{' '.join(chosen_aoi)}}}\n")
        out.write(f"set eco_inverter_cells {{{' '.join(name for _, name in inverters)}}}\n")
        out.write(f"set eco_anchor_um {{{anchor[0] / scale:.2f} {anchor[1] / scale:.2f}}}\n")
    print(f"select {select.getName()}, taps {[taps[b].getName() for b in (7, 8, 9)]}, "
          f"spares {chosen_aoi} {[n for _, n in inverters]}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: patch_map.py FINAL.odb OUT.tcl")
    main(sys.argv[1], sys.argv[2])
