Tile run 04: first routed tile and its first whole sign-off run
===============================================================

The tile of run 03 was routed with the stages of e164eb8 (8 threads), taken through the final stage without an ECO, streamed to GDS and given views.
Detailed routing took 143 minutes and ended with no violation::

   [INFO DRT-0199]   Number of violations = 18999.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 334.        (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.
   real	143m51.672s

``signoff run signoff/ccal_tile.toml`` (whole, 3 cores, 28 minutes) passed 26 checks and failed two::

   FAIL  electrical   7 of 13 items passed, 739 s
         fail slew/func/SS: 59 pins over; worst _61985_/A1 0.3744 ns (at most 0.32)
         fail slew/func/FF: 65 pins over; worst _61985_/A1 0.3937 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 744 s
   PASS  drc          3 of 3 items passed, 1618 s
   PASS  lvs          7 of 7 items passed, 158 s
   PASS  ir           2 of 2 items passed, 1029 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for ccal_tile: run once with --record, and commit it
   SIGNOFF FAIL ccal_tile (not signed off): 26 passed; failed: electrical, record

The slew misses are the far ends of broadcast nets, with up to 103 loads, whose routed wires came out about twice as long as the global route's estimate.
The stages that followed hold those nets to 64 loads, repair with 20% slew margin at global route, and let the ECO repair slew and capacitance on the extracted routes.
The record check only asks for a row in ``runs/signoff.csv``, which a run with ``--record`` writes.

=================================== ==============
Figure (sign-off's report)          Value
=================================== ==============
setup slack, func, SS               +9.2 ps
hold slack, func, FF                +3.4 ps
clock insertion at SS (mean)        231 ps
clock skew                          29.5 ps
utilization                         63.9%
power on the workload run           41.2 mW
static IR drop, worst rail          0.65% (limit 0.7%)
DRC violations                      0
=================================== ==============

The IR drop is within 0.05 points of the tile's share, with the worst spots along the north rows at the west end.
This database is not the one that the committed flow rebuilds, so its figures stand only for this record.
