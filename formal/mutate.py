#!/usr/bin/env python3
"""Writes a mutated copy of RTL modules for the mutant proofs.

Each mutant names the RTL files it touches and exact text replacements in
them. Every module of those files is renamed with the suffix _mutant, and so
is every reference to one of them, so that the copy can be read beside the
unchanged RTL. A replacement whose text is not found exactly once stops the
script, so an RTL edit cannot turn a proof into a comparison of equal designs.

Usage: mutate.py ROOT MUTANT OUTPUT.sv
"""
import re
import sys

# Mutants of the sign-off draw, then one visible mutant for each proof harness.
MUTANTS = {
    # Calibration SRAM read enable '~write' stuck at 1 (write-through on writes)
    "cal_read_enable_high": {
        "files": ["rtl/sram_256x48.sv", "rtl/defect_sizer.sv"],
        "edits": [("rtl/sram_256x48.sv", ".A_REN      (~write),", ".A_REN      (1'b1),")],
    },
    # Delay-line SRAM enable register without its reset
    "delay_enable_no_reset": {
        "files": ["rtl/channel_delay_line.sv"],
        "edits": [(
            "rtl/channel_delay_line.sv",
            "  always_ff @(posedge clk or negedge rst_n) begin\n"
            "    if (!rst_n) begin\n"
            "      memory_enable <= 1'b0;\n"
            "    end else if (quiesce) begin\n",
            "  always_ff @(posedge clk) begin\n"
            "    if (quiesce) begin\n",
        )],
    },
    # Delay-line SRAM enable register output stuck at 1 (its only load is the SRAM enable)
    "delay_enable_high": {
        "files": ["rtl/channel_delay_line.sv"],
        "edits": [("rtl/channel_delay_line.sv", ".enable    (memory_enable),", ".enable    (1'b1),")],
    },
    # AXI read request raised without waiting for the core's read done to fall
    "read_request_guard": {
        "files": ["rtl/axi_lite_slave.sv"],
        "edits": [(
            "rtl/axi_lite_slave.sv",
            "read_request <= address_read_held_next & ~read_done & ~read_response_next;",
            "read_request <= address_read_held_next & ~read_response_next;",
        )],
    },
    # Visible: calibration SRAM reads never load DOUT
    "cal_read_enable_low": {
        "files": ["rtl/sram_256x48.sv", "rtl/defect_sizer.sv"],
        "edits": [("rtl/sram_256x48.sv", ".A_REN      (~write),", ".A_REN      (1'b0),")],
    },
    # Visible: delay-line SRAM enable stuck at 0
    "delay_enable_low": {
        "files": ["rtl/channel_delay_line.sv"],
        "edits": [("rtl/channel_delay_line.sv", ".enable    (memory_enable),", ".enable    (1'b0),")],
    },
    # Visible: AXI read request raised while the previous read response waits
    "read_request_response_guard": {
        "files": ["rtl/axi_lite_slave.sv"],
        "edits": [(
            "rtl/axi_lite_slave.sv",
            "read_request <= address_read_held_next & ~read_done & ~read_response_next;",
            "read_request <= address_read_held_next & ~read_done;",
        )],
    },
}


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in MUTANTS:
        sys.exit("usage: mutate.py ROOT MUTANT OUTPUT.sv, MUTANT one of " + ", ".join(MUTANTS))
    root, name, output = sys.argv[1:]
    mutant = MUTANTS[name]
    texts = {}
    for path in mutant["files"]:
        with open(f"{root}/{path}") as handle:
            texts[path] = handle.read()

    for path, old, new in mutant["edits"]:
        count = texts[path].count(old)
        if count != 1:
            sys.exit(f"mutate.py: {name}: expected text found {count} times in {path}: {old!r}")
        texts[path] = texts[path].replace(old, new)

    # Module renames across the copied files
    modules = []
    for text in texts.values():
        modules += re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE)
    if not modules:
        sys.exit(f"mutate.py: {name}: no module found")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\b")

    with open(output, "w") as handle:
        handle.write(f"// Mutant {name}, written by formal/mutate.py from the RTL\n")
        for path in mutant["files"]:
            handle.write(f"// From {path}\n")
            handle.write(pattern.sub(r"\1_mutant", texts[path]))
    print(f"mutate.py: {name}: {len(mutant['edits'])} edit(s), modules {', '.join(m + '_mutant' for m in modules)}")


if __name__ == "__main__":
    main()
