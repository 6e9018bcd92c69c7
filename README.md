# Column calibration block (ccal)

The column calibration block corrects the raw 12-bit codes of a stacked image sensor's column SAR ADCs and calibrates their four mismatched MSB capacitors.
Each raw code is corrected by adding the per-column measured weights that its four MSBs select to its binary bits, and calibration measures each MSB capacitor against the sub-DAC and builds its weight from the bits below it.
The block is eight identical hardened tiles (`ccal_tile`, 40 columns each) in a row along the north edge and a top level (`ccal_top`) in a strip along the south edge, built in ASAP7 for 1.0 GHz with OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Placed block](runs/ccal_top_place.png)

## Status

The design is **not signed off**.
Both levels are synthesized and placed at full size on their designed floorplans, and the benches pass at both levels.
The first back-end pass is under way: the tile's scan chains and clock tree are built and its first detailed route had not finished; the top's scan chains and clock trunk are built and it routed to 0 violations with the placed tile's views and no timing repair (run 03).
No GDS has been written and no whole sign-off run has been made, so every layout, timing and decks check is still open; `signoff/pending` lists the items that are known to fail.
The figures below come from the commit and run named in each row (`runs/` holds the records).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, tile, placed | 1.0 ns, WNS >= 0 | WNS +162.6 ps (ideal clock, 5% OCV, 30 ps uncertainty) | tile placement at f719d58 |
| Core clock at SS, top, placed | 1.0 ns, WNS >= 0 | WNS +32.3 ps (ideal clock) | top placement at 63c66d2 |
| Tile latency, input pins to first pixel | <= 5 cycles | 4 | tile bench, `FIGURE tile_latency_cycles` |
| Row drain | <= 64 cycles, = columns | 40 | top bench, `FIGURE row_drain_cycles` |
| Block latency, `raw_valid` to first beat | (reported) | 5 cycles | top bench |
| Columns per tile | 40 to 56 | 40 | `rtl/ccal_tile_pkg.sv`, read back through the ring `ID` |
| SLVT share | <= 35% | 13.8% tile, 13.3% block | `make check-slvt` on the placed databases |
| Tile utilization at start | 58% | 58.0%, core 144.2 x 71.8 um | tile floorplan |
| Channels between tiles | <= 10 um | 4.5 um | `make check-outline` |
| Placed instances | 231,000 (estimate) | 344,043 (1.49 times; taps and buffers counted) | `make check-instances` |
| Coverage, lines and branches | >= 90% | tile 100/100%, top 99.7/98.7% | `signoff --only coverage` at 23904c3 |
| Mutants caught, all and control | >= 85%, >= 70% | tile 96.7/95%, top 80/95% (pending) | landing check draw |
| Insertion delay, skew | <= 600 ps, <= 100 ps | not measured yet (no tree) | |
| Static IR drop, both rails | <= 3% at 1.25x self-test power | not measured yet | |

The cell counts of the plan were estimates: at 48 columns a tile synthesized to 48,465 cells, so `COLUMNS` was set to 40, the lowest accepted value, and the planned sizes were corrected in the specification.

## Using it

The tools are those installed on the chip machine: Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts in `/opt/orfs/flow`, Verilator, Icarus Verilog, KLayout and the ASAP7 kit.
The sign-off command `signoff` (installed in `/opt/signoff`) is required: only its verdict `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the landing check: lock, design and benches with mutants at both levels, the tile through global placement with its audits, and the early sign-off run of each level |
| `make place-tile`, `make place-top` | synthesis and placement of each level |
| `make signoff` | rebuilds every level from a clean checkout to GDS and runs the sign-off command and the project's checks |

The test command is `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | benches, the Python reference model and the vectors it generates |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | the specification (start at `doc/specification.rst`) |
| `runs/` | the table of runs and a record of each run that decided something |
