Release run 08: tile run 15 and top run 20, the abandoned-block mend with the mapper's margin
=============================================================================================

``make release`` was started at 16:00 in a fresh clone of 9aebb68 with no ``build/`` folder, on the chip machine (15 cores, 47 GB), under ``/usr/bin/time -v``.
Beside it ran the derivative's ``make signoff BLOCK=ccal48``, continued in the clone of its clean rebuild (d49, brought to 9090921), in a scheduling group of nice 19 and first in line for the out-of-memory killer, and up to four simulation runs at nice 10.

What changed since release run 07
---------------------------------

- 9aebb68, the tile's synthesis gives ABC's mapper a margin of 24% over the best delay that it finds (``TILE_ABC_RELAX``).
  Synthesis gives 41,682 cells (run 14: 42,857), and the tile starts placement at 58.5% of its core (run 14: 59.7%), within the outline's 58% +- 1.

Stage times
-----------

=================================== ============= ==================================================================
Stage                               Ended         Note
=================================== ============= ==================================================================
tile synthesis to global route      16:22         58.5% at the start, +154.2 ps at global placement, +26.8 ps and
                                                  +4.8 ps hold at global route
tile detailed route                 18:28         2 h 03 min on 14 threads, 23 h 04 min of CPU time, peak 18.3 GB
tile ECO, Vt stage, final, GDS      18:58         the ECO routed 130 changed nets and 523 beside them again
tile sign-off, recorded             19:14         SIGNOFF PASS
top synthesis to global route       19:33         beside the tile's sign-off
=================================== ============= ==================================================================

The tile's route ended with 15,919 violations after its first iteration and 3,075 after its second (release run 07: 15,383 and 2,752), and took about as long as run 07's, so the 1.2 points of utilization do not account for the route times since the mend.

Tile (run 15)
-------------

The routed tile read -33.3 ps of setup before the ECO (run 14: +44.3 ps), at 12 endpoints, the worst at a register of the serializer (``u_serializer.pixel[5]``), and the ECO's repair resized 12 cells and ended at +13.7 ps.
After the Vt stage, from ``build/ccal_tile/logs/6_2_vt.log``::

    [INFO FLW-0079] after the swap: setup 14.9 ps, hold 4.8 ps, 0 pins over 320 ps

``signoff run signoff/ccal_tile.toml --record`` (under ``make release``)::

    SIGNOFF PASS ccal_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

========================== ======================================================= =========================================
Item                       Tile run 15                                             Tile run 14 (release run 07)
========================== ======================================================= =========================================
setup, SS                  +14.9 ps                                                +44.1 ps
hold, FF                   +4.9 ps                                                 +3.1 ps
clock pin slew, TT         41.8 ps                                                 41.6 ps
port register skew         31.9 ps (limit 50)                                      26.9 ps
power, self-test window    45.69 mW                                                46.07 mW
static drop                0.609% VDD, 0.533% VSS (limit 0.7%)                     0.596%, 0.583%
mutants, coverage          30 of 30, 19 of 20; 100% lines and branches             the same
cells, cell area           41,682 at synthesis, 6,711.6 um2 final                  42,857, 6,814.9 um2
========================== ======================================================= =========================================

Layout: ``runs/ccal_tile_15.png``.

Top (run 20)
------------

Global route, from ``build/ccal_top/reports/5_1_grt_summary.rpt``::

    worst slack max 59.79
    worst slack min 7.11

Release run 07's top read +26.1 ps and +10.1 ps there.
The detailed route ran from 19:34 to 20:28 on 12 threads (its iterations 49.5 minutes, 3 h 05 min of CPU time), beside the derivative's top route, and ended with no violation (4,790 after the first iteration, 606 after the second).
The ECO began at 20:28. Its first reading, from ``build/ccal_top/logs/5_3_eco.log``::

    [INFO FLW-0095] routed, with scan_en free: setup 6.6 ps, hold -2.0 ps, 5 slew and capacitance violations

Release run 07's was -40.9 ps and -9.9 ps.
The first round's route stood at 79 violations after its third iteration at 21:20, and the work stopped there, so the top's ECO, sign-off, the project's checks and the release runs of this run were not reached.

Derivative beside it
--------------------

The derivative's tile is tile run 06's database, built from 0693dae.
Synthesis of the derivative at 9aebb68, where its margin is none, gives a netlist equal byte for byte to that run's (``cmp`` of ``1_synth.v``), so the database stands for the present commit.
Its sign-off under ``make signoff`` at nice 19 timed out in five groups: the single-threaded timing audits had not finished after 60 minutes on the loaded machine (``openroad had not finished after 60 minutes (patience = 3 triples every time-out)``).
The five groups, run again alone at nice 5 (``--only routing,clocks,sdc,constrained,exceptions``), passed in 19 minutes, and a full recorded run at nice 5 then read::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ccal48_tile:record: remove the row
    SIGNOFF FAIL ccal48_tile (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every other group passes, and the row is removed.
Setup is +23.5 ps (SS), hold +6.2 ps (FF), clock pin slew 30.2 ps, port register skew 25.6 ps, 58.95 mW over the self-test window, static drop 0.543% on VDD and 0.511% on VSS, mutants 30 of 30 and 19 of 20, coverage 100/100%, 50,374 cells at synthesis and 8,115.1 um2 final.
Layout: ``runs/ccal48_tile_06.png``.
Its top (run 06) read +30.8 ps setup and -9.3 ps hold at global route, and its detailed route (18:17 to 19:47, at nice 19) ended with no violation.
The first ECO round's reading on the routed top, from ``build/ccal48_top/logs/5_3_eco.log``::

    [INFO FLW-0125] tile clock pins at SS: 255.0 to 273.8 ps before, 268.4 to 273.8 ps after 9 Vt swaps
    [INFO FLW-0095] routed, with scan_en free: setup 2.6 ps, hold -23.4 ps, 0 slew and capacitance violations
    [INFO FLW-0096] 1012 cells changed, 1465 nets routed again

Its route ended with no violation. The second round's reading, from ``build/ccal48_top/logs/5_3_eco2.log``::

    [INFO FLW-0095] routed, with scan_en free: setup 7.0 ps, hold -0.2 ps, 0 slew and capacitance violations
    [INFO FLW-0096] 127 cells changed, 194 nets routed again

Its route also ended with no violation, and the top's later stages and sign-off were not reached when the work stopped.
