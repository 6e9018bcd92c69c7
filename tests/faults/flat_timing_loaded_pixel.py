#!/usr/bin/env python3
# deliberate test bug: the tile's pixel[0] output net gets 5 pF at every corner, so the path to the
# top's merge misses setup in every copy, at 10 ns in scan shift as well
import os
import re
from pathlib import Path

folder = Path(os.environ.get("RUN_DIR", "build/signoff/ccal_tile")) / "parasitics"
for path in sorted(folder.glob("*.spef")):
    text = path.read_text()
    names = dict(re.findall(r"(?m)^(\*\d+) (\S+)$", text.partition("*PORTS")[0]))
    target = next((number for number, name in names.items() if name in ("pixel[0]", r"pixel\[0\]")), "pixel[0]")
    pattern = re.compile(rf"(?m)^\*D_NET {re.escape(target)} (\S+)$\n\*CONN\n")
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"{path} has no net pixel[0]")
    cap = re.search(r"(?m)^\*CAP\n", text[match.end():])
    start = match.end() + cap.end()
    scale, unit = re.search(r"(?m)^\*C_UNIT (\S+) (\S+)$", text).groups()
    value = 5.0 / float(scale) * {"PF": 1, "FF": 1e3}[unit.upper()]
    text = text[:start] + f"999999 {target} {value:g}\n" + text[start:]
    path.write_text(text)
