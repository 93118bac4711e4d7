"""Cuts the chip's keep-out and reserved Metal5 tracks out of the abstract's obstructions (openroad -python).

Usage: openroad -no_init -exit -python flow/scripts/abstract_lef.py DATABASE.odb WHOLE.lef OUT.lef

WHOLE.lef is write_abstract_lef -bloat_occupied_layers, with every layer that the block uses obstructed whole.
Any shape of the block inside a cut area stays an obstruction, so that the chip cannot route into it.
"""
import os
import sys

import openroad

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts"))
from check_layout import block_shapes, box, overlaps, read_settings  # noqa: E402


def subtract(rects, cut):
    """Pieces of each rectangle outside cut."""
    pieces = []
    for r in rects:
        if not overlaps(r, cut):
            pieces.append(r)
            continue
        if r[1] < cut[1]:
            pieces.append((r[0], r[1], r[2], cut[1]))
        if cut[3] < r[3]:
            pieces.append((r[0], cut[3], r[2], r[3]))
        low, high = max(r[1], cut[1]), min(r[3], cut[3])
        if r[0] < cut[0]:
            pieces.append((r[0], low, cut[0], high))
        if cut[2] < r[2]:
            pieces.append((cut[2], low, r[2], high))
    return pieces


def microns(value, dbu):
    return f"{value / dbu:.4f}".rstrip("0").rstrip(".")


def read_obstructions(lines, dbu):
    """(start, end) line numbers of the OBS section and its rectangles by layer, in database units."""
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        raise RuntimeError("no OBS section")
    rects = {}
    layer = None
    for end in range(start + 1, len(lines)):
        words = lines[end].replace(";", " ").split()
        if words == ["END"]:
            return start, end, rects
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
            rects.setdefault(layer, [])
        elif words[:1] == ["RECT"] and len(words) == 5 and layer:
            rects[layer].append(tuple(round(float(v) * dbu) for v in words[1:]))
        else:
            raise RuntimeError(f"unparsed obstruction line {end + 1}: {lines[end].strip()}")
    raise RuntimeError("OBS section without END")


def main():
    if len(sys.argv) != 4:
        print("usage: abstract_lef.py DATABASE.odb WHOLE.lef OUT.lef")
        return 2
    settings = read_settings()
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    db_tech = block.getTech()
    dbu = db_tech.getDbUnitsPerMicron()
    lines = open(sys.argv[2]).read().split("\n")
    start, end, rects = read_obstructions(lines, dbu)

    # Cut areas: the keep-out, and each reserved track widened by the layer's spacing, which the block's router kept
    size = round(float(settings["keepout_size"]) * dbu)
    core = box(block.getCoreArea())
    keepout = (core[2] - size, core[1], core[2], core[1] + size)
    cuts = {layer: [keepout] for layer in settings["keepout_layers"].split()}
    track_layer = settings["reserved_track_layer"]
    spacing = db_tech.findLayer(track_layer).getSpacing()
    die = box(block.getDieArea())
    tracks = []
    for obstruction in block.getObstructions():
        b = obstruction.getBBox()
        if b.getTechLayer() is not None and b.getTechLayer().getName() == track_layer and \
                b.xMin() <= die[0] and b.xMax() >= die[2]:
            tracks.append((die[0], b.yMin() - spacing, die[2], b.yMax() + spacing))
    if not tracks:
        raise RuntimeError(f"no reserved {track_layer} tracks in the database")
    cuts.setdefault(track_layer, []).extend(tracks)

    for layer, areas in cuts.items():
        for area in areas:
            rects[layer] = subtract(rects.get(layer, []), area)

    # Shapes of the block inside the cut areas
    kept = 0
    for layer, shape, _ in block_shapes(block):
        if layer in cuts and any(overlaps(shape, area) for area in cuts[layer]):
            rects[layer].append(shape)
            kept += 1

    body = ["  OBS"]
    for layer in rects:
        if rects[layer]:
            body.append(f"    LAYER {layer} ;")
            body.extend("     RECT  %s ;" % " ".join(microns(v, dbu) for v in r) for r in sorted(rects[layer]))
    body.append("  END")
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines[:start] + body + lines[end + 1:]))
    print(f"abstract: keep-out and {len(tracks)} reserved {track_layer} tracks cut out, "
          f"{kept} shapes of the block kept there as obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
