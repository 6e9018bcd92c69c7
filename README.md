# Column calibration block (ccal)

The column calibration block corrects the raw 12-bit codes of a stacked image sensor's column SAR ADCs and calibrates their four mismatched MSB capacitors.
Each raw code is corrected by adding the per-column measured weights that its four MSBs select to its binary bits, and calibration measures each MSB capacitor against the sub-DAC and builds its weight from the bits below it.
The block is eight identical hardened tiles (`ccal_tile`, 40 columns each) in a row along the north edge and a top level (`ccal_top`) in a strip along the south edge, built in ASAP7 for 1.0 GHz with OpenROAD-flow-scripts synthesis and the project's own Tcl stages.
The signed-off design is release 1.3 at 40 columns a tile; the 48-column derivative (`ccal48_tile`, `ccal48_top`), which serves all 384 columns of a block, is built from the same RTL and flow and is not signed off yet (section "48-column derivative").

![Routed block, top run 22 of release 1.3](runs/ccal_top_22_final.png)

Release 1.3 mends the last known hang of release 1.2: a weight fetch that reached the core while the tiles waited in an accumulation block, and was still waiting when the time-out abandoned the calibration, kept the return to correction waiting for the window, the window for the block and the block for the return's mode pins, with `busy` high and every later row refused, until a reset.
The return of an abandoned calibration now leaves without waiting for a weight access that waits for the bus while a tile is busy (commit 536c233, `rtl/ccal_sequencer.sv`); the tiles then see correction, end the block, and the fetch goes out.
The top bench's `fetch_at_timeout` cases fail on release 1.2's RTL at 40 columns and pass with the change at 40 and 48 columns.
The tiles' RTL is unchanged, so release 1.3 keeps release 1.2's tile (tile run 16) and has a new top (top run 22).

Release 1.2 mended the fault of release 1.1 that the same cases touch: a calibration abandoned (by its time-out or a ring reset) inside an accumulation block left that block running in the tiles, which ignore every command while busy, so the next weight fetch or write waited for rows and a new `cal_start` or `test_start` waited for the fetch, until a reset.
Each tile ends its block when its mode pins show correction or self-test (commit f8fdcdf), and the sequencer's wait in `CLEAR`, which could then no longer be false, is gone (commit 3d77875); the top bench's `abandoned_block` cases fail on release 1.1's RTL and pass on both later releases, at 40 and 48 columns.
The derivative takes both mends (one RTL); its rebuild and sign-off on them are not finished.

## Release

Release 1.3 is tile run 16 and top run 22 (`runs/release_10.rst`, commit 7817c34), judged in the clone of release run 09.
The tiles' RTL and flow are unchanged since release run 09 (`make -n tile` found nothing to do there), so tile run 16's databases were kept, and the top was rebuilt there from synthesis to GDS with `make gds-top final-top`, then signed off, checked and handed off. It is not a clean `make release`: one from an empty build folder at its commit has not been run.

