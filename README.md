# Column calibration block (ccal)

The column calibration block corrects the raw 12-bit codes of a stacked image sensor's column SAR ADCs and calibrates their four mismatched MSB capacitors.
Each raw code is corrected by adding the per-column measured weights that its four MSBs select to its binary bits, and calibration measures each MSB capacitor against the sub-DAC and builds its weight from the bits below it.
The block is eight identical hardened tiles (`ccal_tile`, 40 columns each) in a row along the north edge and a top level (`ccal_top`) in a strip along the south edge, built in ASAP7 for 1.0 GHz with OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Routed block](runs/ccal_top_final.png)

## Status

Both levels are signed off by the sign-off command: `signoff run signoff/ccal_tile.toml` gives **SIGNOFF PASS** (tile run 05, commit b0a697d) and `signoff run signoff/ccal_top.toml` gives **SIGNOFF PASS** (top run 11, RTL of ba20fe8 and flow of 2f55d5a, built on tile run 05).
The design as a whole is **not yet signed off**, because one project check, neighbour timing at the top, still fails (see "Open items"), and because no single `make signoff` run from a clean checkout has produced both passes yet: the two runs were built in separate sessions.
Every other project check passes on run 11: four-state reset, SLVT share, instance count, outline, IR sum, flat insertion and skew, flat timing and scan shift through all chains.

The RTL is frozen (see "RTL freeze and outline" in `doc/specification.rst`): the die is 1,202.796 x 91.530 um (110,092 um2), a tile 146.394 x 73.980 um at a pitch of 150.912 um.
Since freeze the top's RTL changed twice, each with the report that asked for it: the merge, FIFO and signature clock gates no longer wait for the tile flags (run 08's setup report, commit 7c3dcec), and the output register's gate no longer waits for `pix_ready` (neighbour timing of run 08, commit ba20fe8).
Registers hold the same values in every cycle as before, and the benches, coverage and mutants give the same figures.

