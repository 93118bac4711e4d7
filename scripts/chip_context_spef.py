"""Parasitics of the block in the chip's context, from two extractions of the same database.

Usage: python3 scripts/chip_context_spef.py OPEN.spef TRACKS.spef OUT.spef [--miller M] [--summary FILE] [--net NAME ...]

OPEN is extracted without the chip's Metal5 wires and TRACKS with them, both with the fill and the
chip's TopMetal2 as grounded metal. The kit's extraction rules fold the capacitance between a block wire
and the chip's wires into capacitance to ground, so the increase of each node's capacitance (ground plus
its side of every coupling capacitor) from OPEN to TRACKS is the node's capacitance to the chip's wires.
OUT is TRACKS with that increase counted M times in all (a Miller factor, 2 for a chip net that switches
the opposite way), added to the node's grounded capacitance. Decreases are left as TRACKS has them.
Both files must hold the same nets, name map, capacitance unit and resistor networks. Any difference,
no increase at all, or decreases above 1% of the increase (swapped inputs) exit with status 1.
"""
import argparse
import sys


def fail(message):
    print(f"FAIL chip context parasitics: {message}")
    sys.exit(1)


def sections(path):
    """Header lines, then (net, lines) for each D_NET section."""
    header = []
    net = None
    lines = []
    with open(path) as spef:
        for line in spef:
            if net is None:
                if line.startswith("*D_NET"):
                    net = line.split()[1]
                    lines = [line]
                else:
                    header.append(line)
                continue
            lines.append(line)
            if line.startswith("*END"):
                yield header, net, lines
                net = None
    if net is not None:
        fail(f"{path}: section of {net} has no *END")
    yield header, None, []


def node_caps(net, lines):
    """Capacitance of each node of the net, and the resistor lines."""
    caps = {}
    resistors = []
    pins = set()
    part = None
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if part == "*CONN" and words[0] in ("*I", "*P"):
            pins.add(words[1])
            continue
        if words[0].startswith("*"):
            part = words[0]
            continue
        if part == "*CAP":
            if len(words) == 3:
                caps[words[1]] = caps.get(words[1], 0.0) + float(words[2])
            elif len(words) == 4:
                # A coupling capacitor names this net's node first or second.
                own = [node for node in words[1:3] if node in pins or node.split(":")[0] == net]
                if len(own) != 1:
                    fail(f"coupling capacitor of {net} with {len(own)} nodes of its own: {line.strip()}")
                caps[own[0]] = caps.get(own[0], 0.0) + float(words[3])
            else:
                fail(f"unparsed capacitor line in {net}: {line.strip()}")
        elif part == "*RES":
            resistors.append(tuple(words[1:4]))
    return caps, resistors


