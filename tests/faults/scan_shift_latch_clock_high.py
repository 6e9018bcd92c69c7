#!/usr/bin/env python3
# deliberate test bug: the clock of chain 9's lock-up latch behind tile 4 is tied high, so the latch
# never opens and chain 9 loses the pattern although its trace is whole
import os
import re
from pathlib import Path

path = Path(os.environ.get("RUN_DIR", "build/signoff/ccal_top")) / "layout" / "final.v"
text = path.read_text()
match = re.search(r"DLLx\d_ASAP7_75t_\w+ scan_lockup_9_4 [^;]*?\.CLK\(([^)]*)\)", text)
if not match:
    raise SystemExit(f"{path} has no lock-up latch scan_lockup_9_4")
path.write_text(text[: match.start(1)] + "1'b1" + text[match.end(1):])
