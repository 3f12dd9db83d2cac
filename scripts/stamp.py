#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs or its settings change.

    stamp.py STAMP FILE... [-- NAME=VALUE...]

Make compares dates, so a stamp that keeps its date while nothing changed stops a rerun that
a touched but unchanged file would otherwise cause.
"""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    stamp = Path(sys.argv[1])
    arguments = sys.argv[2:]
    files, settings = arguments, []
    if "--" in arguments:
        split = arguments.index("--")
        files, settings = arguments[:split], arguments[split + 1:]

    lines = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is not a file")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += [f"setting  {setting}" for setting in settings]
    text = "\n".join(lines) + "\n"

    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
