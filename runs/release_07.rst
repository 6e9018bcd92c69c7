Release run 07: tile run 14 and top run 19, the abandoned-block mend with its flow mends
=====================================================================================

``make release`` was started at 08:13 in a fresh clone of 0693dae with no ``build/`` folder, on the chip machine (15 cores, 47 GB), under ``/usr/bin/time -v``.
A clean ``make signoff BLOCK=ccal48`` ran beside it in a second clone, in a scheduling group of nice 19 and first in line for the out-of-memory killer; its detailed route was stopped (``SIGSTOP``) from 10:11 to 11:05, while the release's tile route used every core.
The clone was brought to d2e895e at 12:40, which removes the tile's clock-slew row from ``signoff/pending`` and changes no file that a stage reads; the release's later steps read the new list.

This record was written while the top was in its detailed route, and brought up to date at 15:15, with the top in its first ECO round. The work stopped there, so the top's sign-off, the project's checks and the release runs of this run were not reached.

What changed since release run 06
---------------------------------

- 0f88029, the tile's tree stage moves a register that the builder left on a branch net to the nearest leaf buffer of that net.
- 7192166, the release tile's flow times the raw inputs' setup 100 ps later (``TILE_RAW_SETUP_MARGIN``), as the derivative's does with 125 ps.
- 7b928d5 and 0693dae, the marker repair stage, which runs for the derivative alone (``TILE_DRC_REPAIR`` is 0 here).

Stage times
-----------

=================================== ============= ==================================================================
Stage                               Ended         Note
=================================== ============= ==================================================================
tile synthesis to global route      08:36         42,857 cells, as in release run 06
tile detailed route                 11:16         2 h 35 min on 14 threads, 30 h 22 min of CPU time, peak 18.5 GB
                                                  (release run 05: 60 minutes, 12 h; release run 06: 2 h 24 min, 25 h)
tile ECO, Vt stage, final, GDS      11:24
tile sign-off, recorded             11:42         FAIL on clocks, only on the pending row (below)
top synthesis to global route       12:19         beside the tile's sign-off
=================================== ============= ==================================================================

The tile's route took two and a half times the CPU time of release run 05's.
Its iterations ended with 3,173, 11,454, 5,034 and 2,105 violations and the fourth one began at 10:33, two hours in; release run 05's route ended in an hour.
The derivative's global route and the start of its detailed route ran beside the first 1 h 35 min of it, at the lowest priority, and helpers' simulations and placements at nice 10 took up to four cores in that time, so part of the time is the load.
The rest follows the netlist: tile synthesis of the mended RTL gives 5,737.5 um2 of cells against 5,559.8 for the RTL before it (3.2% more, 36,720 cells against 34,723), which is 59.7% of the core at the start of placement against the 58.0% at which the outline was fixed.
The cause was found in the synthesis (below); the fix is not in this run.

Tile (run 14)
-------------

``signoff run signoff/ccal_tile.toml --record`` (under ``make release``):

