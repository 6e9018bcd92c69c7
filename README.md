# Column calibration block (ccal)

The column calibration block corrects the raw 12-bit codes of a stacked image sensor's column SAR ADCs and calibrates their four mismatched MSB capacitors.
Each raw code is corrected by adding the per-column measured weights that its four MSBs select to its binary bits, and calibration measures each MSB capacitor against the sub-DAC and builds its weight from the bits below it.
The block is eight identical hardened tiles (`ccal_tile`, 40 columns each) in a row along the north edge and a top level (`ccal_top`) in a strip along the south edge, built in ASAP7 for 1.0 GHz with OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Routed block](runs/ccal_top_final.png)

## Release

No release has been made yet.
Release 1.0 is to come from `make release` run in a clean clone: it rebuilds both levels to GDS, runs the sign-off command at both levels with its figures recorded (`--record`) and then with its release bars (`--release`), every project check, the hand-off views and the hand-off check.
That run has not ended, so the design as a whole is **not signed off**.

## Status

The figures below are from top run 12 (RTL of 1250596, which differs from that of 6cda7cf only in a restored tile comment, flow of 70095ae) and tile run 05 (commit b0a697d), whose views and GDS run 12 was built on.
`runs/` holds a record of each run and `runs/runs.csv` the table of runs.

- Tile: tile run 05 gives **SIGNOFF PASS** for `signoff/ccal_tile.toml`. Tile run 07 rebuilt the tile from a clean checkout and failed routing and drc, because of an ECO that routed its changed nets alone. That ECO was reverted to the whole-tile route of run 05 (540bdba), and the reverted stage has not yet been run end to end.
- Top: `signoff run signoff/ccal_top.toml --record` on run 12 gives **SIGNOFF PASS** (30 passed, recorded in `runs/signoff.csv`). Its first whole run had failed only `levels`, because a comment in the tile's RTL had changed since tile run 05, and the comment was restored.
- Project checks on run 12: four-state reset, SLVT share, instance count, outline, IR sum, flat insertion and skew, flat timing, scan shift through all chains, neighbour timing at SS and FF, and the faults of the project's checks (12 of 12 caught, on the results of runs 05 and 11). The hand-off check fails on `swap_ctl` hold at FF (see "Open items").