def header_facts(header, path):
    names = {}
    unit = None
    in_map = False
    for line in header:
        words = line.split()
        if not words:
            continue
        if words[0] == "*C_UNIT":
            unit = " ".join(words[1:])
        if words[0] == "*NAME_MAP":
            in_map = True
            continue
        if in_map and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1]
        elif in_map and words[0].startswith("*"):
            in_map = False
    if unit is None:
        fail(f"{path} has no capacitance unit")
    return names, unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("open_spef")
    parser.add_argument("tracks_spef")
    parser.add_argument("out_spef")
    parser.add_argument("--miller", type=float, default=2.0)
    parser.add_argument("--summary")
    parser.add_argument("--net", action="append", default=[])
    args = parser.parse_args()
    if args.miller < 1.0:
        fail(f"Miller factor {args.miller} below 1")

    # Extraction without the chip's wires
    open_nets = {}
    open_header = None
    for header, net, lines in sections(args.open_spef):
        open_header = header
        if net is not None:
            open_nets[net] = node_caps(net, lines)
    open_names, open_unit = header_facts(open_header, args.open_spef)

    # Extraction with them, rewritten net by net
    extra = args.miller - 1.0
    raised_nodes = 0
    raised_nets = 0
    added = 0.0
    increase = 0.0
    decrease = 0.0
    seen = set()
    per_net = {}
    header_written = False
    with open(args.out_spef, "w") as out:
        for header, net, lines in sections(args.tracks_spef):
            if not header_written:
                names, unit = header_facts(header, args.tracks_spef)
                if names != open_names:
                    fail("the two extractions name different nets")
                if unit != open_unit:
                    fail(f"capacitance units differ ({open_unit}, {unit})")
                out.writelines(header)
                header_written = True
            if net is None:
                break
            if net not in open_nets:
                fail(f"net {names.get(net, net)} only in {args.tracks_spef}")
            seen.add(net)
            caps, resistors = node_caps(net, lines)
            old_caps, old_resistors = open_nets[net]
            if resistors != old_resistors:
                fail(f"resistor network of {names.get(net, net)} differs between the extractions")
            deltas = {}
            for node in set(caps) | set(old_caps):
                delta = caps.get(node, 0.0) - old_caps.get(node, 0.0)
                if delta > 0:
                    deltas[node] = delta
                    increase += delta
                else:
                    decrease += delta
            net_added = sum(deltas.values()) * extra
            per_net[net] = (sum(old_caps.values()), sum(caps.values()), sum(caps.values()) + net_added)
            if not deltas or extra == 0.0:
                out.writelines(lines)
                continue
            raised_nets += 1
            raised_nodes += len(deltas)
            added += net_added
            # Grounded capacitors of the raised nodes, then new ones for nodes without
            rewritten = []
            part = None
            ids = []
            pending = dict(deltas)
            for line in lines:
                words = line.split()
                if words and words[0] == "*D_NET":
                    line = f"*D_NET {net} {float(words[2]) + net_added:.6g}\n"
                elif words and words[0].startswith("*"):
                    if part == "*CAP":
                        next_id = max(ids, default=0) + 1
                        for node in sorted(pending):
                            rewritten.append(f"{next_id} {node} {pending[node] * extra:.6g}\n")
                            next_id += 1
                        pending = {}
                    part = words[0]
                elif part == "*CAP":
                    ids.append(int(words[0]))
                    if len(words) == 3 and words[1] in pending:
                        line = f"{words[0]} {words[1]} {float(words[2]) + pending.pop(words[1]) * extra:.6g}\n"
                rewritten.append(line)
            if pending:
                fail(f"no capacitor section in {names.get(net, net)}")
            out.writelines(rewritten)
    missing = set(open_nets) - seen
    if missing:
        fail(f"{len(missing)} nets only in {args.open_spef}")
    if increase <= 0.0:
        fail("the chip's wires add no capacitance to any node")
    # Added metal barely lowers any node. A decrease of note means swapped or foreign extractions.
    if -decrease > 0.01 * increase:
        fail(f"the chip's wires lower the nodes by {-decrease:.6g} against {increase:.6g} of increase")

    lines = [
        f"open {args.open_spef}",
        f"tracks {args.tracks_spef}",
        f"capacitance_unit {open_unit}",
        f"miller_factor {args.miller:g}",
        f"nets {len(open_nets)}",
        f"nets_raised {raised_nets}",
        f"nodes_raised {raised_nodes}",
        f"increase_from_chip_wires {increase:.6g}",
        f"decrease_from_chip_wires {decrease:.6g}",
        f"added_again {added:.6g}",
        f"total_open {sum(c[0] for c in per_net.values()):.6g}",
        f"total_tracks {sum(c[1] for c in per_net.values()):.6g}",
        f"total_context {sum(c[2] for c in per_net.values()):.6g}",
    ]
    by_name = {name: key for key, name in open_names.items()}
    for name in args.net:
        key = by_name.get(name, name)
        if key not in per_net:
            fail(f"no net {name}")
        old, new, context = per_net[key]
        lines.append(f"net {name} open {old:.6g} tracks {new:.6g} context {context:.6g} "
                     f"increase {new - old:.6g} context_increase {context - old:.6g}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as summary:
            summary.write(text)


if __name__ == "__main__":
    main()
