Release run 06: tile run 13 and top run 18, the abandoned-block mend, not signed off
==================================================================================

``make release`` was started at 01:26 in a fresh clone of f8fdcdf with no ``build/`` folder, on the chip machine (15 cores, 47 GB).
The clone was brought to 7cb928e at 01:55 and to 3d77875 at 03:06, both times while the tile was still in its first stages, and before any stage that reads a file that those commits change had started (the tile's synthesis reads ``rtl/ccal_tile*.sv`` alone, and the top had not started).
So the tile and the top come from the RTL of 3d77875, and the flow of 7cb928e, which for this design is the flow of release run 05 (the new marker repair stage runs for the derivative alone).
A clean ``make signoff BLOCK=ccal48`` ran beside it in a second clone, at the lowest priority (below).

The tile signed off but for one clock pin, so this run is not a release.
The top had routed when the work stopped; its ECO, sign-off and the project's checks were not reached.

What changed since release run 05
---------------------------------

- f8fdcdf, a tile ends its accumulation block when its mode pins show correction or self-test, so an abandoned calibration no longer leaves the weight window and the next start waiting on each other.
- 3d77875, the sequencer's ``CLEAR`` no longer waits for a free command bus, which the first change makes always true.
- The flow changes since release run 05 (derivative settings, the tile ECO's clock rule, the top's tree and ECO) leave this design's stages as they were (``runs/ccal48_release_unchanged.rst``).

Stage times
-----------

=================================== ============= ==================================================================
Stage                               Ended         Note
=================================== ============= ==================================================================
tile synthesis to global route      01:51         42,857 cells (release run 05: about the same stages in 15 minutes)
tile detailed route                 04:21         2 h 24 min on 14 threads, 25 h 23 min of CPU time, beside the
                                                  derivative's route until 03:41 (release run 05: 60 minutes, 12 h)
tile ECO, Vt stage, final, views    04:27         no route in the ECO
tile sign-off, recorded             04:47         FAIL on clocks (below)
top synthesis to global route       about 05:00   beside the tile's sign-off
top detailed route                  06:18         0 violations, 1 h 12 min on 12 threads
=================================== ============= ==================================================================

The tile's route ran 2.4 times as long as in release run 05: its second iteration ended with 2,380 violations after 37 minutes, when the derivative's route took as much CPU as this one (the derivative's nice value did not hold back a process in another session's scheduling group until 02:41).

Tile (run 13)
-------------

::

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 82.088 ps (at most 60), u_command.update_code[6]$_DFF_P_/CLK; 1 of 6137 pins over
           fail slew/scan_shift/TT: 82.088 ps (at most 60), u_command.update_code[6]$_DFF_P_/CLK; 1 of 6137 pins over
   SIGNOFF FAIL ccal_tile (not signed off): 25 passed; failed: clocks; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Every other group passed, the benches with the new ``block_end`` run among them.

================================== ======================================= ======================================
Figure                             Tile run 13                             Tile run 12 (release run 05)
================================== ======================================= ======================================
setup at SS                        +43.8 ps                                +12.8 ps
hold at FF                         +2.6 ps (``ctl_mode[1]`` into           +7.9 ps
                                   ``capture_pattern``)
clock-pin slew at TT               82.1 ps (one pin; limit 60)             37.7 ps
port-register skew at SS           29.6 ps (limit 50)
cells at synthesis                 42,857
power over the self-test window    46.00 mW                                45.33 mW
static IR drop                     0.602% VDD, 0.539% VSS (limit 0.7%)     0.576% VDD, 0.504% VSS
mutants, all and control           30 of 30, 19 of 20                      96.7%, 95%
coverage, lines and branches       100%, 100%                              100%, 100%
================================== ======================================= ======================================

The failing pin belongs to a register that the tree builder connected straight to ``clknet_1_0__leaf_clk_regs``, the branch net of the ungated registers' tree, which drives 12 leaf buffers over 58 x 62 um with 39.6 fF of wire.
An sta session at TT on the final database and its parasitics read 82.1 ps at the register's clock pin and up to 82.5 ps at the leaf buffers' inputs on that net, while the branch buffer's output sat at 35.2 ps.
The other branch net has one dummy load of the builder and no register.
The register was also the earliest clock sink of the tree (196.1 ps at placement, against 299.1 ps for the latest), so the tree stage's skew read 103.0 ps.

Fix (0f88029): after the tree is built, each flip-flop on a net that also drives leaf buffers moves to the nearest of those leaf buffers; clock gates stay.
Judged on this run's placed tile, from its scan chains to global route in a separate clone (stage 4_2 with the fix, then 4_cts and 5_1 as in the flow):

========================================= ======================= ==========================
At global route (parasitics of the route)  Tile run 13            With the fix
========================================= ======================= ==========================
registers moved                                                   1 (23.1 um, to
                                                                  ``clknet_leaf_2_clk_regs``)
worst clock-pin slew at TT                 82.7 ps                41.1 ps
tree skew at placement                     103.0 ps               77.5 ps
setup / hold (flow)                        +33.9 / +5.5 ps        +24.3 / +5.1 ps
========================================= ======================= ==========================

The global-route estimate read the failing pin within 0.6 ps of the routed figure.
The derivative's placed tile of the same clone (15 um clusters) has 7 such registers, and its four worst clock pins at global route are four of them (51.3, 47.6, 47.3 and 44.4 ps), so the fix applies to both designs.
The tile was not routed again with the fix, and the pending list holds the miss.

Top (run 18)
------------

The top's tree balanced the tile pins to 298.8 to 301.3 ps with a target of 516.3 ps (42 delay buffers) and counted 4,203 budgets against the neighbours.
At global route its setup read -45.0 ps at SS, on ``raw_valid[7]`` into tile 7, with ``raw_valid[4]`` to ``[7]`` all near -44 ps (TNS -342 ps); hold read +5.1 ps.

::

   clock neighbour_late (rise edge)           600.0
   input external delay                 350.0  950.0
   input3849/Y (BUFx6f_ASAP7_75t_SL)     18.2  975.9
   g_tile[7].u_tile/raw_valid (ccal_tile)       976.4   data arrival time
   clock network delay (propagated)     265.8 1265.8
   clock uncertainty                    -30.0 1235.8
   library setup time                  -304.5  931.3   data required time
                                               -45.0   slack (VIOLATED)

The tile's model takes 304.5 ps of setup on ``raw_valid``.
In the tile alone the path from the pin to the capture clock gates takes 393 ps at SS (a ``BUFx2`` into 20 enables at 184 ps of slew behind an ``AO21`` and two wire buffers), and the tile's flow met it with +315.8 ps, because its 350 ps budget counts from the mean port register of the tile, about 100 ps before the neighbours' clock at 600 ps arrives at the block's registers.
Release run 05 met the same path by +29.0 ps, a matter of placement.
No ECO of the top can reach a path inside the tile.
Fix (7192166): the tile's flow times the raw inputs' setup 100 ps later, as the derivative's does with 125 ps, derived the same way (600 ps less the block's mean ``clk`` arrival of about 500 ps: 265.8 ps to the tile pin and 233.7 ps to the tile's mean port register).
It takes effect in the next rebuild of the tile.

The top's detailed route ended with 0 violations.
The ECO's first round read the routed top as follows, and it had not ended when the work stopped; the top's sign-off, the project's checks, the release runs and the hand-off did not run.

::

   [INFO FLW-0095] routed, with scan_en free: setup -79.9 ps, hold -8.6 ps, 10 slew and capacitance violations

   5_3_eco_before.rpt:  worst slack max 2.97   worst slack min -1.27

Release run 05's first round read +37.0 ps and -48.6 ps on the same line and ended at +17.6 ps and +8.4 ps.

Derivative (tile run 05)
------------------------

``make signoff BLOCK=ccal48`` started at 01:26 in a second fresh clone of f8fdcdf, at nice 19, was stopped at the tile's global route at 01:55, brought to 7cb928e (the marker repair stage) and started again.
Its detailed route was held from 03:41 to about 04:50 so that the release's tile route could use the machine, and at 05:31 the kernel's out-of-memory killer ended it (21.1 GB resident) in its second iteration, with 20,744 violations after the first, while the release's top route and a router-check session on the release's tile (the marker repair's first trial, below) ran beside it.
So the derivative's tile and top were not rebuilt with the mend in this run, and its marker repair stage did not run on it.

Marker repair stage
-------------------

A bare ``drt::check_drc`` of this run's tile (the Vt stage's database, which sign-off's routing check found clean) reported 607 markers, at the edges of the checker's own work tiles (x = 3.96 and 7.99 um, for example).
A check of an 18 um window found 577 of them again, and boxes offset by 1 and 2 um over a 30 um strip gave the same 65, while windows of about 6 um around two of them found neither.
The stage (7b928d5) therefore checks each group of markers again in a window of 2 um around it and routes again only the nets of the markers found there.
On the ORFS gcd example routed here, with one ``NAND2`` moved by 0.162 um after routing, that keeps 5 of 10 markers, the shorts and minimum areas at the moved cell, and routes their 3 nets again.
On this run's tile the stage found none of the 607 markers again in its window (177 windows), routed nothing and wrote the database as it read it, in 22 minutes on 4 threads beside the top's ECO, which agrees with the tile's sign-off routing check.
That run peaked at 42.8 GB, most of it the check of the whole tile (a 30 um strip alone took 9.1 GB), so the stage now checks in strips of 24 um that overlap by 2 um: on the same tile the same 607 markers, none found again, 21 minutes on 4 threads and 10.7 GB at most.

Not run
-------

The top's ECO, Vt stage, final database and GDS, both sign-off runs of the top, the ``--release`` runs, the project's checks, the hand-off and its check; the tile routed with the tree fix; the derivative's whole rebuild.
The machine ran two rebuilds and several probes side by side, so none of the times above is a rebuild time.
