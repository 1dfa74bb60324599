#!/usr/bin/env python3
"""Design description of the 1.2 GHz speed grade.

Takes the design description of a patched source copy (eco/design_copy.py) and sets one
clock's period and target, which must stand at the same value in the input. Nothing else
changes.
"""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: design_grade.py DESIGN_JSON CLOCK_PORT PERIOD_NS OUTPUT")
    source, port, period, output = Path(sys.argv[1]), sys.argv[2], float(sys.argv[3]), Path(sys.argv[4])
    design = json.loads(source.read_text())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == port]
    if len(clocks) != 1:
        sys.exit(f"design_grade: {len(clocks)} clocks on port {port} in {source}, expected 1")
    clock = clocks[0]
    if clock.get("period_ns") != clock.get("target_ns"):
        sys.exit(f"design_grade: {port} has period {clock.get('period_ns')} and target {clock.get('target_ns')}")
    clock["period_ns"] = period
    clock["target_ns"] = period
    output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
