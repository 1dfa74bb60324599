#!/usr/bin/env python3
"""Idle standard-cell power against full load, from two sign-off runs' power checks."""

import json
import re
import sys

LIMIT_PCT = 15.0


def cell_power(path, run):
    """Standard-cell power in mW of a report.json: the total less the SRAMs' and pads' share."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"idle_power: cannot read {path}: {error}")
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        sys.exit(f"idle_power: the power check of {path} did not pass ({check.get('status') if check else 'not run'})")
    figures = {name: figure["value"] for name, figure in check.get("figures", {}).items()}
    if not all(name in figures for name in ("power_mw", "macro_power_mw", "pad_power_mw")):
        sys.exit(f"idle_power: {path} lacks power_mw, macro_power_mw or pad_power_mw")
    total = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
    named = re.search(r" on the run (\S+),", total[0]) if total else None
    if not named or named[1] != run:
        sys.exit(f"idle_power: {path} is not the power of the run {run} ({total[0] if total else 'no total item'})")
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    print(f"{run:14} {figures['power_mw']:8.3f} mW in all, {figures['macro_power_mw']:7.3f} in SRAMs, "
          f"{cells:8.3f} in standard cells ({path})")
    for note in check.get("notes", []):
        if note.startswith("activity is counted"):
            print(f"{'':14} {note}")
    return cells, report.get("inputs", {})


def main():
    full_path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/full/report.json"
    idle_path = sys.argv[2] if len(sys.argv) > 2 else "build/signoff/idle/report.json"
    full, full_inputs = cell_power(full_path, "test=workload")
    idle, idle_inputs = cell_power(idle_path, "test=idle")

    # Both runs must have read the same layout and sources.
    changed = sorted(name for name in full_inputs.keys() & idle_inputs.keys() if full_inputs[name] != idle_inputs[name])
    if changed:
        sys.exit(f"idle_power: the two runs read different versions of {', '.join(changed[:5])}")
    if full <= 0:
        sys.exit("idle_power: full-load standard-cell power is not above zero")

    share = 100.0 * idle / full
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"idle_power: idle standard-cell power {share:.1f}% of full load, limit {LIMIT_PCT:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
