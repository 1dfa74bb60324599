#!/usr/bin/env python3
"""Share of SLVT cells in the final layout."""

import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Fill, decap and taps hold no logic, and the SRAMs are macros, so none of them count.
EXCLUDED = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$|^(fakeram)_\w+$")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/full/layout/final.def"
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"vt_share: cannot read {path}: {error}")

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"vt_share: {path} has no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section[2], re.M)
    if len(components) != int(section[1]):
        sys.exit(f"vt_share: {path} declares {section[1]} components, and {len(components)} were read")

    flavours, excluded, unknown = Counter(), Counter(), []
    for name, master in components:
        if left_out := EXCLUDED.match(master):
            excluded[left_out[1] or left_out[2]] += 1
            continue
        flavour = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL|SRAM)", master)
        if not flavour:
            unknown.append(f"{name} ({master})")
            continue
        flavours[FLAVOURS[flavour[1]]] += 1
    if unknown:
        sys.exit(f"vt_share: {len(unknown)} cells of no known flavour, first {unknown[:5]}")

    cells = sum(flavours.values())
    if not cells:
        sys.exit(f"vt_share: no standard cell in {path}")
    share = 100.0 * flavours["SLVT"] / cells
    print(f"cells of {path}: {cells}")
    for flavour in FLAVOURS.values():
        print(f"  {flavour:5} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / cells:5.1f}%")
    print("  left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"vt_share: SLVT {share:.1f}% of cells, limit {LIMIT_PCT:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
