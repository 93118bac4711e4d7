# Layers on which any routed shape of a signal net differs between two wire dumps of dump_wires.tcl.
#   python3 eco/eco1/layer_changes.py BEFORE.txt AFTER.txt REPORT.txt
import collections
import sys


def shapes(path):
    with open(path) as handle:
        found = set(line.split() and tuple(line.split()) for line in handle if line.strip())
    if not found:
        sys.exit(f"no shapes in {path}")
    return found


def main(before_path, after_path, report_path):
    before = shapes(before_path)
    after = shapes(after_path)
    removed = collections.Counter(shape[1] for shape in before - after)
    added = collections.Counter(shape[1] for shape in after - before)
    nets = sorted({shape[0] for shape in before ^ after})
    layers = sorted(set(removed) | set(added))
    lines = [f"shapes_before {len(before)}", f"shapes_after {len(after)}", f"nets_changed {len(nets)}",
             f"layers_changed {' '.join(layers) if layers else 'none'}"]
    for layer in layers:
        lines.append(f"layer {layer} removed {removed[layer]} added {added[layer]}")
    for net in nets:
        lines.append(f"net {net}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4 + len(layers)]))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: layer_changes.py BEFORE.txt AFTER.txt REPORT.txt")
    main(*sys.argv[1:])
