#!/usr/bin/env python3
# deliberate test bug: the first net of the top's parasitics is renamed at every corner, so the SPEF
# names a net that the netlist lacks
import os
import re
from pathlib import Path

folder = Path(os.environ.get("RUN_DIR", "build/signoff/ccal_top")) / "parasitics"
paths = sorted(folder.glob("*.spef"))
if not paths:
    raise SystemExit(f"{folder} holds no SPEF")
for path in paths:
    text = path.read_text()
    net = re.search(r"(?m)^\*D_NET (\*\d+) ", text)
    if not net:
        raise SystemExit(f"{path} has no net named through its name map")
    entry = re.compile(rf"(?m)^({re.escape(net[1])} )(\S+)$")
    text, count = entry.subn(r"\1\2_renamed", text, count=1)
    if not count:
        raise SystemExit(f"{path} has no name map entry {net[1]}")
    path.write_text(text)
