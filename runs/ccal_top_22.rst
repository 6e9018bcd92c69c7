Top run 22: the top of commit b1a52f2 on tile run 16, to detailed route
=======================================================================

Commit 536c233 changed the top's RTL (``rtl/ccal_sequencer.sv``: the return of an abandoned calibration no longer waits for a weight access that waits for the bus while a tile is busy).
The tiles' RTL is unchanged, so this run rebuilds only the top, in the clone of release run 09 (tile run 16's databases and views, commit 567d1e5), brought to b1a52f2 with ``git reset --hard`` so that only the changed files got new dates.
``make -n tile`` found nothing to do there.
The run is ``make gds-top final-top`` at nice 19, started at 14:21, with the landing check of b1a52f2 beside it until 14:45.

Stage                               End     Reading
=================================== ======= ============================================================================
synthesis                           14:23
placement                           14:30   ``runs/ccal_top_22_place.png`` (the flow's picture of ``3_place.odb``)
tree                                14:31   tile pins 300.4 to 303.2 ps, groups 502.3 to 522.4 ps, target 522.3 ps, 40 delay buffers (``4_2_tree.log``)
global route                        14:46   0 overflow; setup +36.5 ps, hold +8.7 ps (``5_1_grt_summary.rpt``); run 21: +59.8 and +7.1 ps
detailed route                      15:08   0 violations, 225,695 um, 19 min 52 s on 12 threads (1 h 15 min of CPU time)
first ECO round                     --      running when this record was written (15:22)
=================================== ======= ============================================================================

Global route reads 23.3 ps less setup than run 21's: the paths were not read.
Nothing after the detailed route was reached when this record was written, so the run has no sign-off, project check, hand-off or release run, and the released top stays run 21 (release 1.2), of the RTL before 536c233.
