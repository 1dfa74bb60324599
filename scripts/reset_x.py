#!/usr/bin/env python3
"""Four-state reset simulation of the final netlist (Icarus)."""

import re
import sys
from pathlib import Path

import gate_models


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/full/layout/final.v"
    folder = Path(sys.argv[2] if len(sys.argv) > 2 else "build/checks/reset_x")
    bench = Path(__file__).with_name("reset_x_tb.v")
    try:
        models = gate_models.build(netlist, folder)
        output = gate_models.simulate([bench, netlist, *models], "reset_x_tb", folder)
    except gate_models.CannotRun as error:
        print(f"reset_x: {error}")
        return 1

    print("".join(line + "\n" for line in output.splitlines() if line.startswith(("at ", "data ", "reset "))), end="")
    result = re.search(r"^reset released at .*: (\d+) samples, (\d+) with an unknown control output$", output, re.M)
    if not result or not int(result[1]):
        print("reset_x: the simulation gave no result")
        return 1
    if int(result[2]):
        print("reset_x: FAIL, a control output is unknown after the minimum reset")
        return 1
    print("reset_x: PASS, m_axis_tvalid, m_axis_tuser and ring_out_valid are known after the minimum reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
