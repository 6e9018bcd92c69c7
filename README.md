# Column calibration block (ccal)

The column calibration block corrects the raw 12-bit codes of a stacked image sensor's column SAR ADCs and calibrates their four mismatched MSB capacitors.
Each raw code is corrected by adding the per-column measured weights that its four MSBs select to its binary bits, and calibration measures each MSB capacitor against the sub-DAC and builds its weight from the bits below it.
The block is eight identical hardened tiles (`ccal_tile`, 40 columns each) in a row along the north edge and a top level (`ccal_top`) in a strip along the south edge, built in ASAP7 for 1.0 GHz with OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

![Routed block](runs/ccal_top_final.png)

## Release

Release 1.0 is release run 02 (`runs/release_02.rst`, commit cbe68f9): `make release` in a fresh clone with an empty build folder, started at 6304316 and brought to cbe68f9 eleven minutes in, before any stage that reads a file changed by cbe68f9 (the top's ECO and the hand-off check) had started.
It rebuilt both levels to GDS, ECOs included, in 3 hours 21 minutes, and its judging took 1 hour 39 minutes, 5 hours 0 minutes in all, on 15 cores.

- `signoff run signoff/ccal_tile.toml --release`: **SIGNOFF PASS** ccal_tile, 27 passed (tile run 09).
- `signoff run signoff/ccal_top.toml --release`: **SIGNOFF PASS** ccal_top, 30 passed (top run 14).
- The recorded runs before them passed too (26 and 29 passed), and wrote `runs/signoff.csv`. Every project check, `make handoff` and `make check-handoff` passed: `signoff: 16 passed, 0 failed`.

Release 1.0's power, and so its IR verdict, is averaged over each level's whole workload run.
Measured over the self-test alone on its databases (`runs/window_02.rst`), the tile draws 45.29 mW against 41.53, and its static drop is 0.714% on VDD and 0.703% on VSS against its share of 0.7%, so release 1.0 does not meet requirement 8 at the self-test power.
The top's drop (1.605% on VSS, limit 1.7%) and the sum at the worst tile (16.16 mV, limit 16.8 mV) stay inside their limits.

Release 1.1 is not signed off.
Its first candidate, release run 03, started at 10:29 from a fresh clone of 85b1ef4 and was brought to bf8dc4d 58 minutes in, during the tile's detailed route (the later commits touch only the hand-off, its check, the top's sign-off faults and documents).
It measures power over the self-test window at both levels, widens the tile's M5 straps to 0.216 um, takes the top ECO's short-branch buffer from the launching register's end, writes the hand-off SDC in plain commands, and has no item on the pending list.

- Tile run 10: **SIGNOFF PASS**, 26 passed recorded and 27 with the release bars, setup +12.8 ps, hold +7.9 ps, 45.33 mW over the self-test window, static drop 0.576% (4.03 mV) on VDD and 0.504% on VSS against 0.7%.
- Top run 15: **SIGNOFF FAIL** on setup, -49.5 ps at `pix_data[78]` (13 endpoints). The ECO's hold repair split the select net of the output multiplexer with a BUFx2 for 26 of its 39 loads, judged on wire load models at +72 ps; routed it read 95 ps. 1d72913 leaves the outputs facing the neighbours to the ECO's own output buffers. Run through both ECO rounds from run 15's routed top, it gave a top that passes the sign-off slack check with setup +18.3 ps and hold +10.0 ps (`runs/release_03.rst`); only that check was run on it.
- The rest of release run 03 passed: the project checks other than flat timing (setup -54.5 ps from the same paths) and the checks' faults (two clean runs fail on that setup), `make handoff` and `make check-handoff` with the plain SDC files. Release 1.1 needs a release run of 1d72913 or later.

## Status

The figures below are from release run 02 (tile run 09 and top run 14, commit cbe68f9), unless a row says otherwise.
`runs/` holds a record of each run and `runs/runs.csv` the table of runs.

