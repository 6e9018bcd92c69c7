Release run 05: tile run 12 and top run 17, release 1.1
=======================================================

``make release`` was started at 21:16 in a fresh clone of 154284c with no ``build/`` folder, on the chip machine (15 cores, 47 GB), with nothing else running beside it.
It ended at 01:52 the next day (``/usr/bin/time``: 4:36:14, 18.8 GB at most) with ``signoff: 17 passed, 0 failed``.
Both levels sign off with the release bars, at the self-test power, every project check passes, and ``make handoff`` and ``make check-handoff`` pass, so this run is release 1.1.

What changed since release run 04
---------------------------------

- fb94c05, the top's Vt stage gives the 3,848 raw input port buffers (``BUFx2`` LVT) their RVT twins, of the same footprint, for the flat hold into tile 3 that release run 04 missed by 0.3 ps.
- 154284c and the commits between change documents only.

Stage times
-----------

=================================== ============= ========= ====================================================
Stage                               Ended         Minutes   Note
=================================== ============= ========= ====================================================
tile synthesis to global route      21:31         15
tile detailed route                 22:31         60        14 threads (run 04: 46)
tile ECO, Vt stage, final, views    22:34         3
tile sign-off, recorded             22:45         11        beside the top's flow
top synthesis to global route       22:54         20
top detailed route                  23:20         26        12 threads (run 04: 19)
top ECO rounds 1 and 2              00:01         41        12 threads (run 04: 28)
top Vt stage, fill, final, GDS      00:03         2
tile release run                    00:36                   beside the top's sign-off
top sign-off, recorded              00:44         41        12 cores
checks of the sign-off results      01:23         79        from 00:04, beside the top's sign-off and release run
top release run                     01:35
hand-off                            01:38         3         with the 12 SDC files
hand-off check                      01:52         14        models, flat block, SDC files
=================================== ============= ========= ====================================================

The build to both GDS took 2 hours 47 minutes and the judging 1 hour 50 minutes.
Every stage ran slower than in release run 04 at the same thread counts and gave the same results: the tile's detailed route took 12 hours 0 minutes of CPU time against 9 hours 13 minutes for the same routes (``DRT-0267`` in both logs), 30% more CPU time for the same work; the cause was not traced.

Verdicts
--------

=================================================== ==========================================================
Step                                                Result
=================================================== ==========================================================
``signoff run signoff/ccal_tile.toml --record``     SIGNOFF PASS ccal_tile: 26 passed
``signoff run signoff/ccal_tile.toml --release``    SIGNOFF PASS ccal_tile: 27 passed (record compared)
``signoff run signoff/ccal_top.toml --record``      SIGNOFF PASS ccal_top: 29 passed
``signoff run signoff/ccal_top.toml --release``     SIGNOFF PASS ccal_top: 30 passed (record compared)
project checks                                      all pass, the checks' faults 14 of 14
``make handoff``, ``make check-handoff``            pass
=================================================== ==========================================================

Tile (run 12)
-------------

The tile's inputs are those of runs 10 and 11, and it came out the same: sign-off setup +12.8 ps (SS), hold +7.9 ps (FF), clock slew 37.7 ps, 43,858 cells, coverage 100/100%, mutants 96.7/95%, 45.33 mW over the self-test window (53.5 to 3,170.5 ns), static drop 4.03 mV (0.576%) on VDD and 3.52 mV (0.504%) on VSS against 4.9 mV (0.7%).

Top (run 17)
------------

Up to its Vt stage the top repeats run 16::

   [INFO FLW-0095] routed, with scan_en free: setup 37.0 ps, hold -48.6 ps, 4 slew and capacitance violations
   [INFO FLW-0088] outputs facing the neighbours: 124 buffers added, 34 on short branches, 32 HB cells made plain buffers, 2 left short
   [INFO FLW-0088] outputs facing the neighbours: 86 buffers added, 0 on short branches, 0 HB cells made plain buffers, 0 left short
   [INFO FLW-0095] routed, with scan_en free: setup 17.6 ps, hold 8.4 ps, 0 slew and capacitance violations
   [INFO FLW-0111] 8 drivers of nets near the slew limits, 8 swapped to SLVT
   [INFO FLW-0124] 3848 raw input port buffers swapped to RVT
   [INFO FLW-0113] after the swap: setup 17.6 ps, hold 10.0 ps, 2 data pins over 320 ps at SS