- `signoff run signoff/ccal_top.toml --release`: **SIGNOFF PASS** ccal_top, 30 passed (top run 22): setup +5.8 ps, hold +10.1 ps, 370.95 mW over the self-test window, static drop 1.260% on VDD and 1.619% on VSS against 1.7%.
- `signoff run signoff/ccal_tile.toml --release`: **SIGNOFF PASS** ccal_tile, 27 passed (tile run 16, run again at 7817c34 on release run 09's databases): setup +14.9 ps, hold +4.9 ps.
- The top's recorded run before it passed (29 passed) and wrote `runs/signoff.csv`. Every project check, `make handoff` and `make check-handoff` passed; the faults check caught 14 of 14 in a second run, after a first run on the loaded machine had lost two faults to a Verilator build past its 900 s limit and to an sta session that the kernel ended for lack of memory.

Release 1.3 needed no hand-made ECO or metal patch: its top's ECO rounds and Vt stage are the flow's own stages, which ran unchanged, and no script or patch of an earlier layout was left unused by it.

Release 1.2 is release run 09 (`runs/release_09.rst`, commit 567d1e5), of the RTL before commit 536c233: `make release` in a fresh clone with an empty build folder, 3 hours 50 minutes on 15 cores, with the derivative's flow paused or at nice 19 beside it.

- `signoff run signoff/ccal_tile.toml --release`: **SIGNOFF PASS** ccal_tile, 27 passed (tile run 16): setup +14.9 ps, hold +4.9 ps.
- `signoff run signoff/ccal_top.toml --release`: **SIGNOFF PASS** ccal_top, 30 passed (top run 21): setup +3.4 ps, hold +9.7 ps, 371.03 mW over the self-test window, static drop 1.26% on VDD and 1.62% on VSS against 1.7%.
- The recorded runs before them passed too (26 and 29 passed) and wrote `runs/signoff.csv`. Every project check, `make handoff` and `make check-handoff` passed. The run itself counted `signoff: 16 passed, 1 failed`, because the kernel ended the top's release run for lack of memory beside the checks of the sign-off results; that run, repeated alone on the same databases, is the SIGNOFF PASS above, and the Makefile now starts it after those checks.

Release 1.0 is release run 02 (`runs/release_02.rst`, commit cbe68f9): `make release` in a fresh clone with an empty build folder, started at 6304316 and brought to cbe68f9 eleven minutes in, before any stage that reads a file changed by cbe68f9 (the top's ECO and the hand-off check) had started.
It rebuilt both levels to GDS, ECOs included, in 3 hours 21 minutes, and its judging took 1 hour 39 minutes, 5 hours 0 minutes in all, on 15 cores.

- `signoff run signoff/ccal_tile.toml --release`: **SIGNOFF PASS** ccal_tile, 27 passed (tile run 09).
- `signoff run signoff/ccal_top.toml --release`: **SIGNOFF PASS** ccal_top, 30 passed (top run 14).
- The recorded runs before them passed too (26 and 29 passed), and wrote `runs/signoff.csv` (it now holds release 1.1's top record, release run 08's tile record and the derivative tile's record). Every project check, `make handoff` and `make check-handoff` passed: `signoff: 16 passed, 0 failed`.

Release 1.0's power, and so its IR verdict, is averaged over each level's whole workload run.
Measured over the self-test alone on its databases (`runs/window_02.rst`), the tile draws 45.29 mW against 41.53, and its static drop is 0.714% on VDD and 0.703% on VSS against its share of 0.7%, so release 1.0 does not meet requirement 8 at the self-test power.
The top's drop (1.605% on VSS, limit 1.7%) and the sum at the worst tile (16.16 mV, limit 16.8 mV) stay inside their limits.

Release 1.1 is release run 05 (`runs/release_05.rst`, commit 154284c): `make release` in a fresh clone with an empty build folder and nothing beside it, 4 hours 36 minutes on 15 cores (build 2:47, judging 1:50; the tile's detailed route took 30% more CPU time than the same route in release run 04, which gave the same results in 3:24).

- `signoff run signoff/ccal_tile.toml --release`: **SIGNOFF PASS** ccal_tile, 27 passed (tile run 12, the same layout as runs 10 and 11).
- `signoff run signoff/ccal_top.toml --release`: **SIGNOFF PASS** ccal_top, 30 passed (top run 17): setup +18.3 ps, hold +10.0 ps, 367.94 mW over the self-test window, static drop 1.250% on VDD and 1.607% on VSS against 1.7%.
- The recorded runs before them passed too (26 and 29 passed), and wrote `runs/signoff.csv`. Every project check, `make handoff` and `make check-handoff` passed: `signoff: 17 passed, 0 failed`. Flat hold at FF is +1.7 ps on `raw_code[1680]` into tile 3, a thin margin (see "Open items").

Release runs 06 to 08 (`runs/release_06.rst` to `runs/release_08.rst`) were the rebuilds with the abandoned-block mend that came before release 1.2.
Run 06's tile missed the clock pin slew limit on one register and its top missed `raw_valid` into the tiles at global route, run 07's tile started 1.7 points above its utilization target, and run 08 was stopped in its top's ECO. Release run 09 repeats run 08 with the same files.

Two candidates came before release 1.1.
Release run 03 (`runs/release_03.rst`, 85b1ef4 brought to bf8dc4d) missed the top's setup by 49.5 ps through a hold buffer that the top ECO's own hold repair put on the output multiplexer's select net; 1d72913 corrected that repair.
Release run 04 (`runs/release_04.rst`, 3af7cd9) signed off both levels with the release bars, but the project's flat timing check missed hold at FF by 0.3 ps on `raw_code[1680]` into tile 3: the raw inputs' hold budget counts from the block's mean clock arrival, while tile 3's `clk` pin is the latest of the eight and its capture registers sit behind their columns' clock gates, so neither level's flow saw the miss.
The top's Vt stage now gives the 3,848 raw input port buffers their RVT twins, of the same footprint, which changes no wire and adds about 2 ps to every raw path at FF (fb94c05); release run 05 repeats run 04 up to that stage.

Between release 1.0 and release 1.1 the design changed as follows: power and IR are judged over each level's self-test window (aa1834f); the tile's M5 straps are 0.216 um wide instead of 0.12 (3c4f8a4), which takes the tile's drop at the self-test power from 0.714% to 0.576%; the top ECO's short-branch buffer takes the qualifying pin nearest the launching register (85b1ef4), and its hold repair leaves the outputs facing the neighbours to the ECO's own output buffers (1d72913), which takes the top's setup from +3.4 to +18.3 ps; the hand-off SDC is written in plain commands and read in a bare timer (dd1f444); the top's raw input port buffers are RVT (fb94c05), which adds about 2 ps to the flat hold at FF into the tiles (release run 04 -0.3 ps, release run 05 +1.7 ps; release 1.0 +4.5 ps on `raw_valid[5]`); and the pending list is empty (2793bff).

## Status

The figures below are from release 1.3: tile run 16 (release run 09, commit 567d1e5) and top run 22 with its project checks and hand-off (`runs/release_10.rst`, commit 7817c34), unless a row says otherwise.
`runs/` holds a record of each run and `runs/runs.csv` the table of runs.

The RTL is frozen (see "RTL freeze and outline" in `doc/specification.rst`): the die is 1,202.796 x 91.530 um (110,092 um2), a tile 146.394 x 73.980 um at a pitch of 150.912 um, and the flow writes both outlines as fixed numbers.
Since freeze the RTL changed six times, each with the report, review item or failing test that asked for it (listed in the specification). The fifth, after release 1.1, ends a tile's accumulation block when the tile leaves calibration mode and removes the sequencer's wait in `CLEAR`, which that makes always true (the top bench's `abandoned_block` cases, then the coverage report). The sixth, after release 1.2 and in release 1.3, lets the return of an abandoned calibration leave without waiting for a weight access behind that block (the top bench's `fetch_at_timeout` cases).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, tile, routed | 1.0 ns at SS, setup and hold met | setup +14.9 ps (SS), hold +4.9 ps (FF) | release run 09, sign-off |
| Core clock, top, routed | 1.0 ns at SS, setup and hold met | setup +5.8 ps (SS), hold +10.1 ps (FF) | top run 22, sign-off |
| Core clock, flat block | as above | setup +5.2 ps (SS, func); hold +10.1 ps (FF, func) and +5.3 ps (FF, scan_shift, inside tile 1); across the tile boundary hold +10.5 ps (`raw_valid[5]` into tile 5) | top run 22; `make check-flat-timing` |
| Slew, capacitance | kit's limits (320 ps) | met at both levels | release run 09, sign-off |
| Clock pin slew | 60 ps at TT | tile 41.8 ps, top 37.4 ps | tile run 16 and top run 22, sign-off |
| Insertion delay, skew | <= 600 ps, <= 100 ps, every flop | flat, all 51,301 flops of `clk`: insertion 512.5 ps and skew 64.1 ps at SS, 405.9 and 57.4 ps at TT, 346.3 and 55.4 ps at FF, the same in scan_shift | top run 22; `make check-clock-tree` |
| Neighbours' clock at 600 ps | ports met against it | on the tile's views: SS inputs +53.5 ps, outputs +92.9 ps setup; FF outputs +15.7 ps hold; flat at FF: `pix_data` +10.8 ps, `swap_ctl` +12.4 ps hold | top run 22; `make check-neighbour-top`, `make check-handoff` |
| Static IR drop, each rail | 3% at 1.25x self-test power (tile 0.7%, top 1.7% at 1.0x) | over the self-test window: tile 0.609% VDD, 0.533% VSS; top 1.260% VDD, 1.619% VSS; sum at the worst tile 13.08 mV VDD (tile 0), 15.07 mV VSS (tile 7), limit 16.8 mV | tile run 16 and top run 22, sign-off; `make check-ir-sum` |
| Self-test power | (reported) | over the self-test window: 45.69 mW a tile, 5.46 mW the top's own cells, 370.95 mW the block; 662.4 mA at 1.25 times, 27.6 mA a bump | tile run 16 and top run 22, sign-off power check; `build/handoff/power.txt` |
| DRC, LVS | no error beyond a stock block's | both levels pass | tile run 16 and top run 22, sign-off |
| Tile latency, input pins to first pixel | <= 5 cycles | 4 | tile bench |
| Row drain | <= 64 cycles, = columns | 40 | top bench |
| Block latency, `raw_valid` to first beat | (reported) | 5 cycles | top bench |
| Columns per tile | 40 to 56 | 40 | `rtl/ccal_tile_pkg.sv` |
| SLVT share | <= 35% of cells | tile 11.5%, top 5.2%, block 11.2% | top run 22; `make check-slvt` |
| Tile utilization at start, outline | 58%, about 2:1 | 58.5%, core 144.234 x 71.820 um (2.01) | `make check-outline` |
| Channels between tiles | <= 10 um | 4.518 um | `make check-outline` |
| Placed instances | 231,000 (estimate) | 389,100 (1.68 times; taps, buffers and clock cells counted, fill not) | top run 22; `make check-instances` |
| Coverage, lines and branches | >= 90% | tile 100/100%, top 100/100% | tile run 16 and top run 22, sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | tile 100/95%, top 90/100% | tile run 16 and top run 22, sign-off |

The cell counts of the plan were estimates: at 48 columns a tile synthesized to 48,465 cells, so `COLUMNS` was set to 40, the lowest accepted value, and the planned sizes were corrected in the specification.
At 40 columns a block serves 320 of the 384 columns that the requirements give it, so eight blocks serve 2,560 of the sensor's 3,072; the integration notes (`doc/integration.rst`) say what chip integration must do about it.

## Open items

- Release 1.3 is not a clean rebuild: its tile is release run 09's, and its top was built in that run's clone (section "Release"). A `make release` of its commit from an empty build folder is still to be run.
- The landing check took 1,702 to 1,822 s on its last runs, and 1,416 s on a clone of b1a52f2 (`.ci/run`, passed), against the aim of about 20 minutes. Its longest step is the derivative top's mutant group; bench changes measured on the side (a slower ring clock during window accesses in the read-back run, bounds on the bench's open waits) cut its processor time by 2 to 8% and are not in the tree.
- The derivative is not yet signed off on the abandoned-block mend or the sequencer change of release 1.3 (section "48-column derivative").
- The top's setup margin is +5.8 ps at SS in release 1.3 (release 1.2: +3.4 ps, release 1.1: +18.3 ps), on the path from `u_merge` to `pix_data`; it meets the limit, with little room for a change that touches the top. In top run 22 the first ECO round took the flow's reading from +30.3 to +2.7 ps, with the buffers that it puts on the outputs facing the neighbours.
- Flat hold into the tiles at FF has a thin margin: +10.5 ps on `raw_valid[5]` into tile 5 in top run 22, +4.0 ps on `raw_valid[4]` into tile 4 in release run 09, and +1.7 ps on `raw_code[1680]` into tile 3 in release run 05 (release run 04: -0.3 ps, before the top's raw input port buffers became RVT). A flat sta session on run 04's netlists with those buffers read as RVT put 16 raw endpoints under 5 ps; run 05 was not counted that way. The raw inputs' hold budget counts from the block's mean clock arrival, while tile 3's `clk` pin is the latest of the eight. Not tried: a hold margin on the raw inputs in the tile's own flow, which the tile would need at about 30 ps over its own figure, and balancing the top's clock trunk, whose branch to tile 3 arrives about 26 ps after the one to tile 6 at SS.
- Rebuild time (not a target of the specification, and not on the pending list): release run 09 took 3 hours 50 minutes, with the tile's detailed route at 49 minutes and 10 hours of CPU time. The routes of 2 to 2.5 hours in release runs 07 and 08 came from the derivative's flow beside them, whose scheduling group did not lower its priority on this machine (`runs/release_09.rst`).
- The hand-off's models read hold better than the flat block: inputs by 31 to 34 ps at FF and 51 to 67 ps at SS, the pixel outputs by 26 ps at FF and 64 ps at SS (release run 05). OpenSTA's model writer builds every arc from one analysis, so each output has one clock-to-output table, from the late paths, and the inputs' hold constraints leave out the derates. The integration notes give the cause read from the files, ask the chip to time hold flat on the handed-over netlists and SPEF, and give margins for a parent that times from the models. On the ring outputs the models read hold 8.5 ps worse than the flat block at SS (6.5 ps at FF); why was not traced.
- At the self-test power, release 1.0's tile drops 0.714% against its share of 0.7% (above). Release runs 03 to 05, with the wider M5 straps, drop 0.576%.
- The hand-off SDC of the top counts its port budgets from a register that its own session picks, where sign-off picks another `clk` register although the top's parasitics are the same (equal `*D_NET` sections at SS); the midpoint of the hand-off's register lies within 0.8 ps of sign-off's mean `clk` arrival at every corner in release run 05 (0.75 ps at SS). What makes the picks differ was not traced.
- The sign-off command reports a clock skew for the top as a figure that it does not judge: 119.5 ps in top run 22, 104.3 ps in release run 09, 116.3 ps in release runs 04 and 05 (131 ps in runs 02 and 03). It counts only the top's own registers (`signoff help levels`), and it matches the skew of `ring_clk`, which the flat check reports at 119.5 ps over its 300 registers at SS in top run 22 (104.3 ps in release run 09). The specification reads requirement 4 as a limit on `clk`, since the neighbours are balanced to it, and reports `ring_clk` without a limit; a reading of requirement 4 that counts the ring clock's flops as well would fail on this figure.

## 48-column derivative

The derivative is the block at the planned 48 columns a tile, so that eight blocks serve all 3,072 sensor columns.
`make ... BLOCK=ccal48` builds it with the release's RTL and flow: the build defines `CCAL48`, which names the cells `ccal48_tile` and `ccal48_top` and sets `COLUMNS` to 48, and `flow/blocks/ccal48.mk` holds its settings.
It registers the tiles' outputs at the centre of the strip (block latency 6 cycles, skid FIFO 9 entries), balances the tile clock pins by Vt in the top's first routed ECO round, and repairs the raw inputs' hold in the tile's flow against a minimum input delay of -20 ps (specification, "48-column derivative").

| Item | Limit | Derivative | Source |
|---|---|---|---|
| Cells a tile, first synthesis | 104,000 | 50,298 (7,341 flops, 384 clock gates) | `runs/ccal48_tile_01.rst` |
| Tile outline at 58% | 2:1 | core 159.354 x 79.380 um (58.0%), tile 161.514 x 81.540 um (13,170 um2, in the limits) | `flow/ccal_tile/floorplan.tcl`; tile run 04 sign-off |
| Die | | 1,322.730 x 99.090 um (131,069 um2, in the limits), pitch 165.888 um, channel 4.374 um | `make check-outline BLOCK=ccal48`, top run 04 |
| Tile latency, row drain, block latency | <= 5, = 48, reported | 4, 48, 6 cycles | `signoff run` benches, tile run 04, top run 04 |
| Coverage, mutants | >= 90%; >= 85%, >= 70% | pass at both levels | `signoff run`, tile run 04, top run 04 |
| Tile sign-off | SIGNOFF PASS | `SIGNOFF PASS ccal48_tile: 27 passed` with the release bars (26 recorded); port-register skew 17.6 ps (limit 50) | tile run 08 (`runs/ccal48_08.rst`), with the 145 ps raw-input margin |
| Tile timing, sign-off | met, aim +10 ps setup and +5 ps hold | setup +27.4 ps (SS), hold +2.3 ps (FF), under the hold aim (tile run 07: +23.5 and +6.2 ps) | tile run 08 |
| Top sign-off | SIGNOFF PASS | `SIGNOFF PASS ccal48_top: 30 passed` with the release bars, 29 in the recorded run | top run 08 on tile run 08 (`runs/ccal48_08.rst`) |
| Top timing, sign-off | met | setup +1.7 ps (SS), hold +9.1 ps (FF) | top run 08 |
| Static IR over the self-test window | tile 0.7%, top 1.7%, sum 16.8 mV | tile 0.49% VDD, 0.49% VSS (run 08); top 1.21% VDD, 1.05% VSS (run 07); worst sum 11.88 mV (VDD, tile 7, top run 04) | sign-off runs; `make check-ir-sum`, top run 04 |
| Self-test power | reported | 478.22 mW the block (top run 07, on tile run 07), 58.78 mW a tile (tile run 08) | top run 07, tile run 08 |
| `clk` insertion and skew | <= 600 ps, <= 100 ps | 503.3 ps and 71.3 ps at SS, 69.0 ps TT, 70.2 ps FF (func; scan_shift not yet run); top run 04: 100.7 ps at SS, set by tile run 03's late port registers | `make check-clock-tree BLOCK=ccal48`, top run 05 |
| Tile clock pins | within about 10 ps | within 4.8 ps SS, 5.2 ps TT, 7.3 ps FF | as above |
| Flat timing | met | setup +24.7 ps (SS), hold +10.0 ps func, +5.4 ps scan_shift (FF), counted from the top's reference registers | `make check-flat-timing BLOCK=ccal48`, top run 04 |
| Neighbours' clock at 600 ps | met | inputs' setup at SS +39.9 ps (tile 0's `raw_valid`; second pass -77.3 ps), outputs' hold at FF +14.8 ps | `make check-neighbour-top BLOCK=ccal48`, top run 04 |
| Hand-off check | pass | pass (models at SS, TT, FF, flat at SS and FF, 12 SDC files) | `make check-handoff BLOCK=ccal48`, top run 04 |
| Other project checks | pass | xprop, power window, SLVT (block 19.0%), instances (471,107, 2.04 times the plan), outline, scan shift, IR sum pass; faults and hand-off fail (below) | top run 04 |

The derivative's state at the RTL of release 1.3: tile run 08 (commit 86c7e42, with the 145 ps raw-input margin and the Vt stage's setup step of commit 3cd965b) gives `SIGNOFF PASS ccal48_tile: 27 passed` with the release bars, and top run 08 on it gives `SIGNOFF PASS ccal48_top: 29 passed` in its recorded run, with setup +1.7 ps and hold +9.1 ps, 477.26 mW and a drop of 1.211% on VDD (`runs/ccal48_08.rst`); its release run gives `SIGNOFF PASS ccal48_top: 30 passed`, and the database checks pass; the checks of the sign-off results, the hand-off and the hand-off check (which decides the `raw_valid` row below) have not ended on it. The other top rows of the table are of top run 07 or earlier, on the RTL before 536c233.

Both derivative levels now pass the sign-off command on the abandoned-block mend (tile run 07 with the release bars, top run 07 in its recorded run), and the derivative is signed off once its project checks, hand-off and the top's release run pass on them too. Rows that name no run 07 come from tile run 04 (the tile of a clean rebuild of commit fd48198), top run 04 (the top built on tile run 03, with its second ECO round discarded by hand) and top run 05 (the clean rebuild's top, run again from its tree stage at commit 9c45ccd and from its Vt stage at commit 0191d98); each run's record names its commits.

Closed in the last work: the outline in the derivative's limits; the tile's port-register skew (register clusters of at most 15 um, so that the tree for the ungated registers branches twice; `runs/ccal48_port_skew.rst`); the raw inputs' setup against the capture strip's clock (the tile's 125 ps margin, judged on top run 04); the M7 width markers at both levels; one reference register for the port budgets in the flat checks (the top's sign-off reference; `runs/ccal48_flat_reference.rst`), with which flat timing passes; tile hold +7.0 ps and setup +18.5 ps at sign-off.

Open, each in `signoff/pending` with its figure:
- The hand-off check's `raw_valid` setup on the flat block at SS: -4.0 ps on `raw_valid[6]` into tile 6 (top run 07). The `clk` skew (66.7 ps at SS), the faults of the flat checks and the hand-off itself pass on top run 07. The top's part of that path is 20 ps, one SLVT port buffer from the port to the tile pin (a timing session on top run 07's final database at SS), so the miss lies in the tile's margin: the tile's raw-input setup margin of 125 ps took the block's mean `clk` arrival at 475.2 ps, and top run 07 puts it at 455.3 ps. The margin is now 145 ps (commit b1a52f2); tile run 08 has it and passes its sign-off, and the hand-off check has not yet run on a top built on it.
- The tile ECO's routed repair: a restarted router began from thousands of markers, which came from the clock nets' double-spacing rule; with the rule taken off, a restart on tile run 04's final database routed one net again and ended clean (33 minutes on 3 threads), and the ECO now takes the rule off first, but the derivative still repairs by Vt swaps alone until a run of the stage shows it. The same reroute is now the marker repair stage (below), which has not run on a derivative tile yet.
- The top's RTL change after release 1.2 (commit 536c233): tile run 08 and top run 08 are built on it and pass their sign-off runs with the release bars; the checks of the sign-off results, the hand-off and its check on them have not ended.

A clean `make signoff BLOCK=ccal48` of commit fd48198 built the tile in 1 h 48 min (synthesis 23:34 to views 01:23, detailed route 69 minutes, peak 21.3 GB) and stopped at the top's tree stage, where hold repair ran out of buffers (RSZ-0060). The fixes (commit 44a13c8, the tile pins balanced together; commit 9c45ccd, every buffer of the top's clock SLVT as its trunk) took that stage to 44 hold buffers, and the top, run again from its tree stage in the same clone, routed and passed its first ECO round clean (setup +10.2 ps, hold +9.7 ps, tile pins within 4.9 ps at SS); its second round was clean too. Its sign-off run fails only on drc, one M3 corner-spacing marker inside tile 7 that is the tile's own routing marker (a reroute with the clock nets' rule off removes it in the tile, not yet a stage), with mutants, levels and record not yet read; on that run `clk` insertion and skew are 503.3 ps and 71.3 ps at SS (69.0 TT, 70.2 FF, func), neighbour timing passes (+10.2 ps setup on `raw_valid`, +15.1 ps output hold at FF), and xprop, power window, SLVT (19.3%), outline and instances pass; the other checks were still running when this state was written (`runs/ccal48_top_05.rst`). One clean rebuild from start to end is still to be run.

The derivative takes the abandoned-block mend with the release (one RTL). Its clean rebuild of 0693dae beside release run 07 (tile run 06, `runs/release_07.rst`) routed its tile with the tree stage's move of registers off branch nets and the marker repair stage (7b928d5), which found none of the fresh check's 662 markers again in their 2 um windows and routed nothing. Sign-off's routing group on that tile found no marker, so the tile's corner-spacing row is gone from the pending list; the top's row for the same marker stays until a top is built on such a tile. The tile's full sign-off and the derivative's top were not reached, so none of the derivative's figures above comes from the mended RTL.
A clean `make signoff BLOCK=ccal48` of 567d1e5 ran beside release run 09 at nice 19. Its tile (run 07) repeats tile run 06 (setup +23.5 ps, hold +6.2 ps, 58.95 mW, drop 0.543% and 0.511%) and gives `SIGNOFF PASS ccal48_tile: 27 passed` with the release bars, its figures equal to the record of run 06. Its top (run 07) routed clean, repeated top run 06's ECO, and gives `SIGNOFF PASS ccal48_top: 29 passed` in a recorded run, with setup +1.6 ps and hold +4.2 ps, so the pending rows of the top's levels, record and M3 marker are gone (`runs/ccal48_07.rst`). Every project check and the hand-off pass on it, and the hand-off check fails on one port: the flat block misses the `raw_valid` setup budget at SS by 4.0 ps (`raw_valid[6]` into a capture clock gate of tile 6), which stays in `signoff/pending`, so the derivative is not signed off and its top's release run was not run.

The derivative's shared stages were shown not to change the 40-column databases of release 1.1 (`runs/ccal48_release_unchanged.rst`), and release 1.2 is built with them.

## Using it

The tools are those installed on the chip machine: Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts in `/opt/orfs/flow`, Verilator, Icarus Verilog, KLayout and the ASAP7 kit.
The sign-off command `signoff` (installed in `/opt/signoff`) is required: only its verdict `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the landing check, for the release and the derivative side by side: lock, design, benches and mutants at both levels (coverage too for the release, whose RTL is frozen), the tile through global placement with its audits, and the early sign-off run of each level |
| `make place-tile`, `make place-top` | synthesis and placement of each level |
| `make tile`, `make gds-top` | each level to GDS, the tile with its views |
| `make signoff` | rebuilds every level from a clean checkout to GDS, ECOs included, runs the sign-off command on each level and the project's checks, and ends with `make handoff` and `make check-handoff` (several hours) |
| `make release` | `make signoff` with both levels' figures written to `runs/signoff.csv`, and a release run of the sign-off command at each level (`build/signoff/ccal_tile_release`, `build/signoff/ccal_top_release`) |
| `make check-...` | one project check (`doc/checks.rst`) |
| `make handoff` | the hand-off to chip integration in `build/handoff/`: the block's GDS with the tiles merged, its LEF abstract, Liberty models at SS, TT and FF, the netlist and SPEF of both levels, their SDC in plain commands for each mode and corner, the self-test power, the IR maps of both rails at both levels and the flat insertion and skew report (about 3 minutes, and 2 to 5 more for the SDC files) |
| `make check-handoff` | the hand-off's LEF and Liberty in a parent of two blocks against the port budgets at SS, TT and FF, the flat routed block against the same budgets at SS and FF, both judged, and each hand-off SDC read in a bare sta session with every port's slack held to that of the project's constraints (about 20 minutes) |

Every target other than `make ci` builds the released block; `BLOCK=ccal48` on the command line makes it build or judge the derivative instead, with its own build folders (`build/ccal48_tile`, `build/ccal48_top`, `build/checks48`, `build/handoff48`), `make signoff` and `make release`.

The test command is `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | benches, the Python reference model and the vectors it generates, faults for the project's checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level, and the settings of each design in `flow/blocks/` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and the IR map drawing |
| `doc/` | the specification (start at `doc/specification.rst`) |
| `runs/` | the table of runs, a record of each run that decided something, layout and IR pictures |
