"""Broken copies of a netlist for the negative tests of the netlist simulations.

  break_netlist.py scan_skip IN.v OUT.v CHAIN        the middle flop of CHAIN is bypassed (one bit short)
  break_netlist.py reset_tie IN.v OUT.v INSTANCE     INSTANCE's RESET_B is tied high
"""
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", re.S)


def instances(text):
    found = {}
    for match in STATEMENT.finditer(text):
        pins = {pin: expression.strip() for pin, expression in CONNECTION.findall(match.group(3))}
        found[match.group(2).lstrip("\\")] = (match, pins)
    return found


def replace_pin(text, match, pin, expression):
    # An escaped identifier ends at white space
    if expression.startswith("\\"):
        expression = expression + " "
    statement = match.group(0)
    changed, count = re.subn(rf"\.{pin}\((.*?)\)(?=\s*[,)]|\s*$)", lambda _: f".{pin}({expression})", statement,
                             count=1, flags=re.S)
    if count != 1:
        sys.exit(f"no pin {pin} in {match.group(2)}")
    return text[:match.start()] + changed + text[match.end():]


def net_key(expression):
    return expression.strip().lstrip("\\").strip()


def scan_skip(text, chain):
    cells = instances(text)
    by_scan_input = {}
    for name, (match, pins) in cells.items():
        if "SCD" in pins:
            by_scan_input.setdefault(net_key(pins["SCD"]), []).append(name)
    order = []
    net = f"scan_in[{chain}]"
    while net in by_scan_input and len(order) <= len(cells):
        if len(by_scan_input[net]) != 1:
            sys.exit(f"net {net} feeds {len(by_scan_input[net])} scan inputs")
        name = by_scan_input[net][0]
        order.append(name)
        net = net_key(cells[name][1]["Q"])
    if len(order) < 4:
        sys.exit(f"chain {chain} has {len(order)} flops in the netlist")
    middle = len(order) // 2
    before, skipped, after = order[middle - 1], order[middle], order[middle + 1]
    print(f"chain {chain}: {len(order)} flops, {skipped} bypassed, {after} now shifts from {before}")
    return replace_pin(text, cells[after][0], "SCD", cells[before][1]["Q"])


def reset_tie(text, instance):
    cells = instances(text)
    if instance not in cells:
        sys.exit(f"instance {instance} not found")
    match, pins = cells[instance]
    if "RESET_B" not in pins:
        sys.exit(f"{instance} has no RESET_B")
    print(f"{instance}: RESET_B {pins['RESET_B']} tied high")
    return replace_pin(text, match, "RESET_B", "1'b1")


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("scan_skip", "reset_tie"):
        print(__doc__)
        return 2
    mode, source, target, argument = sys.argv[1:]
    text = open(source).read()
    text = scan_skip(text, int(argument)) if mode == "scan_skip" else reset_tie(text, argument)
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
