#!/usr/bin/env python3
# deliberate test bug: the top bench closes the power window a whole run after the start write, past the tiles' last pair
from pathlib import Path

path = Path("tb/ccal_top_tb.sv")
text = path.read_text()
window = "(selftest_started + (16 - 2) * 2 * COLUMNS * period_ns * 1ns)"
if window not in text:
    raise SystemExit(f"{path} no longer closes the power window two pairs short of the run")
path.write_text(text.replace(window, "(selftest_started + 16 * 2 * COLUMNS * period_ns * 1ns)"))
