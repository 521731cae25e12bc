#!/usr/bin/env python3
"""Layer mix of a level's global routes and the wire RC that it implies.

Usage: guide_layers.py GUIDE_FILE SET_RC_TCL [MIN_LENGTH_UM]

Reads the guides that the global-route stage writes (write_guides) and the
kit's per-layer RC table (set_layer_rc lines), and prints for all nets and for
the nets longer than MIN_LENGTH_UM (default 100) the share of length on each
signal layer and the length-weighted mean resistance (kOhm/um) and capacitance
(fF/um). A guide rectangle covers every gcell that the route crosses, so the
lengths are those of the guides, not of the wires.
"""
import collections
import re
import sys


def read_rc(path):
    rc = {}
    pattern = re.compile(r"set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)")
    for line in open(path):
        match = pattern.search(line)
        if match:
            rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not rc:
        sys.exit(f"no set_layer_rc lines in {path}")
    return rc


def read_guides(path, rc):
    """Yield (net, Counter of um per layer) for each net of the guide file."""
    net = None
    lengths = None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line == "(":
            lengths = collections.Counter()
        elif line == ")":
            yield net, lengths
            net = None
        else:
            fields = line.split()
            if len(fields) == 5:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                if fields[4] in rc and fields[4] != "M1":
                    lengths[fields[4]] += max(x1 - x0, y1 - y0) / 1000.0
            elif len(fields) == 1:
                net = fields[0]
            else:
                sys.exit(f"{path}:{number}: unread line: {line}")


def report(name, lengths, rc):
    total = sum(lengths.values())
    if total == 0:
        sys.exit(f"no routed length for {name}")
    resistance = sum(rc[layer][0] * length for layer, length in lengths.items()) / total
    capacitance = sum(rc[layer][1] * length for layer, length in lengths.items()) / total
    shares = " ".join(f"{layer} {100 * lengths[layer] / total:.1f}%" for layer in sorted(lengths))
    print(f"{name}: {total:.0f} um, {shares}, R {resistance:.3e} kOhm/um, C {capacitance:.3e} fF/um")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    rc = read_rc(sys.argv[2])
    minimum = float(sys.argv[3]) if len(sys.argv) == 4 else 100.0
    every = collections.Counter()
    long_nets = collections.Counter()
    nets = 0
    for _, lengths in read_guides(sys.argv[1], rc):
        nets += 1
        every.update(lengths)
        if sum(lengths.values()) > minimum:
            long_nets.update(lengths)
    if nets == 0:
        sys.exit(f"no nets in {sys.argv[1]}")
    report(f"all {nets} nets", every, rc)
    report(f"nets over {minimum:g} um", long_nets, rc)


if __name__ == "__main__":
    main()
