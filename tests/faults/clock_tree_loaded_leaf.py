#!/usr/bin/env python3
# deliberate test bug: the tile's clock net with the most register clock pins gets 100 times its capacitance
# at every corner, so its registers are clocked late in every copy
import os
import re
from pathlib import Path

folder = Path(os.environ.get("RUN_DIR", "build/signoff/ccal_tile")) / "parasitics"
for path in sorted(folder.glob("*.spef")):
    text = path.read_text()
    nets = re.split(r"(?m)^(?=\*D_NET )", text)
    sinks = [len(re.findall(r"(?m)^\*I \S+:CLK I\b", net)) if net.startswith("*D_NET") else 0 for net in nets]
    worst = sinks.index(max(sinks))
    if not sinks[worst]:
        raise SystemExit(f"{path} has no net with register clock pins")

    def scaled(match):
        return f"{match[1]}{float(match[2]) * 100:g}"

    section = nets[worst]
    head, _, rest = section.partition("*CAP")
    body, marker, tail = rest.partition("*RES")
    body = re.sub(r"(?m)^(\d+ \S+(?: \S+)? )(\S+)$", scaled, body)
    nets[worst] = head + "*CAP" + body + marker + tail
    path.write_text("".join(nets))
