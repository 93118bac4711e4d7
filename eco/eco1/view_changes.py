#!/usr/bin/env python3
"""Differences between the hand-off views of release 1.3 and those of ECO 1.

Usage: view_changes.py BASE_VIEWS ECO_VIEWS REPORT

The abstract LEF is compared as text. Each Liberty model is read as a list of
numbers keyed by pin, related pin, timing type, table and position, and the
report gives the largest change of each model and its arc. A view missing on
either side, a Liberty number that does not parse, or a key found on one side
only stops the script with an error.
"""
import re
import sys
from pathlib import Path

LIBERTY = [f"scatter_fusion{m}_{c}.lib" for m in ("", "_shift") for c in ("slow", "typ", "fast")]
PIN = re.compile(r'^\s*pin\("([^"]+)"\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'^\s*(\w+)\((\w+)\)\s*\{')
VALUES = re.compile(r'^\s*values\((.*)\);?\s*$')
CAP = re.compile(r'^\s*capacitance\s*:\s*([-0-9.eE+]+)')


def read_liberty(path):
    numbers = {}
    pin = related = kind = table = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if m := PIN.match(line):
            pin, related, kind, table = m.group(1), None, None, None
        elif m := RELATED.match(line):
            related = m.group(1)
        elif m := TYPE.match(line):
            kind = m.group(1)
        elif m := TABLE.match(line):
            table = m.group(1)
        elif pin and (m := CAP.match(line)):
            numbers[(pin, "", "", "capacitance", 0)] = float(m.group(1))
        elif pin and (m := VALUES.match(line)):
            text = m.group(1).replace('"', " ").replace(",", " ").replace("\\", " ")
            try:
                values = [float(v) for v in text.split()]
            except ValueError:
                sys.exit(f"{path}:{number}: values do not parse: {line.strip()}")
            for i, v in enumerate(values):
                key = (pin, related or "", kind or "", table or "", i)
                if key in numbers:
                    sys.exit(f"{path}:{number}: table {key} appears twice")
                numbers[key] = v
    if not numbers:
        sys.exit(f"{path}: no pin numbers found")
    return numbers


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base, eco, report = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    lines = []
    for name in ["scatter_fusion.lef"] + LIBERTY:
        for side in (base, eco):
            if not (side / name).is_file():
                sys.exit(f"{side / name} is missing")
    same = (base / "scatter_fusion.lef").read_bytes() == (eco / "scatter_fusion.lef").read_bytes()
    lines.append(f"abstract scatter_fusion.lef {'identical' if same else 'CHANGED'}")
    for name in LIBERTY:
        old, new = read_liberty(base / name), read_liberty(eco / name)
        if old.keys() != new.keys():
            only = sorted(set(old) ^ set(new))[:5]
            sys.exit(f"{name}: tables differ in structure, first keys on one side only {only}")
        changed = [(abs(new[k] - old[k]), k) for k in old if new[k] != old[k]]
        worst = max(changed, default=(0.0, None))
        arc = "-" if worst[1] is None else "{} {} {} {}".format(*worst[1][:4])
        lines.append(f"liberty {name} numbers {len(old)} changed {len(changed)} "
                     f"largest {worst[0]:.5f} at {arc}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
