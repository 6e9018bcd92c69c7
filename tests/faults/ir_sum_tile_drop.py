#!/usr/bin/env python3
# deliberate test bug: the top's VDD voltage at the pins of tile 3 is lowered to 0.680 V
import os
import re
from pathlib import Path

path = Path(os.environ.get("IR_DIR", "build/signoff/ccal_top/ir")) / "VDD.voltage.csv"
lines = path.read_text().splitlines()
changed = 0
for index, line in enumerate(lines):
    fields = line.split(",")
    if re.fullmatch(r"g_tile\\?\[3\\?\]\.u_tile", fields[0]):
        fields[-1] = "0.680"
        lines[index] = ",".join(fields)
        changed += 1
if not changed:
    raise SystemExit(f"{path} has no row for tile 3")
path.write_text("\n".join(lines) + "\n")
