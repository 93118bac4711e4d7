"""Writes a broken copy of one hand-off view (python3).

Usage: python3 tests/handoff/break_views.py CASE IN OUT

Abstract cases: pin_deleted, pin_layer, top_metal, reserved_track, keepout, supply_strap, outline, unknown_line.
Liberty cases: arc_shifted (ch0_data[0] setup, rising data, 50 ps later), arc_deleted (clk to defect_data[0]).
"""
import re
import sys


def pin_block(text, name):
    start = text.index(f"  PIN {name}\n")
    end = text.index(f"  END {name}\n", start) + len(f"  END {name}\n")
    return start, end


def add_obstruction(text, layer, rect):
    start = text.index("\n  OBS\n") + len("\n  OBS\n")
    return text[:start] + f"    LAYER {layer} ;\n     RECT  {rect} ;\n" + text[start:]


def break_lef(case, text):
    if case == "pin_deleted":
        start, end = pin_block(text, "ch0_data[0]")
        return text[:start] + text[end:]
    if case == "pin_layer":
        start, end = pin_block(text, "defect_valid")
        block = re.sub(r"LAYER Metal\d", "LAYER Metal4", text[start:end])
        return text[:start] + block + text[end:]
    if case == "top_metal":
        return add_obstruction(text, "TopMetal2", "100 100 200 200")
    if case == "reserved_track":
        # A Metal5 obstruction across the whole die at the height of the first reserved track (y 27.2 to 27.4)
        return add_obstruction(text, "Metal5", "0 27 2360.16 27.6")
    if case == "keepout":
        return add_obstruction(text, "Metal2", "2250 100 2260 110")
    if case == "supply_strap":
        start, end = pin_block(text, "VDD")
        block = text[start:end]
        first = re.search(r"\n\s+RECT [^\n]*", block)
        return text[:start] + block[:first.start()] + block[first.end():] + text[end:]
    if case == "outline":
        return re.sub(r"SIZE (\S+) BY (\S+) ;", lambda m: f"SIZE {float(m.group(1)) + 1:.2f} BY {m.group(2)} ;", text, count=1)
    if case == "unknown_line":
        return add_obstruction(text, "Metal3", "0 0 1 1").replace("    LAYER Metal3 ;\n     RECT  0 0 1 1 ;\n",
                                                                   "    LAYER Metal3 ;\n     POLYGON 0 0 1 0 1 1 0 1 ;\n", 1)
    raise SystemExit(f"unknown abstract case {case}")


def break_liberty(case, text):
    if case == "arc_shifted":
        start = text.index('pin("ch0_data[0]")')
        start = text.index("timing_type : setup_rising;", start)
        match = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);').search(text, start)
        shifted = f"{float(match.group(1)) + 0.05:.5f}"
        return text[:match.start(1)] + shifted + text[match.end(1):]
    if case == "arc_deleted":
        start = text.index('pin("defect_data[0]")')
        start = text.rindex("timing() {", 0, text.index("timing_type : rising_edge;", start))
        depth = 0
        for end in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                return text[:start] + text[end + 1:]
    raise SystemExit(f"unknown Liberty case {case}")


def main():
    case, source, target = sys.argv[1:4]
    text = open(source).read()
    broken = break_liberty(case, text) if case.startswith("arc_") else break_lef(case, text)
    if broken == text:
        raise SystemExit(f"{case} changed nothing in {source}")
    open(target, "w").write(broken)


if __name__ == "__main__":
    main()
