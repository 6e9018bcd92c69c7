Release run 03: tile run 10 and top run 15, the first candidate for release 1.1
=================================================================================

``make release`` was started at 10:29 in a fresh clone of 85b1ef4 with no ``build/`` folder, on the chip machine (15 cores, 47 GB).
At 11:27, while the tile was in detailed routing, the clone was brought to bf8dc4d, whose changes (the hand-off SDC generator and its check, a fault entry of the top's sign-off, ``scripts/power_figure.py`` and documents) are read only by the top's sign-off, the hand-off and its check, which had not started.
The tile signs off at its release bars, at the self-test power.
The top misses setup by 49.5 ps, so the run does not release 1.1.

Beside it ran a probe of the top ECO on release run 02's databases (10:29 to 11:31, 12 threads), ``make ci`` (11:32 to 11:58), and from 14:20 short probes of one or two threads and a top ECO probe of 1d72913, which the kernel stopped for memory at 14:54 during the result checks.
At 14:55 the top's release run, which repeats the recorded run that had already failed, was stopped to free the memory and cores, and the probe was started again beside the remaining checks.
The run ended at 15:29 (``/usr/bin/time``: 5:00:13) with ``signoff: 13 passed, 4 failed``: the top's sign-off and release run, the flat timing and the faults of the project's checks, the last two from the top's setup miss.

What changed since release run 02
---------------------------------

- aa1834f, power over the self-test window at both levels, and ``make check-power-window``.
- 3c4f8a4, the tile's M5 straps widened from 0.12 to 0.216 um (``runs/window_02.rst``).
- 2793bff, an empty pending list.
- 85b1ef4, the top ECO's short-branch buffer ahead of the qualifying pin nearest the launching register.
- dd1f444 (read from 11:27 on), the hand-off SDC in plain commands, read in a bare timer by ``make check-handoff``.

Stage times
-----------

=================================== ============= ========= ====================================================
Stage                               Ended         Minutes   Note
=================================== ============= ========= ====================================================
tile synthesis to global route      10:47         18
tile detailed route                 12:12         85        14 threads, with ``make ci`` and a probe beside it
tile ECO, Vt stage, final, views    12:18         6         2 hold drivers one Vt slower, no route
top synthesis to global route       12:37         19
top detailed route                  13:06         29        12 threads
top ECO rounds 1 and 2              13:54         48        12 threads
top Vt stage, fill, final, GDS      13:57         3
tile sign-off, recorded             12:28         10        beside the top's early stages
tile release run                    14:40                   after the checks of the final databases
top sign-off, recorded              14:44         47        12 cores
checks of the sign-off results      15:15         31        side by side; the top's release run stopped at 14:55
hand-off                            15:18         3         with the 12 SDC files
hand-off check                      15:29         11        models, flat block, SDC files
=================================== ============= ========= ====================================================

Verdicts
--------

=================================================== ==========================================================
Step                                                Result
=================================================== ==========================================================
``signoff run signoff/ccal_tile.toml --record``     SIGNOFF PASS ccal_tile: 26 passed
``signoff run signoff/ccal_tile.toml --release``    SIGNOFF PASS ccal_tile: 27 passed (record compared)
``signoff run signoff/ccal_top.toml --record``      SIGNOFF FAIL ccal_top: 28 passed, slack failed
``signoff run signoff/ccal_top.toml --release``     stopped at 14:55, after the recorded run had failed
project checks                                      flat timing and the checks' faults fail (below), the rest pass
``make handoff``, ``make check-handoff``            pass
=================================================== ==========================================================

Tile (run 10)
-------------

The wider M5 straps took 5% of the M3 and 4% of the M5 routing resource at global route, which stayed free of overflow, and the tile's slack there rose to +32.8 ps (run 09: +28.4 ps).
Sign-off: setup +12.8 ps (SS), hold +7.9 ps (FF), clock slew 37.7 ps, 43,858 cells, coverage 100/100%, mutants 96.7/95%.
Over the self-test window (53.5 to 3,170.5 ns) it draws 45.33 mW, and its static drop is 4.03 mV (0.576%) on VDD and 3.52 mV (0.504%) on VSS against 4.9 mV (0.7%).
The worst cell is again on the north edge under the capture registers (``place1215`` at 20.4, 71.0 um), 0.39 mV above the figure that the grid alone, drawn again on run 09's placement, had given.
Layout: ``ccal_tile_10_layout.png``. VDD drop, 0 to 5 mV: ``release_03_tile_ir_vdd.png``.

Top (run 15)
------------

On the new tile's views the top's route came out with setup +37.0 ps and hold -48.6 ps against the neighbours' budgets (run 14: +28.9 and -15.8 ps), the hold miss on the scan input of ``u_merge/stage_data[1][2]`` with ``scan_en`` free.
The ECO's first round then read -50.6 ps of setup on its extracted routing::

   [INFO FLW-0095] routed, with scan_en free: setup 37.0 ps, hold -48.6 ps, 4 slew and capacitance violations
   [INFO FLW-0088] outputs facing the neighbours: 129 buffers added, 35 on short branches, 32 HB cells made plain buffers, 0 left short
   (round 2)
   [INFO FLW-0095] routed, with scan_en free: setup -50.6 ps, hold -48.3 ps, 0 slew and capacitance violations

Sign-off::

   FAIL  slack        32 of 33 items passed, 100 s
         fail output_setup/func/SS: -0.049529 ns (at least 0), u_merge/ready_sampled$_DFF_P_/QN to pix_data[78]; 13 of 203 endpoints miss, by 0.2246 ns in all

The failing path runs from ``u_merge/ready_sampled`` through the select net of the output multiplexer into 26 of its 39 AND2 gates behind a new ``BUFx2``, ``u_merge/hold11178``, which takes 95.4 ps (24.2 fF, 141 ps slew).
The ECO's own hold repair (``repair_timing -hold`` with a setup margin of 30 ps) put that buffer there for the pixel outputs' hold against the neighbours, and judged it on wire load models at +72 ps of setup, since the new net had no parasitics.
Two more such buffers took 14 and 25 of the same loads.
The short-branch buffers of 85b1ef4 are not on the failing paths.

1d72913 makes the outputs facing the neighbours false paths for hold while that repair runs, and leaves them to the ECO's own output buffers, which check each output's setup.
A dry run of the first round on this run's routed top (no routing) then inserted 34 hold buffers, each with a single load, and read +27.2 ps of setup and +10.0 ps of hold on its estimates, with 2 outputs left short for the second round.
The whole ECO of 1d72913, run from this run's routed top (``5_2_route``) through both rounds, the Vt stage, fill and the final stage at 12 threads as the flow runs it, then gave::

   [INFO FLW-0095] routed, with scan_en free: setup 17.6 ps, hold 8.4 ps, 0 slew and capacitance violations
   (round 2)
   [INFO FLW-0113] after the swap: setup 17.6 ps, hold 10.0 ps, 2 data pins over 320 ps at SS

and ``signoff run signoff/ccal_top.toml --only slack`` on its final database passed: setup +18.3 ps (SS, ``shown_entry`` to ``pix_data[78]``) and hold +10.0 ps (FF).
Only the slack check was run on it, so its other checks, the flat timing and the hand-off check wait for the next release run.

Everything else of the top passed sign-off: power 367.94 mW over the self-test window (5.31 mW of its own), static drop 1.250% on VDD and 1.607% on VSS against 1.7%, hold +10.1 ps, clock slew 38.9 ps, 19,041 cells, mutants 90/95%, and the six faults of its configuration caught, among them the power window's and the hand-off SDC's.

Project checks
--------------

- Power window: tile 53.5 to 3,170.5 ns, top 3,763.7 to 4,883.7 ns, both pass.
- IR sum at the worst tile: 14.77 mV on VSS (tile 7), 12.78 mV on VDD (tile 0), limit 16.8 mV.
- Neighbours' clock on the tile's views: SS inputs +269.8 ps, outputs setup +250.3 ps; FF outputs hold +13.6 ps (``pix_data[70]``).
- Four-state reset, SLVT share, placed instances and outline pass.
- Flat timing: setup at SS in func -54.5 ps (the same output paths), hold at FF +0.6 ps on ``raw_code[1680]`` into tile 3 (release run 02: +4.5 ps on ``raw_valid[5]``), scan_shift passes.
- Flat clock tree on ``clk``, 51,293 registers: 517.4 ps and 85.0 ps of skew at SS, 403.9 and 63.1 ps at TT, 346.1 and 58.0 ps at FF.
- Scan shift through 8 tile chains and 17 block chains passes.
- Faults of the project's checks: 12 of 14 caught; the clean runs of ``flat_timing_enable_free`` and ``flat_timing_renamed_net`` fail on the top's setup miss, so those two could not be judged.

Hand-off
--------

``make handoff`` wrote 32 files, among them the 12 plain SDC files, and ``make check-handoff`` passed: every port group in the models at SS, TT and FF, the flat block at SS and FF (``pix_data`` hold +8.7 ps and ``swap_ctl`` hold +13.0 ps at FF), and each SDC file read in a bare sta session, with every port's slack within 0.001 ps of the project constraints' (4,084 top ports, 587 tile ports).
