"""Antenna ratios of the block's GDS, with the metal and gates inside the SRAMs, by the kit's antenna deck.

Usage: python3 scripts/antenna_gds.py GDS RUN_DIR [--top CELL] [--def DEF --lef LEF ...] [--threads N]
                                      [--timeout S]

The kit's deck counts a net as protected on every layer once any diffusion joins it, even where only a
higher metal reaches that diffusion. A copy written to RUN_DIR counts a driver or diode only from the
metal that joins it: each layer's share of the ratio is left out where a diffusion over 0.16 um2 is
already joined, and the limits without a protection diode apply to every net. The copy is made from
the installed deck at run time, and the check fails when one of its edits does not match exactly once.

One line a rule of the deck with its marker count, then one line a marker with its place and, given
the final DEF and the LEFs, the instance that holds the gate. The exit status is 1 on any marker, on
a deck that did not finish, and on a missing or unreadable report.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET

PDK_ROOT = os.environ.get("PDK_ROOT", "")
DECK_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")

# Edits of the kit's deck: pattern, replacement
EDITS = [
    (re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), "0"),
    (re.compile(r"\{ var =>"), '{ "d" => diode, var =>'),
    (re.compile(r"area\(#\{var\}\)"), "area(d) > 0.16 ? 0 : area(#{var})"),
    (re.compile(r"^ *script_dir = .*$", re.M), "script_dir = '%s'" % DECK_DIR),
]
RULE_NAME = re.compile(r"^Ant\.([acghi]|[bd]_\w+|[ef]_\w+)$")
LAST_STEP = "Executing rule Ant.i"
# Cumulative ratio behind each rule of the metal and via steps
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_KEYS = {}
for layer, key in zip(METALS, METAL_KEYS):
    RATIO_KEYS[f"Ant.b_{layer}"] = RATIO_KEYS[f"Ant.e_{layer}"] = key
for layer, key in zip(VIAS, VIA_KEYS):
    RATIO_KEYS[f"Ant.d_{layer}"] = RATIO_KEYS[f"Ant.f_{layer}"] = key


def write_deck(path):
    text = open(os.path.join(DECK_DIR, "antenna.drc")).read()
    for pattern, replacement in EDITS:
        text, count = pattern.subn(lambda match: replacement, text)
        if count != 1:
            print(f"FAIL deck edit {pattern.pattern!r} matched {count} times in the kit's deck, not once")
            return False
    with open(path, "w") as out:
        out.write(text)
    return True


def read_markers(lyrdb):
    tree = ET.parse(lyrdb)
    root = tree.getroot()
    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            rules[name] = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        rules.setdefault(rule, []).append(values)
    return rules


def marker_centre(values):
    numbers = []
    for value in values:
        if value.startswith(("polygon:", "box:")):
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[1])]
            break
    xs = numbers[0::2]
    ys = numbers[1::2]
    if not xs or len(xs) != len(ys):
        return None
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def marker_ratio(rule, values):
    """The cumulative ratio that the rule compared with its limit, or None"""
    key = RATIO_KEYS.get(rule)
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match and match.group(1) == key:
            return float(match.group(2))
    return None


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_instances(def_path, sizes):
    """Boxes of the placed instances, in um"""
    boxes = []
    units = 1000.0
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if not match or match.group(2) not in sizes:
                continue
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0 = int(x) / units
            y0 = int(y) / units
            boxes.append((x0, y0, x0 + width, y0 + height, name.replace("\\", ""), master))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("run_dir")
    parser.add_argument("--top", default="scatter_fusion")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"FAIL GDS {args.gds} not found")
        return 1
    run_dir = os.path.abspath(args.run_dir)
    shutil.rmtree(run_dir, ignore_errors=True)
    os.makedirs(run_dir)
    deck = os.path.join(run_dir, "antenna_strict.drc")
    if not write_deck(deck):
        return 1

    # The deck writes a relative report path beside the GDS, so every path is absolute.
    lyrdb = os.path.join(run_dir, "antenna.lyrdb")
    log = os.path.join(run_dir, "antenna.log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={lyrdb}", "-rd", f"log={log}",
               "-rd", f"threads={args.threads}"]
    with open(os.path.join(run_dir, "klayout.out"), "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"FAIL the deck ran over {args.timeout} s")
            return 1
    if status != 0:
        print(f"FAIL the deck stopped with status {status}, see {run_dir}/klayout.out")
        return 1
    if not os.path.isfile(log) or LAST_STEP not in open(log).read():
        print(f"FAIL the deck did not reach its last rule, see {log}")
        return 1
    try:
        rules = read_markers(lyrdb)
    except (OSError, ET.ParseError) as error:
        print(f"FAIL report {lyrdb} unreadable: {error}")
        return 1
    unknown = [name for name in rules if not RULE_NAME.match(name)]
    if unknown or not rules:
        print(f"FAIL report {lyrdb} names rules that the check does not know: {unknown or 'none at all'}")
        return 1

    boxes = []
    if args.def_path:
        boxes = read_instances(args.def_path, read_sizes(args.lef))
        if not boxes:
            print(f"FAIL no placed instance read from {args.def_path}")
            return 1
    total = 0
    for name in sorted(rules):
        count = len(rules[name])
        total += count
        if count:
            print(f"FAIL {name}: {count} markers")
    # One line a gate, with the first layer at which it fails and the ratio there
    gates = {}
    for name in sorted(rules, key=lambda rule: (rule.split("_")[0], (METALS + VIAS).index(rule.split("_")[1])
                                                  if "_" in rule else 0)):
        for values in rules[name]:
            centre = marker_centre(values)
            if centre is None:
                print(f"FAIL {name}: marker without a readable place: {values[:1]}")
                total += 1
                continue
            key = (round(centre[0], 3), round(centre[1], 3))
            if key in gates:
                gates[key][2] += 1
                continue
            gates[key] = [name, marker_ratio(name, values), 1]
    for (x, y), (name, ratio, count) in sorted(gates.items(), key=lambda item: -(item[1][1] or 0)):
        holders = [f"{box[4]} ({box[5]})" for box in boxes if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        figure = f"ratio {ratio:.1f}" if ratio is not None else "ratio not given"
        print(f"  gate at ({x:.2f}, {y:.2f}) um: {name}, {figure}, {count} markers; {', '.join(holders) or 'no instance'}")
    print(f"{len(rules)} rules, {total} markers on {len(gates)} gates")
    print("PASS antenna ratios of the GDS" if total == 0 else "FAIL antenna ratios of the GDS")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
