#!/usr/bin/env python3
# deliberate test bug: the top's database is cut to half its length, as by a full disk
import os
from pathlib import Path

path = Path(os.environ.get("DB", "build/ccal_top/6_final.odb"))
data = path.read_bytes()
path.write_bytes(data[: len(data) // 2])
