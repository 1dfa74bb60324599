#!/usr/bin/env python3
"""Fan-in cones of the registers that a patched netlist adds or changes, written as Tcl for eco/patch.tcl."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_shift import instances  # noqa: E402

# Cells that end a cone: registers, latches, clock gates and macros
BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
CLOCK_PINS = {"CLK", "clk"}


def output_pins(lef_files):
    """{master: set of output pins} from the LEF macros."""
    outputs = defaultdict(set)
    for path in lef_files:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and master and pin:
                outputs[master].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = re.sub(r"\(\*.*?\*\)", " ", Path(path).read_text(), flags=re.S)
        cells, joined = instances(text)
        self.alias = {}
        for left, right in joined:
            if right is not None and self.root(left) != self.root(right):
                self.alias[self.root(left)] = self.root(right)
        self.cells = {}
        self.driver = {}
        for master, name, pins in cells:
            if master not in outputs:
                raise SystemExit(f"{path}: no LEF macro for {master} ({name})")
            pins = {pin: self.root(net) for pin, net in pins.items() if net is not None}
            self.cells[name] = (master, pins)
            for pin in outputs[master] & pins.keys():
                self.driver[pins[pin]] = (name, pin)
        self.outputs = outputs
        self.signatures = {}

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def is_boundary(self, name):
        return bool(BOUNDARY.match(self.cells[name][0]))

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs[master]}

    def cone(self, name):
        """Combinational cells in the fan-in of a register's data pins, and the boundary nets that they read."""
        cells, boundaries, seen = [], set(), set()
        stack = [net for pin, net in self.inputs(name).items() if pin not in CLOCK_PINS]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or self.is_boundary(driver[0]):
                boundaries.add(net)
                continue
            cells.append(driver[0])
            stack.extend(self.inputs(driver[0]).values())
        return cells, boundaries


def likeness(first, second):
    """Length of the common prefix and suffix of two names."""
    prefix = len(os.path.commonprefix([first, second]))
    suffix = len(os.path.commonprefix([first[::-1], second[::-1]]))
    return prefix + suffix


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="synthesized netlist of the released RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True,
                        help="patterns of the released registers whose logic the patch changes")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()

    outputs = output_pins(args.lef)
    released = Netlist(args.released, outputs)
    patched = Netlist(args.patched, outputs)

    # Synthesis numbers its clock gates afresh, and ABC restructures logic far from the
    # change, so registers are matched by name and the changed ones are taken from the list.
    registers = {}
    for netlist in (released, patched):
        registers[netlist] = {n for n in netlist.cells
                              if netlist.is_boundary(n) and not netlist.cells[n][0].startswith("ICG")}
    released_registers, patched_registers = registers[released], registers[patched]
    patterns = [line.split("#")[0].strip() for line in Path(args.registers).read_text().splitlines()]
    patterns = [p for p in patterns if p]
    removed = sorted(released_registers - patched_registers)
    if removed:
        raise SystemExit(f"the patch removes registers, which eco/patch.tcl does not handle: {', '.join(removed[:10])}")

    added = sorted(patched_registers - released_registers)
    changed = sorted(n for n in patched_registers & released_registers
                     if any(fnmatch.fnmatchcase(n, p) for p in patterns))
    for name in added:
        if not any(fnmatch.fnmatchcase(name, p) for p in patterns):
            raise SystemExit(f"new register {name} is not in {args.registers}")
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(n, pattern) for n in patched_registers):
            raise SystemExit(f"{args.registers}: {pattern} matches no register of the patched netlist")
    for name in added:
        if not patched.cells[name][0].startswith("DFF"):
            raise SystemExit(f"new register {name} is a {patched.cells[name][0]}, not a DFF")
    for name in changed:
        if released.cells[name][0] != patched.cells[name][0]:
            raise SystemExit(f"register {name} changes its cell, {released.cells[name][0]} to {patched.cells[name][0]}")

    cone_cells, boundaries = [], set()
    for name in added + changed:
        cells, reads = patched.cone(name)
        cone_cells.extend(c for c in cells if c not in cone_cells)
        boundaries |= reads
    cone_nets = {net for c in cone_cells for pin, net in patched.cells[c][1].items()
                 if pin in outputs[patched.cells[c][0]]}
    new_register_nets = {net for r in added for pin, net in patched.cells[r][1].items()
                         if pin in outputs[patched.cells[r][0]]}

    lines = [f"# Generated by eco/cones.py from {Path(args.released).name} (released) and {Path(args.patched).name} (patched)",
             f"# {len(added)} registers added, {len(changed)} changed, {len(cone_cells)} cone cells"]

    # Each register with its sibling: for a new one, the released register on the same clock
    # net whose name is most alike, whose clock, scan enable and chain place it shares
    lines.append("set cone_registers {")
    for kind, names in (("added", added), ("changed", changed)):
        for name in names:
            master, pins = patched.cells[name]
            sibling = name
            if kind == "added":
                clock = next(net for pin, net in pins.items() if pin in CLOCK_PINS)
                same_clock = [r for r in sorted(released_registers & patched_registers)
                              if any(patched.cells[r][1].get(pin) == clock for pin in CLOCK_PINS)]
                if not same_clock:
                    raise SystemExit(f"no released register shares the clock net {clock} of {name}")
                sibling = max(same_clock, key=lambda r: likeness(name, r))
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            lines.append(f"  {{{kind} {tcl_word(name)} {master} {tcl_word(sibling)} {{{connections}}}}}")
    lines.append("}")

    lines.append("set cone_cells {")
    for name in cone_cells:
        master, pins = patched.cells[name]
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_word(name)} {master} {{{connections}}}}}")
    lines.append("}")

    # Each net read from outside the cones, with the released register or the port that drives it
    lines.append("set cone_boundaries {")
    for net in sorted(boundaries - cone_nets - new_register_nets):
        driver = patched.driver.get(net)
        if driver is None:
            lines.append(f"  {{{tcl_word(net)} port {tcl_word(net)} {{}}}}")
        elif driver[0] in released_registers:
            lines.append(f"  {{{tcl_word(net)} register {tcl_word(driver[0])} {driver[1]}}}")
        else:
            raise SystemExit(f"boundary net {net} is driven by {driver[0]}, which the released netlist lacks")
    lines.append("}")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(added)} registers added: {', '.join(added)}")
    print(f"{len(changed)} registers changed: {', '.join(changed)}")
    print(f"{len(cone_cells)} cone cells, {len(boundaries - cone_nets - new_register_nets)} boundary nets")


if __name__ == "__main__":
    main()
