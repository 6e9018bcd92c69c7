Top run 10: clock gates without the flags, short leaves, and a trial sign-off
==========================================================================

The RTL of 7c3dcec keeps the tile flags out of every clock-gate enable, and the flags select the data at the gated registers' D pins instead.
The flow added short clock leaves, a balance for each clock gate, hold buffers for hold repair alone and two ECO rounds.
The pixel outputs got no hold repair against the output interface block until the ECO, because that step came later.
The run was built in a scratch folder and signed off there as a trial, with the tile of run 05.

=================================== ============== ===============
Stage (SS, scan_en held)            Setup (ps)     Hold (ps)
=================================== ============== ===============
placement, ideal clock              +16.8
clock tree and repair               -56.9          +14.3
global route and repair             +51.3          +11.1
detailed route                      -17.7          -4.8
ECO round 1, extracted              -51.9          -40.0 (neighbours)
ECO round 2 and Vt stage            -28.8          +8.8
=================================== ============== ===============

Detailed routing took 69 ps from the flag paths that global route had met with its 60 ps margin.
The ECO's setup repair counted +10.3 ps on its own estimates after three pin swaps, but once the changed nets were routed and extracted, the flag paths read -30.3 ps.
Its hold repair put two ``HB4xp67`` on each late pixel output, 175 to 190 ps each at SS, and ``pix_data[40]`` went to -50.5 ps of setup::

   [INFO FLW-0095] routed, with scan_en free: setup -17.7 ps, hold -69.5 ps, 2 slew and capacitance violations
   final |  0 |  0 |  0 |  0 |  3 | +0.0% |  10.317 | 0.0 | 0.0 | 0 | u_merge/align_errors\[2\]$_SDFFE_PP0P_/D
   [INFO FLW-0096] 355 cells changed, 522 nets routed again
   [INFO FLW-0095] routed, with scan_en free: setup -51.9 ps, hold -40.0 ps, 0 slew and capacitance violations

The builder's wire repair (``-repair_clock_nets``) had also put ten SLVT buffers into the trunk once the hold buffers were barred from repairs, and the first attempt of the run was stopped and built again without it.

The whole sign-off run (6 to 11 cores, 27 minutes) passed everything but setup, and showed the fixes of run 08's other failures::

   FAIL  electrical   13 of 17 items passed, 132 s
         fail pending/slew/func/SS: nothing fails under the pending row ccal_top:electrical:slew/func/SS: remove the row
   OPEN  slack        32 of 33 items passed, 132 s
         fail setup/func/SS: -0.02881 ns (at least 0), g_tile[7].u_tile/pixel_valid to u_merge/align_errors[11]$_SDFFE_PP0P_/D
   FAIL  clocks       16 of 18 items passed, 926 s
         fail pending/slew/func/TT: nothing fails under the pending row ccal_top:clocks:slew/func/TT: remove the row
   FAIL  levels       1 of 2 items passed, 0 s
         fail pending/ccal_tile: nothing fails under the pending row ccal_top:levels:ccal_tile: remove the row

=================================== =================== ===================
Figure (sign-off's report)          Run 08              Run 10
=================================== =================== ===================
setup slack, func, SS               -40.1 ps            -28.8 ps
hold slack, FF                      +4.3 ps             +8.8 ps
clock pin slew at TT                67.9 ps             43.6 ps
data pins over 320 ps               5                   0
top registers' clock, mean at SS    468 ps              458 ps
top registers' clock skew           108 ps              94.5 ps
static IR drop                      0.40%               1.47%
DRC violations                      0                   0
=================================== =================== ===================

The IR figure now counts the tiles' 332 mW drawn through the top's grid, at the worst tile (tile 7, 10.3 mV).
The command takes each tile's power from the tile's own run once that run has judged the GDS that the top holds, and in run 08 it had counted no tile power (its note: "the power of ccal_tile is only what Liberty and power.macro_mw state").
Run 10 was not recorded, and its database is not kept.
The ECO that followed keeps its hold and electrical repair and drops setup repair (run 11).
