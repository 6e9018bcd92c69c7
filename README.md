# Column calibration block (ccal)

The column calibration block corrects the raw 12-bit codes of a stacked image sensor's column SAR ADCs and calibrates their four mismatched MSB capacitors.
Each raw code is corrected by adding the per-column measured weights that its four MSBs select to its binary bits, and calibration measures each MSB capacitor against the sub-DAC and builds its weight from the bits below it.
The block is eight identical hardened tiles (`ccal_tile`, 40 columns each) in a row along the north edge and a top level (`ccal_top`) in a strip along the south edge, built in ASAP7 for 1.0 GHz with OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Routed block](runs/ccal_top_final.png)

## Status

The design is **not signed off**.
Both levels have been taken from RTL to GDS and through whole sign-off runs.
The tile is signed off: `signoff run signoff/ccal_tile.toml` gives **SIGNOFF PASS** (tile run 05, commit b0a697d).
The top is not: its first full pass (top run 08, flow of commit 1613b0d) gives SIGNOFF FAIL on setup (-40.1 ps on the tile flags into the merge), slew on 5 data pins and on 28 gated clock pins, and the levels check, and every failing item stands in `signoff/pending` with its figure.
A later build with a 60 ps setup margin at global route (top run 09, not signed off) came out of its ECO at setup +1.9 ps and hold -4.1 ps.
Of the project's own checks, four-state reset, SLVT share, instance count, outline and the IR sum pass; flat timing (setup -29.0 ps, hold -1.2 ps) and the top's scan shift fail as listed below, and the flat insertion and skew are met in func (514.7 ps and 97.4 ps at SS).

The RTL is frozen (see "RTL freeze and outline" in `doc/specification.rst`): the die is 1,202.796 x 91.530 um (110,092 um2), a tile 146.394 x 73.980 um at a pitch of 150.912 um.
From here on an RTL change needs a reason from a report, a review item or a failing test, and coverage is part of `make ci`.

The figures below come from the commit and run named in each row (`runs/` holds the records, `runs/signoff.csv` the sign-off figures).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, tile, routed | 1.0 ns at SS, setup and hold met | setup +12.3 ps (SS), hold +5.3 ps (FF) | tile run 05, sign-off |
| Core clock, top, routed | 1.0 ns at SS, setup and hold met | setup -40.1 ps (SS), hold +4.3 ps (FF) (pending) | top run 08, sign-off |
| Slew, capacitance | kit's limits (320 ps) | tile met; top 5 pins at up to 530 ps (pending) | runs 05 and 08, sign-off |
| Clock pin slew | 60 ps at TT | tile 38.8 ps; top 67.9 ps on 28 pins (pending) | runs 05 and 08, sign-off |
| Insertion delay, skew | <= 600 ps, <= 100 ps, every flop | tile alone 234 ps mean, 38.6 ps skew; top's registers 468 ps mean at SS, 108 ps spread; flat, all 51,177 flops in func: insertion 514.7 ps and skew 97.4 ps at SS, 411.1 and 83.4 ps at TT, 352.9 and 75.9 ps at FF | runs 05 and 08; `make check-clock-tree` (commit after 1075a6e) |
| Static IR drop, each rail | 3% at 1.25x self-test power (tile 0.7%, top 1.7% at 1.0x) | tile 0.66%, top 0.40%, sum at the worst tile 4.64 mV (0.66%) | runs 05 and 08; `make check-ir-sum` |
| Self-test power | (reported) | 41.5 mW a tile, 3.8 mW the top's own cells, 336 mW the block | workload runs of runs 05 and 08 |
| DRC, LVS | no error beyond a stock block's | both levels pass | runs 05 and 08, sign-off |
| Tile latency, input pins to first pixel | <= 5 cycles | 4 | tile bench |
| Row drain | <= 64 cycles, = columns | 40 | top bench |
| Block latency, `raw_valid` to first beat | (reported) | 5 cycles | top bench |
| Columns per tile | 40 to 56 | 40 | `rtl/ccal_tile_pkg.sv` |
| SLVT share | <= 35% of cells | tile 12.8%, top 1.7%, block 12.3% | `make check-slvt` on the final databases |
| Tile utilization at start, outline | 58%, about 2:1 | 58.0%, core 144.234 x 71.820 um (2.01) | `make check-outline` |
| Channels between tiles | <= 10 um | 4.518 um | `make check-outline` |
| Placed instances | 231,000 (estimate) | 377,884 (1.64 times; taps, buffers and clock cells counted, fill not) | `make check-instances` |
| Coverage, lines and branches | >= 90% | tile 100/100%, top 99.7/98.7% | runs 05 and 08, sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | tile 96.7/95%, top 86.7/95% | runs 05 and 08, sign-off |

