#!/usr/bin/env python3
"""Write the release 1.1 copy's design.json with its sources named from the project's root.

    design_paths.py SOURCE_COPY OUTPUT

The copy holds the patched RTL, model and bench; the specification, flow and test cases stay main's.
"""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    copy, output = Path(sys.argv[1]), Path(sys.argv[2])
    design = json.loads((copy / "design.json").read_text())

    def moved(name):
        path = copy / name
        if not path.exists():
            sys.exit(f"design_paths.py: {path} is missing")
        return str(path)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
