Top run 08: the first full pass of the top, to GDS and a whole sign-off run
===========================================================================

The top was built from synthesis to GDS with the stages of 1613b0d, on views written from the routed tile of run 05 before its ECO and Vt stages.
Those views differ from the final ones by at most 1.4 ps in any table entry.
The GDS was streamed with the tile's GDS from before its Vt stage.

=================================== ============== ===============
Stage (SS, scan_en held)            Setup (ps)     Hold (ps)
=================================== ============== ===============
placement, ideal clock              +23.8
clock tree and repair               -121.6         +14.0
global route and repair             +18.5          +10.3
detailed route                      -37.4          -3.2
ECO, rerouted                       -39.9          +4.3
=================================== ============== ===============

The ECO changed 54 cells and routed 108 nets again, with no violation left, but could not repair setup::

   [INFO FLW-0095] routed, with scan_en free: setup -37.4 ps, hold -3.2 ps, 2 slew and capacitance violations
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0096] 54 cells changed, 108 nets routed again

The worst path runs from tile 7's ``pixel_start`` along 500 um of strip to the merge, through two OR trees, and into the enables of the FIFO's clock gates, whose clock comes 21 ps after the tile pin's::

   g_tile[7].u_tile/pixel_start (ccal_tile)          374.5   663.3
   u_merge/u_fifo/g_entry[6].u_gate/u_icg/ENA                1283.9
   -39.9   slack (VIOLATED)

``signoff run signoff/ccal_top.toml --record`` (whole, 6 cores, 51 minutes) passed 28 checks, among them equiv and rtl (the fixes of run 07), ir, drc and lvs::

   PASS  ir           2 of 2 items passed, 1155 s
   FAIL  slack        32 of 33 items passed, 314 s
         fail setup/func/SS: -0.04009 ns (at least 0), g_tile[7].u_tile/pixel_start to u_merge/u_fifo/g_entry[6].u_gate/u_icg/ENA
   FAIL  electrical   9 of 13 items passed, 314 s
         fail slew/func/SS: 5 pins over; worst place6355/A 0.53 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 1198 s
         fail slew/func/TT: 67.876 ps (at most 60), u_merge/u_fifo/g_entry[6].entry[15]$_DFF_P_/CLK; 28 of 2445 pins over
   FAIL  levels       0 of 1 items passed, 0 s
         fail ccal_tile: no run of its own has judged this GDS

=================================== ===================
Figure (sign-off's report)          Value
=================================== ===================
setup slack, func, SS               -40.1 ps
hold slack, FF                      +4.3 ps
clock arrival at SS (mean, top)     468 ps
clock skew (top's registers)        108 ps
clock pin slew at TT                67.9 ps (limit 60)
top's own power, workload run       3.8 mW
static IR drop in the top           0.37% VDD, 0.40% VSS (limit 1.7%)
DRC violations                      0
utilization of the top's rows       81%
=================================== ===================

Cutting three rows next to the tiles took the top's drop from 6.74% (run 07) to 0.40%.
The failing items stand in ``signoff/pending`` with their figures.
