Derivative tile run 04: fourth pass, with the register tree branching twice
============================================================================

``make BLOCK=ccal48 signoff`` in a fresh clone of commit fd48198 with an empty build folder and nothing beside it built the tile
from synthesis to its final database, GDS and views, and ran ``signoff run signoff/ccal48_tile.toml`` on it (its ``lock`` group
reads N/A, since no lock folder lies beside that clone). The tile's flow is that of commit 815045e. The same tile was also built
from run 03's chained database in a second checkout, with the tree to global route on one thread; its global-route figures and
its sign-off verdict, items and the one routing marker were the same.

The top of the same run stopped at its tree stage (``runs/ccal48_top_05.rst``).

What changed since run 03
-------------------------

- Register clusters of the tile's tree at most 15 um across (``TILE_CTS_SINK_CLUSTER``): 41 clusters and two levels of branching
  in the ungated registers' tree, where run 03 had 23 and one (``runs/ccal48_port_skew.rst``).
- The tile ECO walks hold paths under 5 ps back to a cell that it can make one Vt slower (``TILE_ECO_HOLD_FLOOR``), where run 03
  walked only paths under 0.

Stages
------

Times from the files' dates in the clean run; the flow's setup figures include the raw inputs' 125 ps margin and its hold figures
the raw inputs' 20 ps margin.

=============== ============ =========== ========== ======= ==============================================
Stage           Setup (SS)   Hold (FF)   Area um2   Ended   Note
=============== ============ =========== ========== ======= ==============================================
synthesis                                           23:37   50,298 cells, as in run 03
placed          +193.5 ps                7,330      23:55   run 03: +193.5 ps
tree and repair +91.9 ps     +9.8 ps     8,149      23:59   run 03: +73.9 / +9.8
global route    +25.1 ps     +5.2 ps     8,188      00:06   no overflow; the repair's own 25 ps setup margin
detailed route                                      01:17   69 min on 14 threads, peak 21.3 GB; 0 violations
ECO, Vt stage   +14.4 ps     +1.3 ps     8,188      01:20   4 hold drivers one Vt slower, 21 cells further back; 11 drivers near the slew limit to SLVT; no route
GDS and views                                       01:23
=============== ============ =========== ========== ======= ==============================================

Sign-off run
------------

::

   FAIL  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _02953_ and net3608 at 1.539 56.490 um
   FAIL  clocks       10 of 11 items passed
           fail pending/port_skew/*: nothing fails under the pending row ccal48_tile:clocks:port_skew/*: remove the row
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL ccal48_tile (not signed off): 24 passed; failed: routing, clocks; open: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

===================================== =============================================== ==================
Figure                                Run 04                                          Run 03
===================================== =============================================== ==================
setup at SS                           +18.5 ps (``u_command.bit_hot[2]`` into          +31.2 ps
                                      ``u_weight_read.rdata[5]``)
hold at FF                            +7.0 ps                                         +5.4 ps
port-register skew SS / TT / FF       25.2 / 26.0 / 27.0 ps (limit 50), 0 registers   64.2 / 63.1 / 63.2 ps, 15
                                      over; latest ``u_serializer.pixel[13]``
clock skew (figure, not judged)       66.0 ps                                         87.7 ps
clock-pin slew at TT                  42.3 ps (limit 60)                              41.0 ps
IR drop (self-test window)            0.578% (4.04 mV)                                0.551%
power                                 59.55 mW                                        59.44 mW
cell area, placed cells               8,144.6 um2, 54,311                             8,170.4 um2
===================================== =============================================== ==================

So the port-register skew is closed at every corner with no register taken off a port path, and the pending row goes with this
record. The tile's internal clock skew fell by 21.7 ps with it, since the latest register of run 03 was one of the late port
registers. Hold at FF keeps the 5 ps that the tile is to keep (+7.0 ps), and setup at SS keeps more than 10 ps (+18.5 ps).

The one routing marker is new: a corner spacing on M3 at the scan-enable pin of ``g_column[3].u_column.accumulator[18]`` at the
tile's west edge, between the scan-enable net (``net3608``) and ``_02953_``. The detailed route ended with 0 violations and the
ECO changed no wire (Vt swaps only, whose cells have the same pins in every flavour), so the router's own final check did not
report the marker that sign-off's fresh check finds. It stays in ``signoff/pending`` (``ccal48_tile:routing:rules/*``).

.. image:: ccal48_tile_04_final.png