The RTL is frozen (see "RTL freeze and outline" in `doc/specification.rst`): the die is 1,202.796 x 91.530 um (110,092 um2), a tile 146.394 x 73.980 um at a pitch of 150.912 um, and the flow writes both outlines as fixed numbers.
Since freeze the top's RTL changed four times, each with the report or review item that asked for it (listed in the specification). The last two take `pix_ready` into one register with a two-entry output stage behind the merge (neighbour report of run 11), and remove two sequencer conditions that were always true (review of the first full pass).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, tile, routed | 1.0 ns at SS, setup and hold met | setup +12.7 ps (SS), hold +6.0 ps (FF) | release run 02, sign-off |
| Core clock, top, routed | 1.0 ns at SS, setup and hold met | setup +3.4 ps (SS), hold +8.8 ps (FF); release run 03 (top run 15): setup **-49.5 ps** (missed, see "Release"); its ECO again with 1d72913: +18.3 ps, hold +10.0 ps (slack check only) | release run 02 and 03, sign-off |
| Core clock, flat block | as above | setup +3.1 ps (SS), hold +4.5 ps (FF, `raw_valid[5]` into tile 5), in func and scan_shift; release run 03: setup -54.5 ps, hold +0.6 ps (`raw_code[1680]` into tile 3) | release run 02 and 03; `make check-flat-timing` |
| Slew, capacitance | kit's limits (320 ps) | met at both levels | release run 02, sign-off |
| Clock pin slew | 60 ps at TT | tile 38.8 ps, top 33.8 ps | release run 02, sign-off |
| Insertion delay, skew | <= 600 ps, <= 100 ps, every flop | flat, all 51,293 flops of `clk`: insertion 503.0 ps and skew 76.4 ps at SS, 396.8 and 62.8 ps at TT, 339.5 and 58.4 ps at FF, the same in scan_shift | release run 02; `make check-clock-tree` |
| Neighbours' clock at 600 ps | ports met against it | on the tile's views: SS inputs +41.4 ps, outputs +101.1 ps setup; FF outputs +14.6 ps hold; flat at FF: `pix_data` +9.7 ps, `swap_ctl` +13.1 ps hold | release run 02; `make check-neighbour-top`, `make check-handoff` |
| Static IR drop, each rail | 3% at 1.25x self-test power (tile 0.7%, top 1.7% at 1.0x) | whole-run power: tile 0.66%, top 1.47%, sum at the worst tile 14.83 mV. Over the self-test window: tile **0.714%** (missed), top 1.605%, sum 16.16 mV (limit 16.8 mV) | release run 02; `runs/window_02.rst`; `make check-ir-sum` |
| Self-test power | (reported) | whole run: 41.5 mW a tile, 336.8 mW the block. Self-test window: 45.3 mW a tile, 5.5 mW the top's own cells, 367.8 mW the block | release run 02, sign-off power check; `runs/window_02.rst` |
| DRC, LVS | no error beyond a stock block's | both levels pass | release run 02, sign-off |
| Tile latency, input pins to first pixel | <= 5 cycles | 4 | tile bench |
| Row drain | <= 64 cycles, = columns | 40 | top bench |
| Block latency, `raw_valid` to first beat | (reported) | 5 cycles | top bench |
| Columns per tile | 40 to 56 | 40 | `rtl/ccal_tile_pkg.sv` |
| SLVT share | <= 35% of cells | tile 12.8%, top 4.1%, block 12.4% | release run 02; `make check-slvt` |
| Tile utilization at start, outline | 58%, about 2:1 | 58.0%, core 144.234 x 71.820 um (2.01) | `make check-outline` |
| Channels between tiles | <= 10 um | 4.518 um | `make check-outline` |
| Placed instances | 231,000 (estimate) | 380,713 (1.65 times; taps, buffers and clock cells counted, fill not) | release run 02; `make check-instances` |
| Coverage, lines and branches | >= 90% | tile 100/100%, top 100/100% | release run 02, sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | tile 96.7/95%, top 90/95% | release run 02, sign-off |

The cell counts of the plan were estimates: at 48 columns a tile synthesized to 48,465 cells, so `COLUMNS` was set to 40, the lowest accepted value, and the planned sizes were corrected in the specification.
At 40 columns a block serves 320 of the 384 columns that the requirements give it, so eight blocks serve 2,560 of the sensor's 3,072; the integration notes (`doc/integration.rst`) say what chip integration must do about it.

