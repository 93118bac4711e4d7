"""Run-time copy of the kit's standard-cell Verilog for Icarus simulation of a netlist.

Icarus stops on the kit's specify blocks, and without them the cells' delayed_* nets are undriven,
so both are removed. Each flip-flop's state primitive gets a delay of 0.1 ns: the netlist has no
clock-tree delay, and a zero-delay output would race the next scan flop's capture.
Usage: python3 scripts/sim_cell_models.py OUTPUT.v
"""
import os
import re
import sys

FLOP_DELAY_NS = "0.1"


def main():
    if len(sys.argv) != 2:
        print("usage: sim_cell_models.py OUTPUT.v")
        return 2
    source_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    text = open(os.path.join(source_dir, "sg13g2_stdcell.v")).read()
    text, specify_blocks = re.subn(r"\n\s*specify\b.*?\bendspecify", "\n", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;", "", text, flags=re.M)
    text = text.replace("delayed_", "")
    text, flops = re.subn(r"^(\s*)(ihp_dff\w*)\s*\(", rf"\1\2 #{FLOP_DELAY_NS} (", text, flags=re.M)
    if specify_blocks < 50 or flops < 5:
        print(f"unexpected cell library: {specify_blocks} specify blocks, {flops} flip-flop primitives")
        return 1
    primitives = open(os.path.join(source_dir, "sg13g2_udp.v")).read()
    with open(sys.argv[1], "w") as out:
        out.write(primitives)
        out.write("\n")
        out.write(text)
    print(f"{sys.argv[1]}: {specify_blocks} specify blocks removed, {flops} flip-flop primitives delayed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
