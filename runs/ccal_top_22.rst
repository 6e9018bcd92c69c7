Top run 22: the top of commit 536c233 on tile run 16
====================================================

Commit 536c233 changed the top's RTL (``rtl/ccal_sequencer.sv``: the return of an abandoned calibration no longer waits for a weight access that waits for the bus while a tile is busy).
The tiles' RTL is unchanged, so this run rebuilds only the top, in the clone of release run 09 (tile run 16's databases and views, commit 567d1e5), brought forward with ``git reset --hard`` so that only the changed files got new dates.
``make -n tile`` found nothing to do there, at b1a52f2 and again at 7817c34 (the commits after b1a52f2 change only records).
The run is ``make gds-top final-top`` at nice 19, started at 14:21 at b1a52f2 and stopped at 15:33 in the second ECO round; it was restarted at 16:32 at 7817c34 from the saved first-round database (``5_3_eco.odb``, written at 15:30), since no input of the top's stages had changed.
The derivative's tile flow ran beside it from 16:32 on (cores 4 to 14, nice 10).

Stage                               End     Reading
=================================== ======= ============================================================================
synthesis                           14:23   10,228 cells
placement                           14:30   ``runs/ccal_top_22_place.png`` (the flow's picture of ``3_place.odb``)
tree                                14:31   tile pins 300.4 to 303.2 ps, groups 502.3 to 522.4 ps, target 522.3 ps, 40 delay buffers (``4_2_tree.log``)
global route                        14:46   0 overflow; setup +36.5 ps, hold +8.7 ps (``5_1_grt_summary.rpt``); run 21: +59.8 and +7.1 ps
detailed route                      15:08   0 violations, 225,695 um, 19 min 52 s on 12 threads (1 h 15 min of CPU time)
first ECO round                     15:30   before: setup +30.3 ps, hold -7.6 ps, 12 slew and capacitance misses; 9 wide nets cut (37 buffers), 206 buffers on the outputs facing the neighbours; 1,060 cells changed, 3,471 nets routed again, 0 violations
second ECO round                    16:49   before: setup +2.7 ps, hold +8.0 ps, 1 slew miss; 7 hold buffers, 23 cells changed, 39 nets routed again, 0 violations
Vt stage                            16:50   10 drivers near the slew limit to SLVT, 3,848 raw input port buffers to RVT; setup +2.8 ps, hold +10.1 ps in the flow's reading
final, GDS                          16:52   ``runs/ccal_top_22_final.png``; setup +2.75 ps, hold +10.06 ps (``6_final_summary.rpt``)
=================================== ======= ============================================================================

The first ECO round takes 27.6 ps of setup, about as in run 21, whose sign-off read +3.4 ps: the buffers that it puts on the outputs facing the neighbours lie on the path from ``u_merge`` to ``pix_data``.
Global route's 23.3 ps less setup than run 21's was not read further, since sign-off reads more setup than run 21.

Sign-off
--------

``make signoff-top SIGNOFF_FLAGS=--record`` (16:52 to 17:56): ``SIGNOFF PASS ccal_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record``.

- setup +5.8 ps at SS (``u_merge/ready_sampled`` to ``pix_data[86]``; run 21: +3.4 ps), +31.1 ps on internal paths; hold +10.1 ps at FF (``u_signature`` to ``u_status_sync``; run 21: +9.7 ps)
- clock pin slew 37.4 ps at TT (limit 60); port-register skew of ``clk`` 28.1 ps at SS (limit 50); the unjudged clock skew figure 119.5 ps (run 21: 104.3 ps)
- 370.95 mW over the self-test window (run 21: 371.03 mW); static drop 1.260% on VDD, 1.619% on VSS (limit 1.7%)
- drc 0 markers beyond the stock block's; lvs passes
- coverage 100% of 628 lines and 306 branches; mutants 27 of 30 (90%) and 20 of 20 control, survivors 2, 13 and 20, the same as in release run 09
- 226,131 um of wire, 19,156 placed cells, 997 of them SLVT (5.2%)

The recorded figures are in ``runs/signoff.csv``.

Project checks
--------------

In the same clone, after the sign-off run:

- ``check-xprop``, ``check-power-window``, ``check-slvt`` (block 11.2%), ``check-instances`` (389,100 placed instances, 1.68 times the plan), ``check-outline``, ``check-scan-shift`` (17 chains) and ``check-ir-sum`` (worst sums 13.08 mV on VDD at tile 0 and 15.07 mV on VSS at tile 7, limit 16.8 mV) pass.
- ``check-neighbour-top`` passes: at SS the inputs' setup is +53.5 ps (``raw_valid`` into tile 6) and the outputs' +92.9 ps; at FF the outputs' hold is +15.7 ps (``pix_data[17]``).
- ``check-flat-timing`` passes: setup at SS +5.2 ps in func (the top's outputs; across the tile boundary +51.0 ps, tile 7's ``status_row`` into ``u_sequencer``), hold at FF +10.1 ps in func and +5.3 ps in scan_shift (inside tile 1); across the boundary the least hold is +10.5 ps on ``raw_valid[5]`` into tile 5 (release run 09: +4.0 ps on ``raw_valid[4]``).
- ``check-clock-tree`` passes: all 51,301 ``clk`` registers, insertion 512.5 ps and skew 64.1 ps at SS, 405.9 and 57.4 ps at TT, 346.3 and 55.4 ps at FF, the same in both modes; ``ring_clk`` (no limit) 119.5 ps of skew at SS over its 300 registers.

The first pass of ``check-clock-tree`` and ``check-flat-timing`` ran side by side with the other checks of the sign-off results and the derivative's tile route, and the kernel ended two of their sta sessions for lack of memory; both were run again alone, and the figures above are from those runs.
The first pass of ``check-faults`` failed in its clean run: the power-window check's Verilator build did not finish within its 900 s on the loaded machine.
``make handoff`` first stopped on the missing clock-tree result and passed when run again after it.

Release run
-----------

``make release-top`` (19:45 to 20:59, after a first attempt that the kernel ended for lack of memory): ``SIGNOFF PASS ccal_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt``. With tile run 16 this is release 1.3 (``runs/release_10.rst``).
