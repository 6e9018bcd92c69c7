Top run 11: the ECO without setup repair, and the top's sign-off
===============================================================

The RTL of ba20fe8 also keeps ``pix_ready`` out of the output register's gate.
The flow is that of 2f55d5a: short clock leaves, a balance for each clock gate, hold repair of the pixel outputs against the output interface block from the tree stage on, and an ECO that repairs hold and slew but no setup.
The tile is that of run 05, views and GDS alike.

=================================== ============== ===============
Stage (SS, scan_en held)            Setup (ps)     Hold (ps)
=================================== ============== ===============
placement, ideal clock              +2.0
clock tree and repair               -68.8          -1.7 (neighbours)
global route and repair             +49.2          +10.0
detailed route                      -14.7          +3.5
ECO round 1, extracted              +3.3           +10.0
ECO round 2 (nothing to change)     +3.3           +10.0
Vt stage (8 drivers)                +3.3           +10.0
=================================== ============== ===============

Detailed routing took 64 ps from the push select of the merge FIFO, which the global route's setup repair had built as one ``BUFx24`` net of 78 pins.
Its far pins saw 325 ps, and a ``NAND2x2`` behind them took 151 ps.
A first ECO with setup repair (margin 50 ps on its own estimates) counted +38.6 ps and read -35.1 ps once routed and extracted, and its second round stopped on RSZ-0074.
The ECO was then rewritten to repair no setup, and started again from the routed database::

   [INFO FLW-0117] 8 wide nets cut, 37 buffers
   [INFO FLW-0115] 2 drivers of nets over the slew or capacitance limit, 2 sized up
   [INFO FLW-0096] 557 cells changed, 1979 nets routed again
   [INFO FLW-0095] routed, with scan_en free: setup 3.3 ps, hold -5.9 ps, 0 slew and capacitance violations
   [INFO FLW-0113] after the swap: setup 3.3 ps, hold 10.0 ps, 0 data pins over 320 ps at SS

The -5.9 ps of hold is the pixel outputs against the output interface block's clock at FF, which the hold repair could not mend while keeping 30 ps of setup.

``signoff run signoff/ccal_top.toml --record`` (whole, 27 minutes) gave the top's first pass::

   PASS  electrical   13 of 13 items passed, 96 s
   PASS  slack        33 of 33 items passed, 96 s
   PASS  ir           2 of 2 items passed, 546 s
   PASS  clocks       16 of 16 items passed, 679 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ccal_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

=================================== =================== ===================
Figure (sign-off's report)          Run 08              Run 11
=================================== =================== ===================
setup slack, func, SS               -40.1 ps            +3.3 ps
hold slack, FF                      +4.3 ps             +10.0 ps
clock pin slew at TT                67.9 ps             42.0 ps
data pins over 320 ps at SS         5                   0
top registers' clock, mean at SS    468 ps              465 ps
static IR drop, worse rail          0.40%               1.47% (limit 1.7%)
power on the workload               3.8 mW (top only)   336.4 mW (4.2 mW top)
top's cell area, utilization        2,159 um2, 81%      2,389 um2, 82%
DRC violations                      0                   0
=================================== =================== ===================

The IR and power figures count the tiles' 332.2 mW since the tile's own run judges the GDS that the top holds.
The top's own cells draw 4.2 mW, and the worst drop is at tile 7's pins (10.3 mV on VSS).
The figures are recorded in ``runs/signoff.csv``.
