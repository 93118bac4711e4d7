"""Density check of the block's GDS with the kit's density deck.

Usage: $PYTHON_EXE scripts/density_check.py GDS RUN_DIR [--top CELL] [--threads N] [--timeout S] [--reuse]

The kit's deck runs in density-only mode in RUN_DIR (emptied first; --reuse reads a finished run
instead). Its log gives each layer's global density and its result database the rules it found
violated. The deck reports a window figure only for a window that fails, so the worst 800 um window of
every layer is measured here on the deck's own window grid and compared with the deck's verdict.

One line a rule with the measured figure, the limit and PASS, FAIL or CHIP. Rules of Metal5 and
TopMetal2 are left to the chip and never fail the check. The exit status is 1 on any failed rule, on a
deck that did not finish, on a missing or unreadable log or result database, on a rule name or layer
that the check does not know, and on a window figure that disagrees with the deck.
"""
import argparse
import json
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

PDK_ROOT = os.environ.get("PDK_ROOT", "")
DRC_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
DEFAULT_JSON = os.path.join(DRC_DIR, "rule_decks", "sg13g2_tech_default.json")

# Layer, kind, direction and rule value key of every rule in the density deck
RULES = {
    "AFil.g": ("Activ", "global", "min", "AFil_g"),
    "AFil.g1": ("Activ", "global", "max", "AFil_g1"),
    "AFil.g2": ("Activ", "window", "min", "AFil_g2"),
    "AFil.g3": ("Activ", "window", "max", "AFil_g3"),
    "GFil.g": ("GatPoly", "global", "min", "GFil_g"),
    "M1.j": ("Metal1", "global", "min", "M1_j"),
    "M1.k": ("Metal1", "global", "max", "M1_k"),
    "TM1.c": ("TopMetal1", "global", "min", "TM1_c"),
    "TM1.d": ("TopMetal1", "global", "max", "TM1_d"),
    "TM2.c": ("TopMetal2", "global", "min", "TM2_c"),
    "TM2.d": ("TopMetal2", "global", "max", "TM2_d"),
    "LBE.i": ("LBE", "global", "max", "LBE_i"),
}
for n in range(2, 6):
    RULES[f"M{n}.j"] = (f"Metal{n}", "global", "min", "Mn_j")
    RULES[f"M{n}.k"] = (f"Metal{n}", "global", "max", "Mn_k")
for n in range(1, 6):
    RULES[f"M{n}Fil.h"] = (f"Metal{n}", "window", "min", "MFil_h")
    RULES[f"M{n}Fil.k"] = (f"Metal{n}", "window", "max", "MFil_k")
for abbrev, name in (("M1", "Metal1"), ("M2", "Metal2"), ("M3", "Metal3"), ("M4", "Metal4"),
                     ("M5", "Metal5"), ("TM1", "TopMetal1"), ("TM2", "TopMetal2")):
    RULES[f"Slt.i_{abbrev}"] = (name, "slit", "min", "Slt_i")
RULE_ORDER = list(RULES)

# The chip fills these layers; the block leaves TopMetal2 empty and Metal5 partly reserved.
CHIP_LAYERS = ("Metal5", "TopMetal2")
REPORT_LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
                 "TopMetal2", "LBE")

# Layers as the deck reads them: drawn and filler shapes joined, slits taken out
WINDOW_LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
}

# A window within this many points of its limit may fall either way between two area computations.
LIMIT_TOLERANCE = 0.05
# Largest difference allowed between the deck's figure for a failing window and the one measured here
FIGURE_TOLERANCE = 0.1

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def rule_values(run_log):
    values = json.load(open(DEFAULT_JSON))["drc_rules"]
    match = re.search(r"Using DRC JSON file: (\S+)", run_log)
    if match and os.path.abspath(match.group(1)) != os.path.abspath(DEFAULT_JSON):
        values = dict(values, **json.load(open(match.group(1)))["drc_rules"])
    return values


def run_deck(gds, top, run_dir, threads, timeout):
    if os.path.isdir(run_dir):
        shutil.rmtree(run_dir)
    os.makedirs(run_dir)
    command = ["python3", os.path.join(DRC_DIR, "run_drc.py"), f"--path={gds}", f"--topcell={top}",
               "--density_only", f"--density_thr={threads}", f"--run_dir={run_dir}"]
    print("deck: " + " ".join(command), flush=True)
    with open(os.path.join(run_dir, "run_drc.out"), "w") as out:
        # The runner starts KLayout through a shell, so a time-out ends the whole process group.
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
    # The runner exits with 1 on violations as well, so its status only tells a finished run apart
    # when the log below is read.
    return status


