Release run 09: tile run 16 and top run 21, release 1.2
=======================================================

``make release`` was started at 00:47 in a fresh clone of 567d1e5 with no ``build/`` folder, on a new chip machine (15 cores, 47 GB), under ``/usr/bin/time -v``.
567d1e5 builds from the same files as 9aebb68 (release run 08), since the commits between change records and documents only.
It ended at 04:37 (3:50:07, 20.1 GB at most) with ``signoff: 16 passed, 1 failed``.
The one failure is the top's release run, which the kernel ended for lack of memory beside the checks of the sign-off results; run again alone on the same databases from 04:26 to 05:09, it gave SIGNOFF PASS.
Both levels therefore sign off with the release bars on the abandoned-block mend, every project check passes, and ``make handoff`` and ``make check-handoff`` pass, so this run is release 1.2.

What changed since release 1.1
------------------------------

- f8fdcdf and 3d77875, a tile ends its accumulation block when its mode pins leave calibration, and the sequencer's wait in ``CLEAR`` is gone (the abandoned-block deadlock).
- 0f88029, the tile's tree stage moves registers off branch nets to a leaf buffer (clock pin slew).
- 7192166, the tile's flow times the raw inputs' setup 100 ps later.
- 9aebb68, ABC's mapper in the tile's synthesis maps against its best delay plus 24%, which brings the tile's starting utilization back to 58.5%.

Beside it
---------

The derivative's tile ran up to its fill stage beside the release's tile synthesis and placement, and its ``make signoff BLOCK=ccal48`` started at 02:07.
For its first 18 minutes it ran at the release's priority, because a scheduling group's nice value has no effect on this machine's control groups, and it took up to 11 cores from the top's detailed route.
From 02:25 it ran at nice 19 thread by thread, and it was paused whenever the release used more than 8 cores.
The kernel ended its tile's marker repair stage for lack of memory at 04:01, and at 04:05 the top's release run (a 7.5 GB process of the sign-off command), with four flat timing sessions of about 5 GB each running beside it.
The Makefile now runs the top's release run beside the hand-off and its check, after the checks of the sign-off results.

Stage times
-----------

=================================== ============= ==================================================================
Stage                               Ended         Note
=================================== ============= ==================================================================
tile synthesis to global route      01:00         +26.8 ps setup, +4.8 ps hold at global route, as run 15
tile detailed route                 01:50         48 min 52 s on 14 threads, 10 h 04 min of CPU time, peak 18.3 GB
tile ECO, Vt stage, final, views    02:03
tile sign-off, recorded             02:09         beside the top's flow
top synthesis to global route       02:16         +59.8 ps setup, +7.1 ps hold, as run 20
top detailed route                  02:39         21 min 13 s on 12 threads, 1 h 19 min of CPU time
top ECO rounds 1 and 2              03:13
top Vt stage, fill, final, GDS      03:16
tile release run                    03:48         beside the top's sign-off
top sign-off, recorded              03:57
checks of the sign-off results      04:23
top release run                     04:05         killed for memory; run again alone 04:26 to 05:09
hand-off and its check              04:37
=================================== ============= ==================================================================

With nothing beside it, the tile's detailed route took 49 minutes and 10 hours of CPU time, against 2 h 03 min and 23 hours in release run 08 and 2 h 35 min and 30 hours in run 07 for routes of the same violation counts (15,919 after the first iteration and 3,075 after the second, as in run 08).
The long routes since the mend came from the derivative's processes beside them, whose scheduling group did not lower their priority.

Verdicts
--------

=================================================== ==========================================================
Step                                                Result
=================================================== ==========================================================
``signoff run signoff/ccal_tile.toml --record``     SIGNOFF PASS ccal_tile: 26 passed
``signoff run signoff/ccal_tile.toml --release``    SIGNOFF PASS ccal_tile: 27 passed
``signoff run signoff/ccal_top.toml --record``      SIGNOFF PASS ccal_top: 29 passed
``signoff run signoff/ccal_top.toml --release``     killed at 04:05; run again alone: SIGNOFF PASS ccal_top: 30 passed
project checks                                      all pass, the checks' faults 14 of 14
``make handoff``, ``make check-handoff``            pass (32 files)
=================================================== ==========================================================

