#!/usr/bin/env python3
# deliberate test bug: the D pin of chain 9's lock-up latch behind tile 4 moves onto a net of its own,
# so the chain ends at tile 4's scan_out[1]
import os
import re
from pathlib import Path

path = Path(os.environ.get("RUN_DIR", "build/signoff/ccal_top")) / "layout" / "final.v"
text = path.read_text()
match = re.search(r"DLLx\d_ASAP7_75t_\w+ scan_lockup_9_4 [^;]*?\.D\(([^)]*)\)", text)
if not match:
    raise SystemExit(f"{path} has no lock-up latch scan_lockup_9_4")
path.write_text(text[: match.start(1)] + "scan_lockup_9_4_loose" + text[match.end(1):])
