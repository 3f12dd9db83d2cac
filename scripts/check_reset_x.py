#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

NAME = "check-reset-x"


def stop(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--offsets", nargs="+", type=int, default=[0, 7000])
    args = parser.parse_args()

    rtl = Path(args.rtl)
    sources = sorted(rtl.glob("*.sv")) + sorted((rtl / "models").glob("*.sv")) + sorted(Path("tests/reset").glob("*.sv"))
    if not any(path.name == "tisza_mae.sv" for path in sources):
        stop(f"no tisza_mae.sv in {rtl}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Icarus skips concurrent assertions with this flag; say which, since the run does not check them
    skipped = []
    for path in sorted(rtl.glob("*.sv")):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if re.search(r"\bassert\s+property\b", line):
                skipped.append(f"{path.name}:{number}")
    build = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(out / "reset_x.vvp"), "-I", str(rtl),
             "-s", "reset_x_tb", *map(str, sources)]
    result = subprocess.run(build, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        stop(f"iverilog could not build the bench: {errors[0] if errors else 'see ' + str(out / 'build.log')}")
    print(f"note: Icarus leaves out {len(skipped)} concurrent assertions ({', '.join(skipped)})")

    # one run a ring reset offset, each from an unknown state
    failures = []
    for offset in args.offsets:
        log = out / f"run_{offset}.log"
        result = subprocess.run(["vvp", "-n", str(out / "reset_x.vvp"), f"+ring_offset={offset}"],
                                capture_output=True, text=True)
        log.write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.startswith("reset-x")]
        print("\n".join(lines))
        flagged = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
        if flagged:
            failures.append(f"a model flagged a fault with the ring reset {offset} ps late: {flagged[0]}")
        elif result.returncode or not lines or lines[-1] != "reset-x: pass":
            reason = next((line for line in reversed(lines) if "FAIL" in line), f"no result, see {log}")
            failures.append(f"{reason.split('FAIL: ')[-1]}, with the ring reset {offset} ps after the core reset")
    if failures:
        stop(failures[0] + (f" (and {len(failures) - 1} more runs)" if len(failures) > 1 else ""))
    print(f"{NAME}: pass")


if __name__ == "__main__":
    main()
