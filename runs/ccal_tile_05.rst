Tile run 05: the tile routed, repaired and signed off
=====================================================

The placed tile of run 03 was routed again with the stages of 05ffcf0, repaired by the ECO stage on its extracted routes, given faster drivers on its slowest edges, and signed off.

Detailed routing (10 threads) ended with no violation in 89 minutes, against 143 for run 04 on 8 threads, with fewer violations in the first iterations after M2 was held back by half::

   [INFO DRT-0199]   Number of violations = 16009.      (iteration 0, run 04: 18999)
   [INFO DRT-0199]   Number of violations = 171.        (iteration 3, run 04: 334)
   [INFO DRT-0199]   Number of violations = 0.

On the extracted routes the ECO found setup and hold met and six slew misses, the far ends of broadcast nets::

   [INFO FLW-0070] routed slack 12.7 ps setup, 3.7 ps hold, 6 slew and capacitance violations
   [INFO RSZ-0038] Inserted 4 buffers in 6 nets.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO FLW-0072] 16 nets rerouted

Its detailed route of the 16 nets took 111 minutes, nearly as long as the full route, because the router ran its iterations over the whole tile again.
The first sign-off run on the result failed only ``electrical``, with three pins at up to 326.6 ps against 320 ps at SS, since the ECO had judged its repair on global-route estimates of the rerouted nets.
The new stage ``eco_vt.tcl`` gave the four drivers of every net within 10% of the limit their SLVT twin, with the same footprint and no change to the wires::

   [INFO FLW-0077] 4 drivers of nets within 10% of the slew limit, 4 swapped to SLVT
   [INFO FLW-0079] after the swap: setup 12.3 ps, hold 5.3 ps, 0 pins over 320 ps

``signoff run signoff/ccal_tile.toml --record`` (whole, 5 cores, 17 minutes) then passed::

   SIGNOFF PASS ccal_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=================================== ============== ==============
Figure (sign-off's report)          Run 04         Run 05
=================================== ============== ==============
setup slack, func, SS               +9.2 ps        +12.3 ps
hold slack, FF                      +3.4 ps        +5.3 ps
slew over 320 ps at SS              59 pins        0
clock insertion at SS (mean)        231 ps         234 ps
clock skew                          29.5 ps        38.6 ps
placed cells                        43,345         43,808
utilization                         63.9%          64.4%
power on the workload run           41.2 mW        41.5 mW
static IR drop, worst rail          0.65%          0.66% (limit 0.7%)
DRC violations                      0              0
=================================== ============== ==============

The static drop is 4.6 mV on each rail, with the worst spots in the north rows at the west end (``ccal_tile_05_ir_vdd.png`` and ``ccal_tile_05_ir_vss.png``, 0 to 4.6 mV, blue to red).
It is within 0.05 points of the tile's share, so any more current in the tile, or a weaker feed from the top, would break it first.
The views that the top reads were written from this database, one corner a session.
