"""Port arcs of the Liberty views of scatter_fusion against the block's own timing (python3).

Usage: python3 scripts/compare_liberty.py VIEWS_DIR DATABASE.odb [CORNER ...]

For each corner (slow, typ and fast by default) and mode, one openroad session times the routed database
with that corner's scaled SPEF from VIEWS_DIR and the mode's SDC, read as sign-off reads it. As in the views,
the SDC's driving cells are cleared, and its derates are set aside as write_timing_model sets them aside,
since the Liberty holds the block's timing without on-chip variation. Each arc below is then worked out from
the block's worst path and compared with the Liberty view, within TOLERANCE_NS:
  setup, hold       data delay from the port, less the capture clock latency, plus the check's margin
  clock to output   arrival at the port from the clock pin's edge at the SDC's load, against the
                    Liberty table at that net's total capacitance
One line an arc with PASS or FAIL; the exit status is 1 on any mismatch, missing arc or failed session.
"""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SDC = {"func": "flow/sdc/scatter_fusion.sdc", "shift": "flow/sdc/scatter_fusion_shift.sdc"}
LIBERTY = {"func": "scatter_fusion_{corner}.lib", "shift": "scatter_fusion_shift_{corner}.lib"}
CELL_LIBS = {"slow": ("stdcell_slow_1p08V_125C", "slow_1p08V_125C"), "typ": ("stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
             "fast": ("stdcell_fast_1p32V_m40C", "fast_1p32V_m55C")}
ARCS = {
    "func": [("setup", "ch0_data[0]", "clk"), ("hold", "ch0_data[0]", "clk"), ("setup", "s_axi_wdata[0]", "s_axi_aclk"),
             ("clock_to_output", "defect_data[0]", "clk"), ("clock_to_output", "s_axi_rdata[0]", "s_axi_aclk")],
    "shift": [("setup", "scan_in[0]", "clk"), ("hold", "scan_in[0]", "clk"), ("clock_to_output", "scan_out[0]", "clk")],
}
TIMING_TYPE = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}
TABLE = {("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
         ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
         ("clock_to_output", "rise"): "cell_rise", ("clock_to_output", "fall"): "cell_fall"}
TOLERANCE_NS = 0.005
SESSION_SECONDS = 1200

SESSION = r"""
source $::env(SF_ROOT)/flow/scripts/common.tcl
define_corners {corner}
read_liberty -corner {corner} $platform_dir/lib/sg13g2_{cells}.lib
foreach master $sram_masters {{ read_liberty -corner {corner} $sram_dir/lib/${{master}}_{srams}.lib }}
read_db {odb}
read_spef {spef}
set ::clock_tree_built 1
set ::SIGNOFF_MODE {mode}
read_sdc {sdc}
foreach port [all_inputs] {{ sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all }}
unset_timing_derate
read_spef {spef}
proc arc {{kind port clock}} {{
  foreach rf {{rise fall}} {{
    if {{$kind eq "clock_to_output"}} {{
      set ends [find_timing_paths -rise_from [get_clocks $clock] -${{rf}}_to [get_ports $port] -path_delay max]
    }} else {{
      set ends [find_timing_paths -${{rf}}_from [get_ports $port] -to [get_clocks $clock] \
        -path_delay [expr {{$kind eq "setup" ? "max" : "min"}}]]
    }}
    if {{[llength $ends] == 0}} {{ puts "ARC $kind $port $clock $rf none"; continue }}
    set end [lindex $ends 0]
    set data [expr {{[$end data_arrival_time] - [[[$end path] start_path] arrival]}}]
    if {{$kind eq "setup"}} {{
      set value [expr {{$data - [$end target_clk_delay] + [$end margin]}}]
      set edge [[$end target_clk_edge] transition]
    }} elseif {{$kind eq "hold"}} {{
      set value [expr {{[$end target_clk_delay] - $data + [$end margin]}}]
      set edge [[$end target_clk_edge] transition]
    }} else {{
      set value [$end data_arrival_time]
      set edge "^"
      utl::teeStringBegin
      report_net -digits 6 $port
      regexp {{Total capacitance: (\S+)}} [utl::teeStringEnd] -> load
    }}
    puts "ARC $kind $port $clock $rf $edge [expr {{$value * 1e9}}] [expr {{[info exists load] ? $load : 0}}]"
  }}
}}
{calls}
puts "SESSION-END"
"""


def parse_liberty(text):
    """Nested groups as (name, args, attributes, groups); attributes map a name to its value or argument list."""
    tokens = re.findall(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|\\|[^\s{}();:,"\\]+', text, re.S)
    tokens = [t for t in tokens if not t.startswith("/*") and t != "\\"]
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                end = tokens.index(";", position)
                attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                args = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    sub_attributes, sub_groups = group_body()
                    position += 1
                    groups.append((name, args, sub_attributes, sub_groups))
                else:
                    attributes[name] = args
                    position += 1 if tokens[position] == ";" else 0
            else:
                raise RuntimeError(f"Liberty not understood at '{' '.join(tokens[position:position + 6])}'")
        return attributes, groups

    attributes, groups = group_body()
    return groups


def find_pins(groups):
    pins = {}
    for name, args, attributes, subgroups in groups:
        if name == "pin":
            pins[args[0]] = subgroups
        else:
            pins.update(find_pins(subgroups))
    return pins


def numbers(values):
    return [float(v) for item in values for v in item.split(",") if v.strip()]


def liberty_value(pins, kind, port, clock, rf, load):
    for name, _, attributes, tables in pins.get(port, []):
        if name != "timing" or attributes.get("related_pin") != clock or attributes.get("timing_type") != TIMING_TYPE[kind]:
            continue
        for table_name, _, table, _ in tables:
            if table_name != TABLE[(kind, rf)]:
                continue
            values = numbers(table["values"])
            if len(values) == 1:
                return values[0]
            index = numbers(table["index_1"])
            i = 1
            while i < len(index) - 1 and index[i] < load:
                i += 1
            low, high = index[i - 1], index[i]
            return values[i - 1] + (values[i] - values[i - 1]) * (load - low) / (high - low)
    return None


def run_session(corner, mode, views, odb, work):
    cells, srams = CELL_LIBS[corner]
    calls = "\n".join(f"arc {kind} {{{port}}} {clock}" for kind, port, clock in ARCS[mode])
    script = os.path.join(work, f"{corner}_{mode}.tcl")
    with open(script, "w") as out:
        out.write(SESSION.format(corner=corner, cells=cells, srams=srams, odb=odb, mode=mode, calls=calls,
                                 spef=os.path.join(views, f"scatter_fusion_{corner}.spef"),
                                 sdc=os.path.join(ROOT, SDC[mode])))
    env = dict(os.environ, SF_ROOT=ROOT, SF_BUILD=work, SF_THREADS="4")
    log = os.path.join(work, f"{corner}_{mode}.log")
    try:
        result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", script], env=env, cwd=work,
                                capture_output=True, text=True, timeout=SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"openroad did not finish: {error}"
    open(log, "w").write(result.stdout + result.stderr)
    if result.returncode != 0 or "SESSION-END" not in result.stdout:
        return None, f"openroad session failed, log {log}"
    arcs = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["ARC"]:
            arcs[tuple(words[1:5])] = words[5:]
    return arcs, ""


def main():
    if len(sys.argv) < 3:
        print("usage: compare_liberty.py VIEWS_DIR DATABASE.odb [CORNER ...]")
        return 2
    views, odb = (os.path.abspath(p) for p in sys.argv[1:3])
    corners = sys.argv[3:] or ["slow", "typ", "fast"]
    failures = 0
    compared = 0
    work = tempfile.mkdtemp(prefix="compare_liberty_")
    for corner in corners:
        for mode in ARCS:
            label = f"{corner} {mode}"
            path = os.path.join(views, LIBERTY[mode].format(corner=corner))
            if corner not in CELL_LIBS or not os.path.isfile(path) or not os.path.isfile(odb):
                print(f"FAIL {label}: no Liberty view {path}, database {odb} or corner {corner}")
                failures += 1
                continue
            try:
                pins = find_pins(parse_liberty(open(path).read()))
            except (RuntimeError, IndexError, ValueError) as error:
                print(f"FAIL {label}: {path} not read: {error}")
                failures += 1
                continue
            block, message = run_session(corner, mode, views, odb, work)
            if block is None:
                print(f"FAIL {label}: {message}")
                failures += 1
                continue
            for kind, port, clock in ARCS[mode]:
                problems = []
                figures = []
                for rf in ("rise", "fall"):
                    found = block.get((kind, port, clock, rf))
                    if not found or found[0] == "none":
                        problems.append(f"{rf}: no path in the block")
                        continue
                    edge, value, load = found[0], float(found[1]), float(found[2])
                    if edge != "^":
                        problems.append(f"{rf}: path on the clock's falling edge")
                    lib = liberty_value(pins, kind, port, clock, rf, load)
                    if lib is None:
                        problems.append(f"{rf}: no {TIMING_TYPE[kind]} arc from {clock} in the Liberty")
                        continue
                    compared += 1
                    figures.append(f"{rf} {lib:.4f}/{value:.4f}")
                    if abs(lib - value) > TOLERANCE_NS:
                        problems.append(f"{rf} differs by {lib - value:+.4f} ns")
                failures += bool(problems)
                print(f"{'FAIL' if problems else 'PASS'} {label} {kind} {port} from {clock}: Liberty/block "
                      f"{', '.join(figures) or '-'} ns" + ("; " + "; ".join(problems) if problems else ""))
    print(f"{compared} arc tables compared within {TOLERANCE_NS} ns, {failures} failures")
    return 1 if failures or compared == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
