Release run 02: tile run 09 and top run 14, from a clean clone
================================================================

``make release`` was started at 00:08 in a fresh clone of 6304316 with no ``build/`` folder, on the chip machine (15 cores, 47 GB).
Eleven minutes in, while the tile was being placed, the clone was brought to cbe68f9, whose changes (the top's ECO, the hand-off check and a comment in ``flow/handoff.mk``) are read only by the top's stages and the judging, which had not started.
No file that the tile's stages read differs between the two commits, so the run is the one that a clean clone of cbe68f9 gives.
Its last line::

   signoff: 16 passed, 0 failed

In its first half hour, probes of one to four threads ran beside the tile's stages; from 03:45 to 04:25 three probes of one thread ran on core 14 beside the top's sign-off and the checks; and from 04:56 the landing check (``make ci``) ran beside the hand-off and the hand-off check. The stage times below include that.

What changed since release run 01
---------------------------------

- 6304316, tile ECO: Vt swaps first. The ECO found the same misses as on run 08 (six slew violations of up to 7.8 ps, hold 3.7 ps on shift paths) and mended them without routing::

     [INFO FLW-0070] routed slack 12.7 ps setup, 6.0 ps hold, 0 slew and capacitance violations, after 2 drivers to SLVT and 11 hold drivers one Vt slower (0 kept for setup)
     [INFO FLW-0071] no wire changes, so the database is written without routing

  The stage took 1.5 minutes, against 58 on run 08, which routed the whole tile again.
- cbe68f9, top ECO: an output whose setup leaves no room for a buffer ahead of its port buffer gets a ``BUFx2`` ahead of an input pin on its hold path that has the setup to spare; and ``make check-handoff`` fails on a miss of the flat block as well as of the models.

Stage times
-----------

From the times at which each stage wrote its database.

=================================== ============= ========= ====================================================
Stage                               Ended         Minutes   Note
=================================== ============= ========= ====================================================
tile synthesis                      00:10         2         started 00:08
tile floorplan to global route      00:28         17
tile detailed route                 01:45         77        14 threads; 0 violations (run 08: 72 minutes)
tile ECO                            01:46         1.5       Vt swaps, no route
tile Vt stage, final, GDS           01:49         3
tile views (LEF, 3 Liberty)         01:51         2         one corner a session
top synthesis to placement          01:56         4.5
top scan, tree, global route        02:09         13.5      beside the tile's sign-off (01:52 to 02:01)
top detailed route                  02:39         30        12 threads
top ECO rounds 1 and 2              03:26         47        12 threads
top Vt stage, fill, final, GDS      03:29         3
tile release run                    04:05         35        3 cores, after the checks of the final databases
top sign-off, recorded              04:08         39        12 cores
checks of the sign-off results      04:55         47        side by side, with the top's release run
hand-off                            04:58         2.5
hand-off check                      05:08         10.5      with ``make ci`` beside it
=================================== ============= ========= ====================================================

The build took 3 hours 21 minutes (tile 1:43, top 1:38), against 4 hours 10 minutes on release run 01, and the judging 1 hour 39 minutes; 5 hours 0 minutes in all (``/usr/bin/time``: 5:00:16), against the 4 hours that the closure asks for (release run 01: 5 hours 41 minutes).
The tile's detailed route (77 minutes) and the top's two ECO rounds (47 minutes), each of which routes the whole top again, are the largest parts of the build.

Verdicts
--------

=================================================== ==========================================================
Step                                                Result
=================================================== ==========================================================
``signoff run signoff/ccal_tile.toml --record``     SIGNOFF PASS ccal_tile: 26 passed
``signoff run signoff/ccal_top.toml --record``      SIGNOFF PASS ccal_top: 29 passed
``signoff run signoff/ccal_tile.toml --release``    SIGNOFF PASS ccal_tile: 27 passed (record compared)
``signoff run signoff/ccal_top.toml --release``     SIGNOFF PASS ccal_top: 30 passed (record compared)
project checks (10), hand-off, hand-off check       all passed
=================================================== ==========================================================

``lock`` is not applicable in the clone, which has no locked limits beside it; ``frozen``, ``antenna`` and ``rebuilt`` have nothing to judge at either level.

Tile (run 09)
-------------

Up to its detailed route the tile repeats run 08 (the same logs but for their times, 0 routing violations).
Sign-off: setup +12.7 ps (SS), hold +6.0 ps (FF), clock slew 38.8 ps, IR drop 0.66% (4.59 mV), power 41.53 mW, 43,800 cells (run 08: 43,808, with the ECO's 8 buffers), coverage 100/100%, mutants 96.7/95%.
Layout: ``ccal_tile_09_layout.png``.

Top (run 14)
------------

On the tile's new views the top's route differs from run 13's: routed, before the ECO, setup +28.9 ps and hold -15.8 ps with the neighbours' budgets (run 13: +26.5 and -15.9 ps).
The ECO's first round put 73 ``BUFx2`` on short branches and left one output short; the second found none short::

   [INFO FLW-0088] outputs facing the neighbours: 230 buffers added, 73 on short branches, 14 HB cells made plain buffers, 1 left short
   [INFO FLW-0096] 1349 cells changed, 3863 nets routed again
   (round 2)
   [INFO FLW-0095] routed, with scan_en free: setup 4.3 ps, hold 9.2 ps, 0 slew and capacitance violations
   [INFO FLW-0122] outputs facing the neighbours short of their hold margin: none
   [INFO FLW-0096] 18 cells changed, 34 nets routed again

Sign-off: setup +3.4 ps (SS), hold +8.8 ps (FF), clock slew 33.8 ps, IR drop 1.47% (10.30 mV), power 336.82 mW, 19,145 cells, coverage 100/100%, mutants 90/95%.
The top's setup fell from +15.2 ps (run 13) to +3.4 ps.
Its worst path, ``u_merge/ready_sampled`` to ``pix_data[75]`` (+4.3 ps in the flow), runs through one of the new branch buffers, ``u_merge/hold_branch_5_3_eco_1311270``.
The ECO picks the input pin on the hold path that is nearest the port and has 55 ps of setup through it on the stage's estimates.
Here that pin, an input of the output multiplexer's AOI21, also lies on the path from ``ready_sampled`` through a 41-load net, and the path read +34.7 ps on the estimates and +4.3 ps once routed.
A dry run of the first round on this run's routed database (not routed), with the pin nearest the launching register taken instead, put 68 buffers on short branches and left no output short, and no pixel output read under 27 ps of setup on the estimates; ``pix_data[75]`` was no longer among the outputs under 40 ps.

Project checks
--------------

- Flat timing: setup +3.1 ps at SS (func), hold +4.5 ps at FF (``raw_valid[5]`` into tile 5's ``capture_raw``), in func and scan_shift.
- Flat clock tree on ``clk``, 51,293 registers: 503.0 ps and 76.4 ps of skew at SS, 396.8 and 62.8 ps at TT, 339.5 and 58.4 ps at FF; ``ring_clk`` 459.3 ps and 131.4 ps at SS (no limit).
- Neighbours' clock on the tile's views: SS inputs +41.4 ps, outputs setup +101.1 ps; FF outputs hold +14.6 ps (``pix_data[35]``; run 13: +4.1 ps).
- IR sum at the worst tile: 14.83 mV on VSS (tile 7), limit 16.8 mV.
- Scan shift through 8 tile chains and 17 block chains; four-state reset; SLVT 12.8% tile, 4.1% top, 12.4% block; 380,713 placed instances; outline; faults of the project's checks 12 of 12 caught.

Hand-off check (``make check-handoff``)
---------------------------------------

Every port group meets its budget in the block's Liberty models at SS, TT and FF, and now in the flat block at SS and FF as well, which the check judges since cbe68f9::

   pass pix_data, pix_valid    hold       9.7 ps  u_merge/stage_data[0][35]$_DFFE_PP_/QN -> pix_data[35]
   PASS every port of the flat block meets its budget at FF

``pix_data`` hold at FF is +9.7 ps flat (release run 01: -0.9 ps at ``pix_data[88]``) and +42.6 ps in the model; ``swap_ctl`` hold at FF +13.1 ps flat and +15.4 ps in the model.
The models still read hold better than the flat block: inputs by 30 to 34 ps at FF and 51 to 67 ps at SS, the pixel outputs by 32.9 ps at FF and 67.4 ps at SS.

Pictures: ``ccal_top_final.png`` (layout), ``ccal_tile_09_layout.png``, ``release_02_top_ir_vdd.png`` and ``release_02_top_ir_vss.png`` (static drop of the top, from the hand-off).
