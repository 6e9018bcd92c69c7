Release run 01: tile run 08 and top run 13, from a clean clone
================================================================

``make release`` was run in a fresh clone of e299edd with no ``build/`` folder, on the chip machine (15 cores, 47 GB), with no other run beside it.
It rebuilt the tile from its RTL to GDS and views, ECO included, then the top, and ran the sign-off command, every project check, the hand-off and the hand-off check.

The first invocation (commit e299edd) passed ``--release --record`` to both levels' sign-off runs, and the command refused the pair at once::

   signoff run signoff/ccal_tile.toml --release --record
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The build went on, since the steps are counted only at the end, and it was stopped once the top's GDS was written and the first checks had run (21:44).
399f8bc changes ``make release`` to record first and run the release bars in a second run of each level; it changes only ``Makefile`` and ``README.md``, so no built file went out of date.
The clone was brought to 399f8bc and ``make release`` was started again in the same folder: every stage was up to date, and it ran every sign-off run, check, the hand-off and the release runs again from the start.
Its last line::

   signoff: 16 passed, 0 failed

Stage times
-----------

From the times at which each stage wrote its database.

=================================== ============= ========= ====================================================
Stage                               Ended         Minutes   Note
=================================== ============= ========= ====================================================
tile synthesis                      17:31         2         started 17:29
tile floorplan to global route      17:45         14
tile detailed route                 18:57         72        14 threads; 0 violations after 8 iterations
tile ECO                            19:55         58        whole-tile route on 14 threads, 54 minutes of it
tile Vt stage, final, GDS           19:59         4
tile views (LEF, 3 Liberty)         20:01         2         one corner a session
top synthesis to placement          20:07         6
top scan, tree, global route        20:19         12
top detailed route                  20:49         30        12 threads
top ECO rounds 1 and 2              21:35         46        12 threads
top Vt stage, fill, final, GDS      21:39         4
(stop, Makefile fix, restart)       21:44         5
tile sign-off, recorded             21:52         8         11 cores
=================================== ============= ========= ====================================================
tile release run                    22:18         24        3 cores, beside the top's sign-off
top sign-off, recorded              22:22         30        12 cores
checks of the sign-off results      22:59         36        side by side, with the top's release run
hand-off, hand-off check            23:10         11
=================================== ============= ========= ====================================================

The build took 4 hours 10 minutes (tile 2:32, top 1:38) and the judging 1 hour 26 minutes, 5 hours 41 minutes in all with the stop.
The tile's two routes are 2 hours 10 minutes of it.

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

Tile (run 08)
-------------

The tile repeats run 05: the same figures and the same layout picture, byte for byte (``ccal_tile_05_layout.png``).
The ECO found the same misses and repaired them the same way::

   [INFO FLW-0070] routed slack 12.7 ps setup, 3.7 ps hold, 6 slew and capacitance violations
   [INFO FLW-0072] 16 nets rerouted
   [INFO FLW-0077] 4 drivers of nets within 10% of the slew limit, 4 swapped to SLVT
   [INFO FLW-0079] after the swap: setup 12.3 ps, hold 5.3 ps, 0 pins over 320 ps

Sign-off: setup +12.3 ps (SS), hold +5.3 ps (FF), clock slew 38.8 ps, IR drop 0.66% (4.59 mV), power 41.53 mW, 43,808 cells, coverage 100/100%, mutants 96.7/95%.

Top (run 13)
------------

The top repeats run 12 up to its detailed route (the same routed figures, +26.5 ps setup and -15.9 ps hold with the neighbours' budgets).
The ECO then held ``swap_ctl`` to 30 ps and the pixel outputs to 15 ps of hold on the tile's views (988b606)::

   [INFO FLW-0122] outputs facing the neighbours short of their hold margin: some
   [INFO FLW-0088] outputs facing the neighbours: 259 buffers added, 12 HB cells made plain buffers, 11 left short
   [INFO FLW-0088] outputs facing the neighbours: 73 buffers added, 0 HB cells made plain buffers, 0 left short
   [INFO FLW-0096] 950 cells changed, 2370 nets routed again
   (round 2)
   [INFO FLW-0095] routed, with scan_en free: setup 15.8 ps, hold 4.7 ps, 2 slew and capacitance violations
   [INFO FLW-0088] outputs facing the neighbours: 1 buffers added, 6 HB cells made plain buffers, 3 left short
   [INFO FLW-0113] after the swap: setup 15.8 ps, hold 10.1 ps, 0 data pins over 320 ps at SS

Sign-off: setup +15.2 ps (SS), hold +10.1 ps (FF), clock slew 43.8 ps, IR drop 1.47% (10.30 mV), power 336.75 mW, 19,234 cells, coverage 100/100%, mutants 90/95%.
The worst setup path is ``u_merge/shown_entry`` to ``pix_data[8]``, through three of the ECO's ``BUFx2`` ahead of the port buffer (about 30 ps each at SS); run 12 had +25.0 ps with fewer of them.

Project checks
--------------

- Flat timing: setup +10.5 ps at SS, hold +3.7 ps at FF (``raw_valid[5]`` into tile 5's ``capture_raw``), in func and scan_shift.
- Flat clock tree on ``clk``, 51,293 registers: 521.0 ps and 76.9 ps of skew at SS, 413.4 and 67.3 ps at TT; ``ring_clk`` 475.1 ps and 135.9 ps at SS (no limit).
- Neighbours' clock on the tile's views: SS inputs +41.9 ps, outputs setup +104.6 ps; FF outputs hold +4.1 ps (``pix_data[88]``).
- IR sum at the worst tile: 14.83 mV on VSS (tile 7), limit 16.8 mV.
- Scan shift through 8 tile chains and 17 block chains; four-state reset; SLVT 12.8% tile, 2.9% top, 12.3% block; 380,866 placed instances; outline; faults of the project's checks 12 of 12 caught.

Hand-off check (``make check-handoff``)
---------------------------------------

Every port group meets its budget in the block's Liberty models at SS, TT and FF.
``swap_ctl`` hold at FF is now +15.0 ps in the model and +13.2 ps flat (run 12: -3.2 and -6.3 ps).
The flat session at FF prints one miss, which the check reports without failing, since it judges the models and prints the flat block beside them::

   FAIL pix_data, pix_valid    hold      -0.9 ps  u_merge/stage_data[1][88]$_DFFE_PP_/QN -> pix_data[88]

That is the neighbours' assumed clock at FF (400.0 ps) against ``pix_data[88]``, 4.1 ps on the tile's views and 42.9 ps in the model.
The output's setup leaves no room for another buffer ahead of its port (it was one of the 11 outputs left short), so the fix must delay the short path from ``stage_data[1][88]`` alone.
It stands in ``signoff/pending`` as ``pix_data_flat_hold``.

Pictures: ``ccal_top_final.png`` (layout), ``release_01_top_ir_vdd.png`` and ``release_01_top_ir_vss.png`` (static drop of the top, from the hand-off).