The figures below come from the commit and run named in each row (`runs/` holds the records, `runs/signoff.csv` the sign-off figures).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, tile, routed | 1.0 ns at SS, setup and hold met | setup +12.3 ps (SS), hold +5.3 ps (FF) | tile run 05, sign-off |
| Core clock, top, routed | 1.0 ns at SS, setup and hold met | setup +3.3 ps (SS), hold +10.0 ps (FF) | top run 11, sign-off |
| Core clock, flat block | as above | setup +12.3 ps (SS), hold +0.3 ps (FF), in func; scan_shift met | run 11; `make check-flat-timing` |
| Slew, capacitance | kit's limits (320 ps) | met at both levels | runs 05 and 11, sign-off |
| Clock pin slew | 60 ps at TT | tile 38.8 ps, top 42.0 ps | runs 05 and 11, sign-off |
| Insertion delay, skew | <= 600 ps, <= 100 ps, every flop | flat, all 51,177 flops: insertion 506.1 ps and skew 69.5 ps at SS, 403.3 and 63.2 ps at TT, 345.5 and 61.0 ps at FF, the same in scan_shift | run 11; `make check-clock-tree` |
| Neighbours' clock at 600 ps | ports met against it | tile met; top misses `pix_ready` setup by 60.1 ps (SS) and `pix_data` hold by 6.6 ps (FF) (pending) | run 11; `make check-neighbour-top` |
| Static IR drop, each rail | 3% at 1.25x self-test power (tile 0.7%, top 1.7% at 1.0x) | tile 0.66%, top 1.47% (with the tiles' current), sum at the worst tile 14.83 mV (2.12%, limit 2.4%) | runs 05 and 11; `make check-ir-sum` |
| Self-test power | (reported) | 41.5 mW a tile, 4.2 mW the top's own cells, 336.4 mW the block | workload runs of runs 05 and 11 |
| DRC, LVS | no error beyond a stock block's | both levels pass | runs 05 and 11, sign-off |
| Tile latency, input pins to first pixel | <= 5 cycles | 4 | tile bench |
| Row drain | <= 64 cycles, = columns | 40 | top bench |
| Block latency, `raw_valid` to first beat | (reported) | 5 cycles | top bench |
| Columns per tile | 40 to 56 | 40 | `rtl/ccal_tile_pkg.sv` |
| SLVT share | <= 35% of cells | tile 12.8%, top 5.2%, block 12.4% | run 11; `make check-slvt` |
| Tile utilization at start, outline | 58%, about 2:1 | 58.0%, core 144.234 x 71.820 um (2.01) | `make check-outline` |
| Channels between tiles | <= 10 um | 4.518 um | `make check-outline` |
| Placed instances | 231,000 (estimate) | 379,518 (1.64 times; taps, buffers and clock cells counted, fill not) | run 11; `make check-instances` |
| Coverage, lines and branches | >= 90% | tile 100/100%, top 99.7/98.7% | runs 05 and 11, sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | tile 96.7/95%, top 86.7/95% | runs 05 and 11, sign-off |

The cell counts of the plan were estimates: at 48 columns a tile synthesized to 48,465 cells, so `COLUMNS` was set to 40, the lowest accepted value, and the planned sizes were corrected in the specification.

## Open items

- Neighbour timing at the top (`signoff/pending`): the output interface block launches `pix_ready` 600 ps after the clock pin with a 500 ps budget, and the top's registers sit at 464.7 ps on average, so 365 ps remain for the port buffer, the merge's push decision and its fanout to the 896 FIFO registers, and the path misses by 60.1 ps at SS. Taking `pix_ready` out of the push decision (a beat goes into the FIFO whenever the output register is full, at one cycle more of latency during a stream) is the RTL change that would end it. `pix_data` misses hold against the block's clock at FF by 6.6 ps, because the ECO's hold repair keeps 30 ps of setup.
- A clean `make signoff` run of both levels in one go has not been done. From the stage logs it should take about four hours, with the tile's detailed route (about 70 minutes on 14 threads) and the top's flow (about 75 minutes) the longest parts. The tile's ECO now routes only its changed nets, in about 10 minutes instead of 108 (run 06).
- Flat hold into the tiles is met by 0.3 ps at FF (`raw_valid[4]` into tile 4), and the top's setup by 3.3 ps at SS: small margins for an extraction of another tool.
- The top's hold repair of the pixel outputs against the output interface block uses two `HB4xp67` per output bit, far more delay at SS than the FF hold needs.
- The tile's static drop is 0.66% against its share of 0.7%.
- The sign-off command reports a clock skew of 128 ps for the top (run 11) as a figure that it does not judge, and its definition was not looked into. The flat check, which judges the specification's 100 ps over every flop of the tiles and the top and leaves the 56 lock-up latches out, finds 69.5 ps.

## Using it

The tools are those installed on the chip machine: Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts in `/opt/orfs/flow`, Verilator, Icarus Verilog, KLayout and the ASAP7 kit.
The sign-off command `signoff` (installed in `/opt/signoff`) is required: only its verdict `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the landing check: lock, design, benches, mutants and coverage at both levels, the tile through global placement with its audits, and the early sign-off run of each level, four groups side by side |
| `make place-tile`, `make place-top` | synthesis and placement of each level |
| `make tile`, `make gds-top` | each level to GDS, the tile with its views |
| `make signoff` | rebuilds every level from a clean checkout to GDS, ECOs included, runs the sign-off command on each level and the project's checks, and ends with `make handoff` (several hours) |
| `make check-...` | one project check (`doc/checks.rst`) |
| `make handoff` | the hand-off to chip integration in `build/handoff/`: the block's GDS with the tiles merged, its LEF abstract, Liberty models at SS, TT and FF, the netlist, SPEF and SDC of both levels, the self-test power, the IR maps of both rails at both levels and the flat insertion and skew report (about 3 minutes) |
| `make check-handoff` | the hand-off's LEF and Liberty in a parent of two blocks against the port budgets at SS, TT and FF, beside the flat routed block at SS and FF (about 15 minutes) |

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
