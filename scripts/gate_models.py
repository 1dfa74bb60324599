"""Simulation models for the final netlist: kit cells from Liberty, clock gates and the SRAM."""

import os
import re
import subprocess
from pathlib import Path

KIT = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7"))
LIBERTY_PARTS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
                 "SEQ": "220123.lib", "SIMPLE": "211120.lib.gz"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Yosys leaves the clock gates out, since their Liberty gives a state table and no function.
CLOCK_GATE = """module {name} (input ENA, input SE, input CLK, output GCLK);
  reg latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule
"""


class CannotRun(Exception):
    pass


def run(command, timeout=None):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except OSError as error:
        raise CannotRun(f"cannot start {command[0]}: {error}") from None
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {timeout} s") from None


def netlist_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}") from None


def build(netlist, folder):
    """Writes the models that the netlist needs into folder and returns their paths."""
    text = netlist_text(netlist)
    folder.mkdir(parents=True, exist_ok=True)
    flavours = sorted({FLAVOURS[end] for end in re.findall(r"\b\w+_ASAP7_75t_(R|L|SL|SRAM)\b", text)})
    if not flavours:
        raise CannotRun(f"{netlist} uses no ASAP7 cell")

    # kit cells
    libraries = [KIT / "lib/NLDM" / f"asap7sc7p5t_{part}_{flavour}_TT_nldm_{stamp}"
                 for flavour in flavours for part, stamp in LIBERTY_PARTS.items()]
    for library in libraries:
        if not library.is_file():
            raise CannotRun(f"no Liberty file {library}")
    cells = folder / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    script += f"write_verilog -noattr {cells}\n"
    (folder / "cells.ys").write_text(script)
    result = run(["yosys", "-q", "-s", str(folder / "cells.ys")])
    if result.returncode or not cells.is_file():
        raise CannotRun(f"yosys could not write the cell models: {(result.stderr or result.stdout).strip()[-400:]}")

    # clock gates
    gates = folder / "clock_gates.v"
    gates.write_text("".join(CLOCK_GATE.format(name=name)
                             for name in sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", text, re.M)))))

    # SRAM, without its specify block
    sram = KIT / "verilog/fakeram_256x128.v"
    if not sram.is_file():
        raise CannotRun(f"no SRAM model {sram}")
    model, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", sram.read_text(), flags=re.M | re.S)
    if count != 1:
        raise CannotRun(f"{sram} has {count} specify blocks, expected one")
    (folder / "fakeram_256x128.v").write_text(model)

    return [cells, gates, folder / "fakeram_256x128.v"]


def simulate(files, top, folder, parameters=(), minutes=30):
    """Compiles with Icarus and runs; returns the simulation's output."""
    program = folder / f"{top}.vvp"
    compile_command = ["iverilog", "-g2012", "-s", top, "-o", str(program)]
    compile_command += [f"-P{top}.{name}={value}" for name, value in parameters]
    result = run(compile_command + [str(path) for path in files])
    if result.returncode:
        raise CannotRun(f"iverilog failed: {(result.stderr or result.stdout).strip()[-600:]}")
    result = run(["vvp", "-n", str(program)], timeout=60 * minutes)
    (folder / f"{top}.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        raise CannotRun(f"vvp failed: {(result.stderr or result.stdout).strip()[-600:]}")
    return result.stdout