The RTL is frozen (see "RTL freeze and outline" in `doc/specification.rst`): the die is 1,202.796 x 91.530 um (110,092 um2), a tile 146.394 x 73.980 um at a pitch of 150.912 um, and the flow writes both outlines as fixed numbers.
Since freeze the top's RTL changed four times, each with the report or review item that asked for it (listed in the specification). The last two take `pix_ready` into one register with a two-entry output stage behind the merge (neighbour report of run 11), and remove two sequencer conditions that were always true (review of the first full pass).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, tile, routed | 1.0 ns at SS, setup and hold met | setup +12.3 ps (SS), hold +5.3 ps (FF) | tile run 05, sign-off |
| Core clock, top, routed | 1.0 ns at SS, setup and hold met | setup +25.0 ps (SS), hold +10.1 ps (FF) | top run 12, sign-off |
| Core clock, flat block | as above | setup +12.3 ps (SS), hold +4.8 ps (FF, `raw_valid[5]` into tile 5), in func and scan_shift | run 12; `make check-flat-timing` |
| Slew, capacitance | kit's limits (320 ps) | met at both levels | runs 05 and 12, sign-off |
| Clock pin slew | 60 ps at TT | tile 38.8 ps, top 43.8 ps | runs 05 and 12, sign-off |
| Insertion delay, skew | <= 600 ps, <= 100 ps, every flop | flat, all 51,293 flops: insertion 519.1 ps and skew 75.1 ps at SS, 411.7 and 65.6 ps at TT, 352.2 and 62.4 ps at FF, the same in scan_shift | run 12; `make check-clock-tree` |
| Neighbours' clock at 600 ps | ports met against it | SS: inputs +41.9 ps, outputs +117.4 ps setup; FF: outputs +5.6 ps hold | run 12; `make check-neighbour-top` |
| Static IR drop, each rail | 3% at 1.25x self-test power (tile 0.7%, top 1.7% at 1.0x) | tile 0.66%, top 1.47% (with the tiles' current), sum at the worst tile 14.83 mV (2.12%, limit 2.4%) | runs 05 and 12; `make check-ir-sum` |
| Self-test power | (reported) | 41.5 mW a tile, 336.7 mW the block | workload runs of runs 05 and 12 |
| DRC, LVS | no error beyond a stock block's | both levels pass | runs 05 and 12, sign-off |
| Tile latency, input pins to first pixel | <= 5 cycles | 4 | tile bench |
| Row drain | <= 64 cycles, = columns | 40 | top bench |
| Block latency, `raw_valid` to first beat | (reported) | 5 cycles | top bench |
| Columns per tile | 40 to 56 | 40 | `rtl/ccal_tile_pkg.sv` |
| SLVT share | <= 35% of cells | tile 12.8%, top 2.9%, block 12.3% | run 12; `make check-slvt` |
| Tile utilization at start, outline | 58%, about 2:1 | 58.0%, core 144.234 x 71.820 um (2.01) | `make check-outline` |
| Channels between tiles | <= 10 um | 4.518 um | `make check-outline` |
| Placed instances | 231,000 (estimate) | 380,742 (1.65 times; taps, buffers and clock cells counted, fill not) | run 12; `make check-instances` |
| Coverage, lines and branches | >= 90% | tile 100/100%, top 100/100% | runs 05 and 12, sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | tile 96.7/95%, top 90/95% | runs 05 and 12, sign-off |

The cell counts of the plan were estimates: at 48 columns a tile synthesized to 48,465 cells, so `COLUMNS` was set to 40, the lowest accepted value, and the planned sizes were corrected in the specification.
At 40 columns a block serves 320 of the 384 columns that the requirements give it, so eight blocks serve 2,560 of the sensor's 3,072; the integration notes (`doc/integration.rst`) say what chip integration must do about it.

## Open items

- No clean rebuild has produced both passes yet. `make release` from a clean clone of e299edd, whose pending list is empty, is the run that is to settle it. The tile's ECO route visits the whole tile on 14 threads (the fast ECO that routed only its changed nets left 9 corner-spacing violations in tile run 07 and was reverted); this stage has not yet run end to end, and the rebuild is estimated at about five hours.
- `make check-handoff` on run 12 missed `swap_ctl` hold at FF against the capture strip's clock by 6.3 ps in flat timing (3.2 ps in the block's Liberty model), from tile 7 to `swap_ctl[61]`, where the ECO had read +10.8 ps on the tile's views. The ECO now holds `swap_ctl` to 30 ps and the pixel outputs to 15 ps on the views (988b606). On run 12's routed database its first round brought every `swap_ctl` output to +30.4 ps or more; the flat figure comes from the release run.
- The figures of the integration notes are still those of runs 05 and 11.
- Margins: the flat hold into the tiles at FF is +4.8 ps on `raw_valid[5]` into tile 5 (run 11: +0.3 ps on `raw_valid[4]`). The raw inputs' hold counts from the block's mean clock arrival, the tile's capture register sits late in the tile's tree, and the clock pins of the middle tiles arrive about 15 ps after the earliest tile's once routed, so two buffers and an AND3 have little to spare. The top's setup grew from +3.3 to +25.0 ps, since the FIFO's push select no longer carries `pix_ready`, and its worst path is now `ready_sampled` through the output multiplexer and its hold buffers to `pix_data`. The neighbour hold of the pixel outputs at FF is +5.6 ps (+0.6 ps flat), and the ECO's first round on run 12's routed database, with the new 15 ps margin, left `pix_data[88]` at +3.0 ps on the tile's views, since its setup allowed no more buffers ahead of the port (11 pixel outputs were left short so; the worst setup of the pixel outputs was then +30.2 ps on the ECO's estimates).
- The tile's static drop is 0.66% against its share of 0.7%.
- The sign-off command reports a clock skew of 135 ps for the top (run 12) as a figure that it does not judge. It counts only the top's own registers (`signoff help levels`), and it matches the skew of `ring_clk`, which the flat check reports at 135.3 ps over its 300 registers at SS (from `u_registers/timeout[11]` at 339.2 ps to `u_status_sync/copy[150]` at 474.5 ps). The specification reads requirement 4 as a limit on `clk`, since the neighbours are balanced to it, and reports `ring_clk` without a limit; on `clk` the flat check finds 75.1 ps over every flop of the tiles and the top, the 64 lock-up latches left out. A reading of requirement 4 that counts the ring clock's flops as well would fail on this figure.

## Using it

The tools are those installed on the chip machine: Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts in `/opt/orfs/flow`, Verilator, Icarus Verilog, KLayout and the ASAP7 kit.
The sign-off command `signoff` (installed in `/opt/signoff`) is required: only its verdict `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the landing check: lock, design, benches, mutants and coverage at both levels, the tile through global placement with its audits, and the early sign-off run of each level, four groups side by side |
| `make place-tile`, `make place-top` | synthesis and placement of each level |
| `make tile`, `make gds-top` | each level to GDS, the tile with its views |
| `make signoff` | rebuilds every level from a clean checkout to GDS, ECOs included, runs the sign-off command on each level and the project's checks, and ends with `make handoff` and `make check-handoff` (several hours) |
| `make release` | `make signoff` with both levels' figures written to `runs/signoff.csv`, and a release run of the sign-off command at each level (`build/signoff/ccal_tile_release`, `build/signoff/ccal_top_release`) |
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
