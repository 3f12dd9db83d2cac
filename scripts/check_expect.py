#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

# check_expect.py LOG_DIR NAME PATTERN... -- COMMAND...
# The command must fail and print every pattern, which shows that a check catches its bad input.
if "--" not in sys.argv or sys.argv.index("--") < 4:
    sys.exit("check-selftest: FAIL: usage: check_expect.py LOG_DIR NAME PATTERN... -- COMMAND...")
split = sys.argv.index("--")
folder, name, patterns, command = Path(sys.argv[1]), sys.argv[2], sys.argv[3:split], sys.argv[split + 1:]

folder.mkdir(parents=True, exist_ok=True)
log = folder / f"{name}.log"
result = subprocess.run(command, capture_output=True, text=True)
output = result.stdout + result.stderr
log.write_text(output)

if result.returncode == 0:
    sys.exit(f"check-selftest: FAIL: {name} passed its bad input, see {log}")
for pattern in patterns:
    if not re.search(pattern, output):
        sys.exit(f"check-selftest: FAIL: {name} failed without saying '{pattern}', see {log}")
reasons = [line for line in output.splitlines() if re.match(r"check-[a-z-]+: FAIL", line)]
print(f"check-selftest: {name} fails as it should: {reasons[-1] if reasons else output.splitlines()[-1]}")
