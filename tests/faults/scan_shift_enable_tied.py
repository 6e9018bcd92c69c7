#!/usr/bin/env python3
# deliberate test bug: one scan flop of the tile has its SE pin tied low, so every chain through it loses the pattern
import os
import re
from pathlib import Path

path = Path(os.environ.get("RUN_DIR", "build/signoff/ccal_tile")) / "layout" / "final.v"
text = path.read_text()
match = re.search(r"(SDF[HL]x\d_ASAP7_75t_\w+ [^;]*?\.SE\()([^)]*)\)", text)
if not match:
    raise SystemExit(f"{path} holds no scan flop")
path.write_text(text[: match.start(2)] + "1'b0" + text[match.end(2):])