Sign-off: setup +18.3 ps (SS, ``u_merge/shown_entry`` to ``pix_data[78]``), hold +10.0 ps (FF), clock slew 38.6 ps, 19,044 cells, mutants 90/95%, coverage 100/100% with one point left out, power 367.94 mW over the self-test window (5.31 mW of its own, 3,763.7 to 4,883.7 ns; ``runs/signoff.csv`` gives 367.937 against run 16's 367.941), static drop 1.250% (8.75 mV) on VDD and 1.607% (11.25 mV) on VSS against 1.7%, and the six faults of its configuration caught.
Layout: the same picture as run 16, byte for byte (``release_04_top_final.png``); the swap changes no shape that it draws.
VDD drop of the top as handed over, blue for none to red at 8.75 mV: ``release_05_top_ir_vdd.png`` (run 04 committed the VSS map, ``release_04_top_ir_vss.png``).

Project checks
--------------

- Power window: tile 53.5 to 3,170.5 ns, top 3,763.7 to 4,883.7 ns (1,120 ns with every pipeline full, ending 65.8 ns before the last pair), both pass.
- IR sum at the worst tile: 14.77 mV on VSS (tile 7), 12.78 mV on VDD (tile 0), limit 16.8 mV.
- Neighbours' clock on the tile's views: SS inputs setup +29.0 ps (``g_tile[6].u_tile/raw_valid``; run 04 +37.0 ps, before the RVT port buffers), outputs setup +108.7 ps; FF outputs hold +14.6 ps (``pix_data[101]``).
- Four-state reset, SLVT share (tile 12.8%, top 3.4%, block 12.3%), placed instances (381,076, 1.65 times the plan) and outline pass.
- Flat clock tree on ``clk``, 51,293 registers: 518.3 ps and 85.0 ps of skew at SS, 404.8 and 63.2 ps at TT, 347.1 and 58.5 ps at FF, the same in scan_shift. ``ring_clk``: 116.3 ps of skew at SS over 300 registers, no limit.
- Scan shift through 8 tile chains and 17 block chains passes.
- Flat timing, as run 04's top taken through the new Vt stage had given::

     setup SS in func: WNS 11.3 ps, TNS 0.0 ps
     setup SS in scan_shift: WNS 812.4 ps, TNS 0.0 ps
     hold FF in func: WNS 1.7 ps, TNS 0.0 ps
     hold FF in scan_shift: WNS 1.7 ps, TNS 0.0 ps

  The worst hold path is still ``raw_code[1680]`` into tile 3 (run 04: -0.3 ps).
- Faults of the project's checks: 14 of 14 caught (``PASS  faults  14 of 14 items passed``).

Hand-off
--------

``make handoff`` wrote 32 files, among them the 12 plain SDC files; its GDS is ``build/ccal_top/6_final.gds`` by SHA-256.
``make check-handoff`` passed: every port group in the models at SS, TT and FF, the flat block at SS and FF (``pix_data`` hold +9.7 ps on ``pix_data[101]`` and ``swap_ctl`` hold +13.7 ps at FF), and each SDC file read in a bare sta session, with every port's slack within 0.001 ps of the project constraints' (4,084 top ports, 587 tile ports).
The port groups, model against flat block (worst slack in ps):

============================ ===== ======== ======= ======== =======
Ports                        Check SS model SS flat FF model FF flat
============================ ===== ======== ======= ======== =======
``raw_code``                 hold  291.6    229.9   151.3    118.4
``raw_valid``                setup 22.2     17.7    274.8    266.3
``swap_ctl``                 hold  68.6     59.2    15.5     13.7
``pix_ready``                setup 99.2     102.4   267.3    264.6
``pix_data``, ``pix_valid``  hold  128.2    64.2    36.0     9.7
ring outputs                 hold  175.0    183.5   90.2     96.7
============================ ===== ======== ======= ======== =======

The full table is in the integration notes, section "Timing views".
Against run 04 only the raw inputs moved (``raw_code`` hold at FF flat +116.4 to +118.4 ps, ``raw_valid`` setup at SS flat +24.7 to +17.7 ps).