The cell counts of the plan were estimates: at 48 columns a tile synthesized to 48,465 cells, so `COLUMNS` was set to 40, the lowest accepted value, and the planned sizes were corrected in the specification.

## Open items

- Top timing: the merge's FIFO clock-gate enables are reached from the end tiles' flags over 500 um of strip and six gates. Three attempts have not closed it in a signed-off run (resistance-aware routing, the ECO, a buffer under each tile output); the fourth, a 60 ps repair margin at global route, reached +1.9 ps after the ECO but left hold at -4.1 ps (run 09). Registering the flags at the centre is the RTL change that would end it, and it needs this report as its reason.
- Top slew: the ECO repairs slew on global-route estimates of the nets that it reroutes, and 5 data pins came out at up to 530 ps; the Vt stage of run 09 left 4.
- Top clock pin slew: 28 gated registers of the merge FIFO see 67.9 ps at TT behind one `ICGx1` each.
- Top levels: the top's GDS must be streamed again with the signed-off tile GDS, and the top run again.
- Flat insertion and skew (`make check-clock-tree`): met in func with 2.6 ps to spare on skew at SS (97.4 ps); scan_shift was not run again after the parasitics fix.
- Flat timing (`make check-flat-timing`): setup -29.0 ps at SS in func, on lock-up latch to tile scan-input paths that func mode times although scan_en is held low (-29.0, -25.3 ps), then the merge flag path (-20.9 ps); hold -1.2 ps at FF on `raw_valid[5]` into tile 5. The first run had left 12,899 of the top's nets without parasitics; the script now reads them and fails on any net that it cannot find.
- Top scan shift (`make check-scan-shift`): the trace stops after tile chain 0 at `tile_scan_in[8]`; the tile's own chains pass.
- Neighbour timing: met on the routed tile; the routed top is not timed against the neighbours' clock yet.
- The tile's ECO spends 111 minutes in detailed routing for 16 nets, as long as a full route, so `make signoff` takes about six hours.
- The tile's static drop is 0.66% against its share of 0.7%.

## Using it

The tools are those installed on the chip machine: Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts in `/opt/orfs/flow`, Verilator, Icarus Verilog, KLayout and the ASAP7 kit.
The sign-off command `signoff` (installed in `/opt/signoff`) is required: only its verdict `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the landing check: lock, design, benches, mutants and coverage at both levels, the tile through global placement with its audits, and the early sign-off run of each level, four groups side by side |
| `make place-tile`, `make place-top` | synthesis and placement of each level |
| `make tile`, `make gds-top` | each level to GDS, the tile with its views |
| `make signoff` | rebuilds every level from a clean checkout to GDS, ECOs included, and runs the sign-off command on each level and the project's checks (several hours) |
| `make check-...` | one project check (`doc/checks.rst`) |

The test command is `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | benches, the Python reference model and the vectors it generates, faults for the project's checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and the IR map drawing |
| `doc/` | the specification (start at `doc/specification.rst`) |
| `runs/` | the table of runs, a record of each run that decided something, layout and IR pictures |
