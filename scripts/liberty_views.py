#!/usr/bin/env python3
"""Write run-time copies of the kit's Liberty files, unpacked, for Yosys, ABC and OpenROAD.

An ASAP7 clock gate whose ENA or SE is held at 1 passes no rising edge in OpenSTA, because the
falling arc's condition disables the default arc. The copy drops that condition, as sign-off does,
so that registers behind a gate stay timed in scan shift.
"""

import gzip
import re
import sys
from pathlib import Path

HELD_OPEN = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: liberty_views.py OUT_DIR LIBERTY...")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = Path(name)
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rt", errors="replace") as handle:
            text = handle.read()
        if "clock_gating_integrated_cell" in text:
            text, count = HELD_OPEN.subn(r"\1", text)
            if not count:
                sys.exit(f"{source}: clock gates found, but not the held-open arc condition")
        target = out / source.name.removesuffix(".gz")
        if not target.exists() or target.read_text(errors="replace") != text:
            target.write_text(text)
        print(target)


if __name__ == "__main__":
    main()
