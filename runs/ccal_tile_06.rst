Tile run 06: the ECO routes its changed nets alone
==================================================

The ECO of run 05 spent 104 minutes in detailed routing for 16 changed nets, by the router's own count.
We ran the router on a copy of run 05's routed database with no change at all, on 6 threads, and stopped it after its first pass::

   [INFO DRT-0199]   Number of violations = 1524.
   Viol/Layer          M1     M2     M3
   Metal Spacing      537    986      1
   [INFO DRT-0267] cpu time = 02:29:00, elapsed time = 00:25:29

The wire length (319,321 um) and the via count (509,869) came out exactly as before, so nothing was routed again, yet the pass covered the whole tile in as much time as a full pass.
Every marker names a clock net, and 587 of the 698 nets named carry the tree's double-spacing rule, mostly against the rails at their pins.
These are the 537 and 986 markers that run 05's ECO carried through its first three passes, which ripped up and routed the clock nets over the whole tile before the fourth pass cleared them.
The fillers are not the cause: the ECO put back 48,208 of the 48,226 fillers in the same place with the same cell.
The router's patches are not the cause either, since the routed database holds all 80,120 of them and the markers lie on the clock nets.

The ECO stage now works in three sessions.
``eco.tcl`` repairs as before, frees only the fillers within 2 um of the 8 new cells, legalizes them with every other cell locked and fills the gaps with plain fillers.
``eco_route.py`` holds every other net near the changed ones as a special net with fixed wiring and routes the rest, and ``eco_splice.py`` copies the new wires back.
The rule was run from the Makefile on a copy of run 05's routed and extracted database, on 6 threads.
Its first attempt ended with 4 violations between ``net1099`` and the held net ``_05698_``, and the second, which routed ``_05698_`` as well, ended clean::

   [INFO FLW-0072] 8 cells new or resized, 8 nets to route again
   [INFO FLW-0080] 16 changed nets and 10 beside changed cells to route, 12893 nets held around them
   [ERROR FLW-0076] 4 routing violations after the ECO route, 1 held nets to route as well
   [INFO FLW-0080] 16 changed nets and 11 beside changed cells to route, 12917 nets held around them
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0084] 27 nets take their wires from the ECO route

The repairs are those of run 05 (4 slew buffers in 6 nets, 4 hold buffers), and the Vt stage on the new database's extracted routes reads::

   [INFO FLW-0077] 3 drivers of nets within 10% of the slew limit, 3 swapped to SLVT
   [INFO FLW-0079] after the swap: setup 12.8 ps, hold 5.4 ps, 0 pins over 320 ps

================================== ==================== ====================
Figure                             Run 05               Run 06
================================== ==================== ====================
ECO stage                          108 min, 10 threads  9.5 min, 6 threads
ECO route (router's own count)     104 min              8 min
router passes                      7, whole tile        12 and 4, changed nets
nets routed                        16 and the clock     27
setup after the Vt stage           12.3 ps              12.8 ps
hold after the Vt stage            5.3 ps               5.4 ps
pins over 320 ps                   0                    0
================================== ==================== ====================

The repair session took 1.4 minutes, the two attempts 4.9 and 3.1 minutes, and the splice 2 seconds.
Only the ECO route's own check covers the new wires, against the held wiring around them.
The whole tile has not been checked again, neither by the router nor by the sign-off command's DRC, and the new database was not taken through the final stage.
