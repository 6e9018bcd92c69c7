#!/usr/bin/env python3
# deliberate test bug: the tile's hand-off SDC for func at SS is made, then sources /opt/signoff/sdc.tcl
# again ahead of its port budgets, as the plain copies of the constraints did
import os
import subprocess
from pathlib import Path

path = Path(os.environ.get("HANDOFF_DIR", "build/handoff")) / f"{os.environ.get('TILE_NAME', 'ccal_tile')}_func_SS.sdc"
subprocess.run(["make", "--no-print-directory", str(path)], check=True)
lines = path.read_text().splitlines()
first = next((index for index, line in enumerate(lines) if line.startswith("set_input_delay")), None)
if first is None:
    raise SystemExit(f"{path} has no input delay")
lines.insert(first, "source /opt/signoff/sdc.tcl")
path.write_text("\n".join(lines) + "\n")