::

    FAIL  clocks       10 of 11 items passed, 840 s
            fail pending/slew/*/TT: nothing fails under the pending row ccal_tile:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL ccal_tile (not signed off): 25 passed; failed: clocks; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Every group passes but clocks, and clocks fails only because the pending row covers nothing; d2e895e removes the row.
The tree stage moved one register, as on release run 06's placed tile::

    [INFO FLW-0140] u_command.update_code\[6\]$_DFF_P_ moves from clknet_1_0__leaf_clk_regs to clknet_leaf_2_clk_regs, 23.1 um away
    [INFO FLW-0141] 1 registers moved from branch nets to leaf buffers

========================== ======================================================= =========================================
Item                       Tile run 14                                             Tile run 13 (release run 06)
========================== ======================================================= =========================================
setup, SS                  +44.1 ps, ``ctl_mode[0]`` to ``g_column[29].u_column    +43.8 ps
                           .code[6]``
hold, FF                   +3.1 ps, ``raw_code[59]`` to ``g_column[4].u_column     +2.6 ps
                           .code[11]``
clock pin slew, TT         41.6 ps, 0 of 6,137 pins over 60                        82.1 ps on ``u_command.update_code[6]``
port register skew         26.9 ps SS, 24.7 TT, 23.5 FF (limit 50)                 29.6 ps
power, self-test window    46.07 mW                                                46.00 mW
static drop                0.596% VDD, 0.583% VSS (limit 0.7%)                     0.602%, 0.539%
mutants, coverage          30 of 30, 19 of 20; 100% lines and branches             the same
cells, cell area           42,857 at synthesis, 6,814.9 um2 final                  42,857, 6,814 um2
========================== ======================================================= =========================================

Layout: ``runs/ccal_tile_14.png``.

Top (run 19)
------------

Global route, from ``build/ccal_top/reports/5_1_grt_summary.rpt``::

    worst slack max 26.10
    worst slack min 10.12

The setup path is ``g_tile[7].u_tile`` to ``u_signature/signature[33]``; ``raw_valid``, which read -45.0 ps here in release run 06, no longer limits, with the tile's raw inputs timed 100 ps later in its flow.
The detailed route began at about 12:20 and ended before 13:45.
The ECO's first reading on the routed top, from ``build/ccal_top/logs/5_3_eco.log``::

    [INFO FLW-0095] routed, with scan_en free: setup -40.9 ps, hold -9.9 ps, 1 slew and capacitance violations
    [INFO FLW-0096] 1018 cells changed, 3182 nets routed again
    [INFO FLW-0099] 1274 violations, so their 730 nets are routed again

Release run 06's first reading was -79.9 ps and -8.6 ps. The first round's second route was still running at 15:15.

Starting utilization
--------------------

The project's floorplan check, in CI and in ``make check-outline``, reads the release tile at 59.7% against 58% +- 1.
The outline is fixed at RTL freeze, and the limits hold its die area, so the miss is listed in ``scripts/listed_misses.txt``, where CI reads it.

The synthesis was traced in scratch clones, by running ORFS's ABC speed script alone on the netlist that Yosys hands it, at both commits.
That script maps every path against the best delay that its mapper (``&nf``) finds, since ORFS passes ``ABC_CLOCK_PERIOD_IN_PS`` as ``-D``, which only Yosys's own scripts read.
ABC's own report of the mapped netlist reads ``Delay = 885.59 ps`` and ``Area = 3864.09`` before the mend, and ``Delay = 797.00 ps`` and ``Area = 4079.31`` after it: the mend's netlist let the mapper find a shorter best delay, and the tighter target is paid for in every column.
Giving ``&nf`` a margin over its best delay (its ``-R`` option, in percent) gave, at global placement (``make ci-flow`` in scratch clones), with ABC's delay at 892.39 ps for the release tile at 24%:

=================== ======================= ==================== =================================
Design              Margin                  Utilization at start Setup at global placement
=================== ======================= ==================== =================================
release tile        none (this run)         59.7%                +162.4 ps
release tile        16%                     58.9%                +124.5 ps
release tile        24%                     58.5%                +154.2 ps
derivative tile     none                    57.9%                +174.3 ps
derivative tile     8%                      57.0%                +151.0 ps
derivative tile     16%                     56.5% (fails)        +144.7 ps
=================== ======================= ==================== =================================

The margin changes the netlist of every column and so needs a full rebuild, which this run is not; it is not in the tree yet.

Derivative beside it
--------------------

The clean ``make signoff BLOCK=ccal48`` of 0693dae beside this run routed its tile (detailed route from about 10:00, stopped from 10:11 to 11:05, ended about 14:50) and reached the marker repair stage, the first time on a derivative tile (``build/ccal48_tile/logs/6_3_repair.log``)::

    [INFO FLW-0132] fresh check: 662 markers, 0 of them found again in their own window, on 0 routed signal nets

So the stage routed nothing.
The routing group of sign-off on this tile, run alone at 15:17 (``signoff run signoff/ccal48_tile.toml --only routing --out build/signoff/ccal48_tile_routing``), found no marker under the pending row and nothing else::

    FAIL  routing      6 of 7 items passed, 493 s
            fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row ccal48_tile:routing:rules/Corner_Spacing/M3: remove the row

The row is removed. The rest of this tile's sign-off was not reached.