def read_text(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{what} {path} missing or empty")
        return None
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def parse_log(text):
    densities = {}
    for layer, value in re.findall(r"(\w+)\s+Density % =\s*([0-9.]+)%", text):
        densities[layer] = float(value)
    executed = re.findall(r"Executing rule (\S+)", text)
    bbox = re.search(r"Using bbox \(([-0-9.]+),([-0-9.]+);([-0-9.]+),([-0-9.]+)\) for density", text)
    return densities, executed, tuple(float(v) for v in bbox.groups()) if bbox else None


def parse_rdb(path):
    """Rule names of the result database and the figures of each marker."""
    root = ET.parse(path).getroot()
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise ValueError("not a complete result database")
    categories = [c.findtext("name", "").strip("'") for c in root.find("categories")]
    markers = {}
    for item in root.find("items"):
        rule = item.findtext("category", "").strip("'")
        texts = [v.text or "" for v in item.iter("value")]
        figure = None
        window = None
        for text in texts:
            found = re.search(r"ratio_percent\s*:\s*([-0-9.]+)", text)
            if found:
                figure = float(found.group(1))
            found = re.search(r"window_bbox_um\s*:\s*\(([-0-9.]+),([-0-9.]+)\) - \(([-0-9.]+),([-0-9.]+)\)", text)
            if found:
                window = tuple(round(float(v), 2) for v in found.groups())
        markers.setdefault(rule, []).append((figure, window))
    return categories, markers


def window_origins(low, high, size, step):
    """Window origins along one axis as the deck lays them out, with its backup window at the far edge."""
    extent = high - low
    count = max(1 + math.floor((extent - size) / step), 1)
    origins = [low + k * step for k in range(count)]
    if extent > size + (count - 1) * step:
        origins.append(low + max(extent - size, 0.0))
    return origins


class Areas(kdb.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


def measure_windows(gds, top, bbox, size, step, threads):
    """Density of every deck window on each window layer, in percent, keyed by window box."""
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"no cell {top} in {gds}")
    left, bottom, right, upper = bbox
    xs = window_origins(left, right, size, step)
    ys = window_origins(bottom, upper, size, step)
    # Every window is two by two tiles of one step. Windows whose origins share the grid of the first
    # window go in one tiling run; the backup windows at the top and right edge get runs of their own.
    groups = {}
    for x in xs:
        for y in ys:
            gx = left if abs((x - left) / step - round((x - left) / step)) < 1e-6 else x
            gy = bottom if abs((y - bottom) / step - round((y - bottom) / step)) < 1e-6 else y
            groups.setdefault((gx, gy), []).append((x, y))
    results = {name: {} for name in WINDOW_LAYERS}
    for (gx, gy), windows in groups.items():
        nx = max(round((x - gx) / step) for x, _ in windows) + 2
        ny = max(round((y - gy) / step) for _, y in windows) + 2
        tiler = kdb.TilingProcessor()
        tiler.dbu = layout.dbu
        tiler.threads = threads
        tiler.tile_size(step, step)
        tiler.tile_origin(gx, gy)
        tiler.tiles(nx, ny)
        receivers = {}
        for index, (name, (drawn, slits)) in enumerate(WINDOW_LAYERS.items()):
            terms = []
            for k, (layer, datatype) in enumerate(drawn + slits):
                found = layout.find_layer(layer, datatype)
                var = f"l{index}_{k}"
                if found is None:
                    continue
                tiler.input(var, layout, cell.cell_index(), found)
                terms.append((var, (layer, datatype) in slits))
            receivers[name] = Areas()
            tiler.output(f"o{index}", receivers[name])
            plus = [v for v, slit in terms if not slit]
            minus = [v for v, slit in terms if slit]
            if not plus:
                tiler.queue(f"_output(o{index}, 0.0)")
                continue
            expression = "(" + " + ".join(plus) + ")"
            for v in minus:
                expression = f"({expression} - {v})"
            tiler.queue(f"_output(o{index}, to_f({expression}.area(_tile.bbox)))")
        tiler.execute("density windows")
        dbu2 = layout.dbu * layout.dbu
        for name, receiver in receivers.items():
            for x, y in windows:
                ix = round((x - gx) / step)
                iy = round((y - gy) / step)
                area = sum(receiver.values.get((ix + i, iy + j), 0.0) for i in (0, 1) for j in (0, 1)) * dbu2
                box = (max(x, left), max(y, bottom), min(x + size, right), min(y + size, upper))
                chip = (box[2] - box[0]) * (box[3] - box[1])
                if chip <= 0:
                    continue
                results[name][tuple(round(v, 2) for v in (x, y, x + size, y + size))] = 100.0 * area / chip
    return results


def main():
    parser = argparse.ArgumentParser(description="Density check with the kit's density deck")
    parser.add_argument("gds")
    parser.add_argument("run_dir")
    parser.add_argument("--top", default="scatter_fusion")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="read a finished run in RUN_DIR")
    args = parser.parse_args()
    gds = os.path.abspath(args.gds)
    run_dir = os.path.abspath(args.run_dir)
    if not os.path.isfile(gds):
        fail(f"GDS {gds} not found")
        return 1
    if not os.path.isfile(DEFAULT_JSON):
        fail(f"kit's density deck not found under {DRC_DIR}")
        return 1

    # Deck run
    if not args.reuse:
        status = run_deck(gds, args.top, run_dir, args.threads, args.timeout)
        if status is None:
            fail(f"density deck did not finish within {args.timeout} s")
            return 1
        print(f"deck exit status {status}")
    stem = os.path.splitext(os.path.basename(gds))[0]
    log_path = os.path.join(run_dir, f"{stem}_{args.top}_density.log")
    rdb_path = os.path.join(run_dir, f"{stem}_{args.top}_density.lyrdb")
    runner_logs = sorted(f for f in os.listdir(run_dir) if re.match(r"drc_run_.*\.log$", f)) \
        if os.path.isdir(run_dir) else []
    runner_text = read_text(os.path.join(run_dir, runner_logs[-1]), "runner log") if runner_logs else None
    if runner_text is None:
        fail(f"no runner log in {run_dir}")
    log_text = read_text(log_path, "deck log")
    if log_text is None or runner_text is None:
        return 1
    if "KLayout DRC run for density table completed" not in log_text:
        fail("deck log ends before the density report; the deck did not finish")
        return 1
    if f"design {gds}," not in runner_text and f"design {os.path.realpath(gds)}," not in runner_text:
        fail(f"runner log names another layout than {gds}")
    if not os.path.isfile(rdb_path):
        fail(f"result database {rdb_path} missing")
        return 1
    try:
        categories, markers = parse_rdb(rdb_path)
    except (ET.ParseError, ValueError) as error:
        fail(f"result database {rdb_path} unreadable: {error}")
        return 1

    # Rule names
    densities, executed, bbox = parse_log(log_text)
    values = rule_values(runner_text)
    for name in sorted(set(executed) | set(categories) | set(markers)):
        if name not in RULES:
            fail(f"rule {name} of the deck is not known to this check")
    for name in RULE_ORDER:
        if name not in executed:
            fail(f"rule {name} was not executed by the deck")
    for layer in REPORT_LAYERS:
        if layer not in densities:
            fail(f"no global density of {layer} in the deck log")
    unknown_layers = set(densities) - set(REPORT_LAYERS)
    if unknown_layers:
        fail(f"deck log reports layers unknown to this check: {' '.join(sorted(unknown_layers))}")
    if bbox is None:
        fail("no density window origin in the deck log")
        return 1

    # Window figures
    size = float(values["AFil_g_w"])
    if float(values["MFil_h_w"]) != size:
        fail("Activ and metal windows differ in size; the window measurement assumes one size")
        return 1
    print(f"measuring {size:.0f} um windows on {args.threads} threads", flush=True)
    windows = measure_windows(gds, args.top, bbox, size, 0.5 * size, args.threads)
    for name, found in windows.items():
        if not found:
            fail(f"no density window measured on {name}")

    # Rules
    print(f"{'rule':<10} {'layer':<10} {'kind':<7} {'limit':>9} {'figure':>8} {'markers':>8}  result")
    for name in RULE_ORDER:
        layer, kind, direction, key = RULES[name]
        limit = 100.0 * float(values[key])
        found = markers.get(name, [])
        owner_is_chip = layer in CHIP_LAYERS
        if kind == "global":
            figure = densities.get(layer)
        elif kind == "window":
            measured = windows[layer]
            figure = (min if direction == "min" else max)(measured.values()) if measured else None
            if figure is not None:
                beyond = figure < limit if direction == "min" else figure > limit
                if abs(figure - limit) > LIMIT_TOLERANCE and beyond != bool(found):
                    fail(f"{name}: worst window {figure:.2f}% but the deck reports {len(found)} markers")
                for deck_figure, box in found:
                    ours = measured.get(box)
                    if ours is None or deck_figure is None or abs(ours - deck_figure) > FIGURE_TOLERANCE:
                        fail(f"{name}: deck window {box} at {deck_figure}% measured here as {ours}")
        else:
            figure = None
        if kind != "slit" and figure is None:
            fail(f"{name}: no figure")
        if kind == "global" and figure is not None:
            beyond = figure < limit if direction == "min" else figure > limit
            if abs(figure - limit) > LIMIT_TOLERANCE and beyond != bool(found):
                fail(f"{name}: log figure {figure:.2f}% disagrees with the deck's {len(found)} markers")
        if found and owner_is_chip:
            result = "CHIP"
        elif found:
            result = "FAIL"
            failures.append(name)
        else:
            result = "PASS"
        bound = f"{'>=' if direction == 'min' else '<='}{limit:.2f}%"
        shown = f"{figure:.2f}%" if figure is not None else "-"
        print(f"{name:<10} {layer:<10} {kind:<7} {bound:>9} {shown:>8} {len(found):>8}  {result}")

    # GatPoly has no window rule in the deck; its worst window is shown for the record.
    if windows["GatPoly"]:
        print(f"GatPoly lowest window {min(windows['GatPoly'].values()):.2f}%, "
              f"highest {max(windows['GatPoly'].values()):.2f}%")
    if failures:
        print(f"density check FAILED: {len(failures)} failures")
        return 1
    print("density check PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
