#!/usr/bin/env python3
# deliberate test bug: the serializer's row flag loses its reset, so pixel_valid stays unknown after reset
from pathlib import Path

path = Path("rtl/ccal_tile_serializer.sv")
text = path.read_text()
reset = "    if (reset)\n      held <= 1'b0;\n    else if (load)\n"
if reset not in text:
    raise SystemExit(f"{path} no longer holds the reset of held")
path.write_text(text.replace(reset, "    if (load)\n"))