## Open items

- Rebuild time (not a target of the specification, and no longer on the pending list): a clean `make release` took 5 hours 0 minutes (build 3:21, judging 1:39) against about four hours. Three attempts: routing only the tile ECO's changed nets (tile run 07, left corner-spacing violations against the held wires, reverted); the tile's sign-off beside the top's flow with every stage's threads pinned (release run 01, 5:41); a tile ECO by Vt swaps, which needs no route (release run 02, the tile's ECO from 58 minutes to 1.5). What is left: the tile's detailed route (77 minutes), the top's two ECO rounds (47 minutes), each of whose detailed routes visits the whole top, and the top's sign-off with the checks of its results (1 hour 26 minutes), which wait for the top's GDS. Not tried: the hand-off and its check beside the result checks (about 13 minutes), and an ECO round of Vt swaps alone at the top.
- The top's setup is +3.4 ps (run 13: +15.2 ps) and flat +3.1 ps. The worst path, `ready_sampled` to `pix_data[75]`, runs through a buffer that the ECO put on the short hold branch of that output: the ECO takes the qualifying pin nearest the port, which here also carries the setup path through a 41-load net, and that path read +34.7 ps on the ECO's estimates and +4.3 ps routed. Taking the pin nearest the launching register instead kept 27 ps of setup on the estimates in a dry run of the first round (`runs/release_02.rst`); that change is made (85b1ef4) and is judged routed by release run 03.
- The flat hold into the tiles at FF is +4.5 ps on `raw_valid[5]` into tile 5 (release run 01: +3.7 ps), and +0.6 ps on `raw_code[1680]` into tile 3 on release run 03's new tile. The raw inputs' hold counts from the block's mean clock arrival, the tile's capture register sits late in the tile's tree, and the clock pins of the middle tiles arrive about 15 ps after the earliest tile's once routed, so two buffers and an AND3 have little to spare.
- The hand-off's models read hold better than the flat block: inputs by 30 to 34 ps at FF and 51 to 67 ps at SS, the pixel outputs by 33 ps at FF and 67 ps at SS. OpenSTA's model writer builds every arc from one analysis, so each output has one clock-to-output table, from the late paths, and the inputs' hold constraints leave out the derates. The integration notes give the cause read from the files, ask the chip to time hold flat on the handed-over netlists and SPEF, and give margins for a parent that times from the models.
- At the self-test power, release 1.0's tile drops 0.714% against its share of 0.7% (above). Release run 03's tile, with the wider M5 straps, drops 0.576%.
- Release 1.1 is not signed off: it needs a release run of 1d72913 or later, whose top ECO has so far been judged only by the sign-off slack check.
- The hand-off SDC of the top counts its port budgets from a register that the flow's parasitics pick (the ones handed over), where sign-off's own extraction picks another; their clock arrivals differ by less than 0.8 ps at every corner.
- The sign-off command reports a clock skew of 131 ps for the top as a figure that it does not judge. It counts only the top's own registers (`signoff help levels`), and it matches the skew of `ring_clk`, which the flat check reports at 131.4 ps over its 300 registers at SS. The specification reads requirement 4 as a limit on `clk`, since the neighbours are balanced to it, and reports `ring_clk` without a limit; a reading of requirement 4 that counts the ring clock's flops as well would fail on this figure.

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
| `make handoff` | the hand-off to chip integration in `build/handoff/`: the block's GDS with the tiles merged, its LEF abstract, Liberty models at SS, TT and FF, the netlist and SPEF of both levels, their SDC in plain commands for each mode and corner, the self-test power, the IR maps of both rails at both levels and the flat insertion and skew report (about 3 minutes, and 2 to 5 more for the SDC files) |
| `make check-handoff` | the hand-off's LEF and Liberty in a parent of two blocks against the port budgets at SS, TT and FF, the flat routed block against the same budgets at SS and FF, both judged, and each hand-off SDC read in a bare sta session with every port's slack held to that of the project's constraints (about 20 minutes) |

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
