#!/usr/bin/env python3
"""Nets of the ECO's netlist that are new or whose pins differ from the released netlist's, one a line."""

import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_shift import instances  # noqa: E402


def pins_by_net(path):
    text = re.sub(r"\(\*.*?\*\)", " ", Path(path).read_text(), flags=re.S)
    cells, joined = instances(text)
    if joined:
        sys.exit(f"changed_nets: {path} joins nets by assign, which this script does not follow")
    nets = defaultdict(set)
    for master, name, pins in cells:
        for pin, net in pins.items():
            if net is not None:
                nets[net].add((name, master, pin))
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: changed_nets.py RELEASED.v ECO.v")
    released, eco = pins_by_net(sys.argv[1]), pins_by_net(sys.argv[2])
    changed = sorted(net for net, pins in eco.items() if released.get(net) != pins)
    if not changed:
        sys.exit("changed_nets: the netlists do not differ")
    print("\n".join(changed))


if __name__ == "__main__":
    main()
