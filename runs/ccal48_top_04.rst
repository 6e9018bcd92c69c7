Derivative top run 04: the top on tile run 03, its sign-off and every project check
===================================================================================

The top was built on tile run 03's views and GDS (0.544 um M7 straps, the raw inputs' 125 ps setup margin; ``runs/ccal48_tile_03.rst``)
in a second checkout of commit 8400cd4, whose top flow equals that of commit 4eb3133. It ran from synthesis to detailed route in
the session before; this session ran the two routed ECO rounds, the final stages, ``signoff run`` of both levels and every project
check, with the project checks and constraints of commit 59be8bc (the flat checks' budget reference,
``runs/ccal48_flat_reference.rst``). The run's ``lock`` groups read N/A (no lock folder beside that checkout).

The second ECO round stopped the build: the first round's result read setup +16.8 ps, hold +8.9 ps and one slew violation, and the
second round's hold buffers beside the pixel pins at the south edge (x 594 to 674 um, y 0.7 to 4 um) left 61 routing violations
(27 shorts, 30 end-of-line keep-outs, 4 spacings) after every net had been routed again::

   [INFO FLW-0096] 19 cells changed, 30 nets routed again
   [INFO FLW-0099] 61 violations, so their 56 nets are routed again
   [INFO FLW-0101] 61 violations are left, so every net is routed again
   [ERROR FLW-0097] 61 routing violations after the ECO, see build/ccal48_top/reports/5_3_eco2_drc.rpt

The first round's database and parasitics were then copied as the second round's output by hand, and the build went on from the Vt
stage. The flow now does the same by itself (commit fd48198): a round whose routing stays dirty is discarded with a warning, and
sign-off judges what it was to mend.

Stages
------

=============== ============ =========== ==============================================
Stage           Setup (SS)   Hold (FF)   Note
=============== ============ =========== ==============================================
tree            target 510.9 ps          tile pins 279.4 to 281.6 ps, 43 delay buffers
first ECO round +18.0 ps     -13.7 ps    before it; 1,115 cells changed, 3,182 nets routed again, clean
second round    +16.8 ps     +8.9 ps     before it; discarded (61 violations)
=============== ============ =========== ==============================================

Sign-off runs
-------------

Top::

   FAIL  drc          3 of 4 items passed
           fail pending/rule/M7.W.2: nothing fails under the pending row ccal48_top:drc:rule/M7.W.2: remove the row
   OPEN  levels       0 of 1 items passed
           fail ccal48_tile: build/signoff/ccal48_tile/report.json says OPEN [...]
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL ccal48_top (not signed off): 27 passed; failed: drc; open: levels, record

So the 213 M7 width markers of the second pass are gone with the tile's narrower straps, and every other group passes, slack and
electrical among them (the Vt stage took 11 drivers near the slew limit to SLVT after the first round's one slew violation). The tile's run (tile
run 03) was open on its port skew and record, so ``levels`` stays open.

========================================= ================================================ ==========================
Figure                                    Run 04 (tile run 03)                             Run 03 (tile run 02)
========================================= ================================================ ==========================
top setup at SS / hold at FF              +16.8 ps / +8.9 ps                               +15.4 / +2.0 ps
top IR (self-test window)                 1.224% (8.57 mV)                                 1.424%
tile IR (tile run 03's sign-off)          0.551% (3.86 mV)                                 0.567%
``make check-ir-sum`` worst sum           11.88 mV VDD (tile 7), limit 16.8 mV              13.81 mV VDD
block power                               482.0 mW (475.5 in the tiles)                    477.6 mW
========================================= ================================================ ==========================

Project checks
--------------

- ``check-neighbour-top``: PASS. At SS the inputs' setup is +39.9 ps at tile 0's ``raw_valid`` (second pass: -77.3 ps), the
  outputs' +106.1 ps; at FF the outputs' hold +14.8 ps at ``pix_data[33]``. The tile's 125 ps raw-input margin closes row E2.
- ``check-flat-timing``: PASS with the top's reference registers; setup at SS +24.7 ps (func) and +769.0 ps (scan_shift), hold at
  FF +10.0 ps (func) and +5.4 ps (scan_shift).
- ``check-handoff``: PASS; every port meets its budget at SS, TT and FF on the models and at SS and FF flat, and every SDC file
  times its ports as the project's constraints do.
- ``check-clock-tree``: FAIL. ``clk`` insertion 537.2 ps and skew 100.7 ps at SS against 600 and 100 ps (106.3 ps at TT, 113.9
  ps at FF). The latest register is ``g_tile[3].u_tile/u_command.update_code[7]``, one of the tile's late port registers, and
  the earliest ``g_tile[7].u_broadcast/ctl_reset``. The tile clock pins lie within 5.7 ps at SS. The tile's tree fix of tile run
  04 takes 21.7 ps off the tile's own spread (``runs/ccal48_tile_04.rst``).
- ``check-faults``: FAIL. The four flat entries found the flat check failing without their fault: the fault copies lacked the top's
  sign-off constraints that the flat checks now read; the fault entries name those files since commit 44a13c8.
- ``handoff``: FAIL, since it needs the clock-tree check to pass.
- ``check-xprop``, ``check-power-window``, ``check-slvt`` (tile 19.9%, top 1.2%, block 19.0%), ``check-instances`` (471,107
  placed instances, 2.04 times the plan), ``check-outline``, ``check-scan-shift``, ``check-ir-sum``: PASS.

.. image:: ccal48_top_04_final.png
