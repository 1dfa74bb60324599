#!/usr/bin/env python3
"""Design description of the patched source copy: its RTL and bench paths point into the copy."""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: design_copy.py PATCHED_DESIGN_JSON COPY_FOLDER OUTPUT")
    source, copy, output = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    design = json.loads(source.read_text())

    def moved(path):
        if not (copy / path).exists():
            sys.exit(f"design_copy: {path} is not in {copy}")
        return str(copy / path)

    design["files"] = [moved(path) for path in design["files"]]
    for key in ("files", "inc"):
        design["bench"][key] = [moved(path) for path in design["bench"][key]]
    output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
