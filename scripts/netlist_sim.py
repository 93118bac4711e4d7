"""Icarus simulations of a scatter_fusion netlist: scan shift and four-state reset.

  netlist_sim.py scan NETLIST CHAIN_REPORT WORK_DIR   chains from the stitching report
  netlist_sim.py x NETLIST WORK_DIR

Cells come from a run-time copy of the kit's Verilog (scripts/sim_cell_models.py), the SRAMs from
the kit's functional models. The run passes only when the bench's last result line is a pass; a
missing file, a failed compile or a crash fails it.
"""
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
BENCHES = {
    "scan": ("scan_shift_tb", os.path.join(ROOT, "tests", "dft", "scan_shift_tb.sv"), "SCAN"),
    "x": ("reset_x_tb", os.path.join(ROOT, "tests", "dft", "reset_x_tb.sv"), "XSIM"),
}
TIME_LIMIT_S = 1800


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def chain_lengths(report):
    lengths = {}
    for line in open(report):
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    if sorted(lengths) != list(range(8)):
        fail(f"{report} lists chains {sorted(lengths)}, not 0 to 7")
    return lengths


def run(mode, netlist, work, plusargs):
    top, bench, word = BENCHES[mode]
    for path in (netlist, bench):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(work, exist_ok=True)
    cells = os.path.join(work, "sg13g2_cells.v")
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "sim_cell_models.py"), cells], check=True)
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    srams = [os.path.join(sram_dir, name) for name in SRAM_MODELS]
    image = os.path.join(work, f"{top}.vvp")
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", image, bench, cells, netlist] + srams
    with open(compile_log, "w") as log:
        log.write(" ".join(command) + "\n")
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(image):
        fail(f"compile of {netlist} failed, log {compile_log}")
    sim_log = os.path.join(work, "sim.log")
    command = ["vvp", "-n", image] + plusargs
    with open(sim_log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            fail(f"simulation ran over {TIME_LIMIT_S} s, log {sim_log}")
    lines = [line.rstrip() for line in open(sim_log)]
    results = [line for line in lines if line.startswith(word + " ")]
    for line in lines[1:]:
        if not line.startswith(("VCD", "WARNING: ")) and "$finish" not in line:
            print(line)
    if status != 0:
        fail(f"vvp exit status {status}, log {sim_log}")
    if not results:
        fail(f"no {word} result line in {sim_log}")
    if results[-1] != f"{word} PASS" or any("FAIL" in line for line in results):
        fail(f"{mode} simulation of {netlist}, log {sim_log}")
    print(f"PASS {mode} simulation of {netlist}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "scan":
        netlist, report, work = sys.argv[2:]
        if not os.path.isfile(report):
            fail(f"missing {report}")
        lengths = chain_lengths(report)
        run("scan", netlist, work, [f"+length{chain}={lengths[chain]}" for chain in range(8)])
    elif len(sys.argv) == 4 and sys.argv[1] == "x":
        netlist, work = sys.argv[2:]
        run("x", netlist, work, [])
    else:
        print(__doc__)
        sys.exit(2)


if __name__ == "__main__":
    main()
