Release run 04: tile run 11 and top run 16, the second candidate for release 1.1
==================================================================================

``make release`` was started at 16:32 in a fresh clone of 3af7cd9 with no ``build/`` folder, on the chip machine (15 cores, 47 GB), with nothing else running beside it until 19:38.
Both levels sign off with the release bars, at the self-test power, and ``make handoff`` and ``make check-handoff`` pass.
The project's flat timing check fails on hold at FF by 0.3 ps, on one path from ``raw_code[1680]`` into tile 3, and the clean runs of three of its faults fail with it, so the run does not release 1.1.
The run ended at 19:57 (``/usr/bin/time``: 3:24:25, 18.5 GB at most) with ``signoff: 15 passed, 2 failed``.

From 19:38 short flat sessions in sta (three and four threads) read the raw inputs' hold beside the hand-off check, and from 19:57 a copy of this run's top was taken through the changed Vt stage and judged (below).

What changed since release run 03
---------------------------------

- 1d72913, the top ECO's hold repair with the outputs facing the neighbours as false paths for hold.
- dd1f444 and the documents after it were already read by release run 03's judging; 3af7cd9 changes only comments in ``constraints/``.

Stage times
-----------

=================================== ============= ========= ====================================================
Stage                               Ended         Minutes   Note
=================================== ============= ========= ====================================================
tile synthesis to global route      16:45         12
tile detailed route                 17:31         46        14 threads, alone (run 03: 85 with a probe beside it)
tile ECO, Vt stage, final, views    17:35         4
top synthesis to global route       17:44         9         tile sign-off beside it
top detailed route                  18:03         19        12 threads
top ECO rounds 1 and 2              18:31         28        12 threads
top Vt stage, fill, final, GDS      18:33         2
tile sign-off, recorded             17:40         5
tile release run                    18:58                   beside the top's sign-off
top sign-off, recorded              19:07         34        12 cores
checks of the sign-off results      19:44         37        side by side with the top's release run
hand-off                            19:47         3         with the 12 SDC files
hand-off check                      19:57         10        models, flat block, SDC files
=================================== ============= ========= ====================================================

The build to both GDS took 2 hours 1 minute and the judging 1 hour 24 minutes.

Verdicts
--------

=================================================== ==========================================================
Step                                                Result
=================================================== ==========================================================
``signoff run signoff/ccal_tile.toml --record``     SIGNOFF PASS ccal_tile: 26 passed
``signoff run signoff/ccal_tile.toml --release``    SIGNOFF PASS ccal_tile: 27 passed (record compared)
``signoff run signoff/ccal_top.toml --record``      SIGNOFF PASS ccal_top: 29 passed
``signoff run signoff/ccal_top.toml --release``     SIGNOFF PASS ccal_top: 30 passed (record compared)
project checks                                      flat timing and the checks' faults fail (below), the rest pass
``make handoff``, ``make check-handoff``            pass
=================================================== ==========================================================

Tile (run 11)
-------------

The tile's inputs are those of run 10, and it came out the same: its DEF (dates aside) and netlist equal run 10's, and so do its layout image and IR map (``ccal_tile_10_layout.png``, ``release_03_tile_ir_vdd.png``).
Sign-off: setup +12.8 ps (SS), hold +7.9 ps (FF), clock slew 37.7 ps, 43,858 cells, coverage 100/100%, mutants 96.7/95%, 45.33 mW over the self-test window (53.5 to 3,170.5 ns), static drop 4.03 mV (0.576%) on VDD and 3.52 mV (0.504%) on VSS against 4.9 mV (0.7%).

Top (run 16)
------------