Tile (run 16)
-------------

The tile repeats run 15 stage for stage, and its picture is the same file byte for byte (``ccal_tile_15.png``).
The ECO read the routed tile at -33.3 ps and repaired it::

    [INFO FLW-0070] routed slack -33.3 ps setup, 2.2 ps hold, 0 slew and capacitance violations, after 0 drivers to SLVT, 0 hold drivers one Vt slower and 0 cells further back (7 kept for setup)
    [INFO FLW-0079] after the swap: setup 14.9 ps, hold 4.8 ps, 0 pins over 320 ps

Sign-off: setup +14.9 ps (SS), hold +4.9 ps (FF), clock pin slew 41.8 ps, port register skew 31.9 ps, 41,682 cells at synthesis, 6,711.6 um2, 45.69 mW over the self-test window, static drop 0.609% (4.26 mV) on VDD and 0.533% (3.73 mV) on VSS, mutants 30 of 30 and 19 of 20, coverage 100/100%.

Top (run 21)
------------

The top repeats run 20 up to its first ECO reading, and then finishes::

    [INFO FLW-0095] routed, with scan_en free: setup 6.6 ps, hold -2.0 ps, 5 slew and capacitance violations
    [INFO FLW-0096] 992 cells changed, 3447 nets routed again
    [INFO FLW-0095] routed, with scan_en free: setup 3.4 ps, hold 9.2 ps, 0 slew and capacitance violations
    [INFO FLW-0096] 9 cells changed, 14 nets routed again
    [INFO FLW-0124] 3848 raw input port buffers swapped to RVT
    [INFO FLW-0113] after the swap: setup 3.4 ps, hold 9.2 ps, 0 data pins over 320 ps at SS

Sign-off: setup +3.4 ps (SS), hold +9.7 ps (FF), clock pin slew 40.5 ps, 10,249 cells at synthesis, 19,070 placed, mutants 90% and 100% of the control set, coverage 100/100%, 371.03 mW over the self-test window, static drop 1.26% (8.82 mV) on VDD and 1.62% (11.34 mV) on VSS against 1.7%.
Layout: ``release_09_top_final.png``.

============================ =============== ===============
Figure                       Release 1.1     Release run 09
============================ =============== ===============
tile setup / hold            +12.8 / +7.9 ps +14.9 / +4.9 ps
top setup / hold             +18.3 / +10.0   +3.4 / +9.7 ps
flat setup / hold            +11.3 / +1.7    +14.9 / +4.0 ps
top drop VDD / VSS           1.250 / 1.607%  1.26 / 1.62%
block power, self-test       367.94 mW       371.03 mW
============================ =============== ===============

The top's setup margin is the thinnest of the release, on the path that limited release 1.1 too (``u_merge`` to ``pix_data``).

Project checks
--------------

- Flat timing: setup at SS +14.9 ps in func, +780.6 ps in scan_shift; hold at FF +4.0 ps in both modes (``raw_valid[4]`` into tile 4; release 1.1 +1.7 ps into tile 3).
- Flat clock tree on ``clk``, 51,301 registers: insertion 525.1 ps and skew 72.0 ps at SS, 417.7 and 65.5 ps at TT, 357.9 and 63.7 ps at FF, the same in scan_shift. ``ring_clk``: 104.3 ps of skew at SS over 300 registers, no limit.
- IR sum at the worst tile: 15.07 mV on VSS (tile 7), 13.08 mV on VDD (tile 0), limit 16.8 mV.
- Neighbours' clock: SS inputs setup +57.6 ps (``g_tile[7].u_tile/raw_valid``), outputs setup +108.9 ps; FF outputs hold +15.0 ps.
- SLVT share tile 11.5%, top 6.4%, block 11.2%; 389,014 placed instances (1.68 times the plan); outline (58.5% at the start), scan shift (17 chains), four-state reset and power window pass.
- Faults of the project's checks: 14 of 14 caught.

Hand-off
--------

``make handoff`` wrote 32 files and ``make check-handoff`` passed.
On the flat block at FF, ``pix_data`` hold is +9.9 ps and ``swap_ctl`` hold +12.5 ps, and every hand-off SDC file times every port within 0.001 ps of the project constraints.
