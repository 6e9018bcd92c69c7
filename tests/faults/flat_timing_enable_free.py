#!/usr/bin/env python3
# deliberate test bug: the SE pin of the top's first scan flop is moved onto the flop's own output net,
# so func's case analysis no longer holds it at 0 and its SI pin may not be excepted
import os
import re
from pathlib import Path

path = Path(os.environ.get("RUN_DIR", "build/signoff/ccal_top")) / "layout" / "final.v"
text = path.read_text()
match = re.search(r"SDF[HL]x\d_ASAP7_75t_\w+ [^;]*?\.QN\(([^)]*)\)[^;]*?\.SE\(([^)]*)\)", text)
if not match:
    raise SystemExit(f"{path} holds no scan flop")
path.write_text(text[: match.start(2)] + match[1] + text[match.end(2):])