Up to its detailed route the top repeats run 15 (setup +37.0 ps, hold -48.6 ps against the neighbours' budgets with ``scan_en`` free).
The ECO of 1d72913 then gave the figures that its probe on run 15's routed top had given::

   [INFO FLW-0088] outputs facing the neighbours: 124 buffers added, 34 on short branches, 32 HB cells made plain buffers, 2 left short
   [INFO FLW-0095] routed, with scan_en free: setup 17.6 ps, hold 8.4 ps, 0 slew and capacitance violations
   [INFO FLW-0113] after the swap: setup 17.6 ps, hold 10.0 ps, 2 data pins over 320 ps at SS

Sign-off: setup +18.3 ps (SS, ``u_merge/shown_entry`` to ``pix_data[78]``), hold +10.0 ps (FF), clock slew 38.6 ps, port skew 21.7 ps on ``clk`` at SS, 19,044 cells, mutants 90/95%, coverage 100/100% with one point left out, power 367.94 mW over the self-test window (5.31 mW of its own, 3,763.7 to 4,883.7 ns), static drop 1.250% (8.75 mV) on VDD and 1.607% (11.25 mV) on VSS against 1.7%, and the six faults of its configuration caught.
Layout: ``release_04_top_final.png``. VSS drop, blue for none to red at 11.25 mV: ``release_04_top_ir_vss.png``.

Project checks
--------------

- Power window: tile 53.5 to 3,170.5 ns, top 3,763.7 to 4,883.7 ns, both pass.
- IR sum at the worst tile: 14.77 mV on VSS (tile 7), 12.78 mV on VDD (tile 0), limit 16.8 mV.
- Neighbours' clock on the tile's views: SS inputs setup +37.0 ps (``g_tile[6].u_tile/raw_valid``), outputs setup +108.7 ps; FF outputs hold +14.6 ps (``pix_data[101]``).
- Four-state reset, SLVT share (12.3% of the block), placed instances (381,076, 1.65 times the plan) and outline pass.
- Flat clock tree on ``clk``, 51,293 registers: 518.3 ps and 85.0 ps of skew at SS, 404.8 and 63.2 ps at TT, 347.1 and 58.5 ps at FF. ``ring_clk``: 116.3 ps of skew at SS over 300 registers (run 03: 131.4 ps), no limit.
- Scan shift through 8 tile chains and 17 block chains passes.
- Flat timing: setup at SS in func +11.3 ps, scan_shift +812.4 ps. **Hold at FF -0.3 ps** in both modes, on ``raw_code[1680]`` into ``g_tile[3].u_tile/g_column[20].u_column.code[0]`` (run 03: +0.6 ps on the same path), the only path below zero (total -0.3 ps)::

     FAIL hold at FF in func: worst slack -0.3 ps
     FAIL hold at FF in scan_shift: worst slack -0.3 ps

- Faults of the project's checks: 11 of 14 caught; the clean runs of ``flat_timing_loaded_pixel``, ``flat_timing_enable_free`` and ``flat_timing_renamed_net`` fail on that hold miss, so those three could not be judged.

The failing path
~~~~~~~~~~~~~~~~

The raw inputs' hold budget counts from the block's mean clock arrival, which flat at FF is a register of tile 7 clocked at 289.0 ps (early).
The capture register in tile 3 is clocked at 353.4 ps (late): tile 3's ``clk`` pin is the latest of the eight (at SS its registers span 468.6 to 507.9 ps, tile 6's 442.4 to 481.7), and inside the tile the capture register sits behind its column's clock gate.
The data path, the top's port buffer ``input757`` (``BUFx2`` LVT, 10.4 ps), the tile's hold buffer (33.3 ps), its input buffer and an AO21, takes 68.9 ps.
In run 03 the same capture clock arrived 1.0 ps earlier (352.4 ps); the two runs differ from the top's ECO on, and where in the clock path the 1.0 ps arises was not traced.
The tile alone reads this path at +27.2 ps against its own mean register (126.0 ps early, capture 153.5 ps late), and the top's views of the tile give it about 30 ps more than the flat block, so neither level's flow sees the miss.

Before the fix, a flat sta session at FF in func on this run's sign-off netlists and parasitics read 1 raw endpoint below 0 ps, 16 below 3 ps, 63 below 5 ps and 361 below 10 ps, the worst ten in tiles 3 (nine) and 2 (one).
With the top's 3,848 raw input port buffers read as their RVT twins (same footprint, so no wire changes), the same session read +1.67 ps at the same endpoint, none below 0 ps, 2 below 3 ps, 16 below 5 ps and 227 below 10 ps.
At SS the raw inputs' worst setup in the flat block is 133 ps.

The top's Vt stage (``flow/ccal_top/eco_vt.tcl``) now makes that swap after its slew swaps, and fails on a raw port that reaches anything but a buffer.
This run's top was taken through it in a clone of that change (from a copy of ``5_3_eco2`` and its parasitics, 19:57 to 19:59: Vt stage, fill, final, GDS)::

   [INFO FLW-0111] 8 drivers of nets near the slew limits, 8 swapped to SLVT
   [INFO FLW-0124] 3848 raw input port buffers swapped to RVT
   [INFO FLW-0113] after the swap: setup 17.6 ps, hold 10.0 ps, 2 data pins over 320 ps at SS

``signoff run signoff/ccal_top.toml`` on it (its own ``--out``, 12 cores, 19:59 to 20:38) passed every check that judges the top alone, with the same slack as top run 16 (setup +18.3 ps, hold +10.0 ps), and failed two that the copy cannot pass: ``levels``, since no tile run in that clone had judged the tile's GDS, and ``record``, against the clone's committed record of release run 02.
Without the tile's run its power (5.31 mW) and drop (0.544% VDD, 0.373% VSS) are the top's own cells alone, so they say nothing about requirement 8.
``make check-flat-timing`` with that run's netlist and parasitics and this run's tile sign-off (20:10 to 20:30) passed::

   setup SS in func: WNS 11.3 ps, TNS 0.0 ps
   hold FF in func: WNS 1.7 ps, TNS 0.0 ps
   hold FF in scan_shift: WNS 1.7 ps, TNS 0.0 ps

The other project checks, the faults, the hand-off and its check were not run on the copy.

Hand-off
--------

``make handoff`` wrote 32 files, among them the 12 plain SDC files, and ``make check-handoff`` passed: every port group in the models at SS, TT and FF, the flat block at SS and FF (``pix_data`` hold +9.7 ps and ``swap_ctl`` hold +13.7 ps at FF), and each SDC file read in a bare sta session, with every port's slack within 0.001 ps of the project constraints' (4,084 top ports, 587 tile ports).
