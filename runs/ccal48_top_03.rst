Derivative top run 03 and the derivative's first sign-off runs
==============================================================

``make BLOCK=ccal48 signoff`` at commit bfbc80d, started at 15:01 on 2026-12-28 (beside it: the 40-column tile's release run from 15:18 and, from about 16:45, the next pass's tile stages at low priority), took the derivative's top from
synthesis to GDS on the views of tile run 02 (``runs/ccal48_tile_02.rst``), ran ``signoff run`` on both levels (every mode, every
corner, every check group) and then every project check, the hand-off and its check. The logs are
``build/signoff_steps/*.log``; the figures below are read from them and from the stage logs of ``build/ccal48_top``.
The summary line: ``signoff: 9 passed, 6 failed``.

Top stages
----------

=============== ============ =========== ==============================================================
Stage           Setup (SS)   Hold (FF)   Note
=============== ============ =========== ==============================================================
placed          +83.7 ps                 ideal clock
tree            -65.4 ps     -11.9 ps    with the neighbours' budgets at 600 ps (``FLW-0114``)
global route    -58.8 ps     +2.2 ps     as above
routed, ECO 1   -77.3 ps     +0.5 ps     tile pins balanced by 10 Vt swaps, 254.6-272.6 to 266.7-272.6 ps
ECO 2, Vt       +16.1 ps     +2.0 ps     project constraints alone; 2 data pins over 320 ps at SS
=============== ============ =========== ==============================================================

The trunk (SLVT) reached the tile pins at 279.4 to 281.6 ps at the tree stage, against 300 to 316 ps with LVT in the first pass.
The flow's own figures with the neighbours' budgets stay below zero from the tree on; the worst path is tile 0's ``raw_valid``
(see "Project checks"). The detailed route took 20 min 43 s on twelve threads and ended with no violations.

.. image:: ccal48_top_03_final.png

Sign-off runs
-------------

============ ======================================================== ===============================================
Level        Verdict                                                  Failed items
============ ======================================================== ===============================================
ccal48_tile  ``SIGNOFF FAIL ccal48_tile (not signed off): 24 passed;  electrical: 1 pin over the slew limit,
             failed: drc, clocks, electrical, record``                ``_60385_/A1`` 325.8 ps (320); drc: 24 markers of
                                                                      M7.W.2 on the 1.6 um M7 straps; clocks: port skew
                                                                      51.1 ps at SS (52.2 TT, 53.9 FF) against 50 ps;
                                                                      record: no recorded run yet
ccal48_top   ``SIGNOFF FAIL ccal48_top (not signed off): 28 passed;   drc: 213 markers of M7.W.2, all in the tiles'
             failed: drc, levels, record``                            straps; levels: the tile's run fails; record
============ ======================================================== ===============================================

Passed at the tile, among others: slack in both modes at SS, TT and FF (setup +25.2 ps, hold +0.8 ps), the benches, coverage,
mutants, equivalence, gate-level simulation, LVS as the command runs it, routing, power 58.90 mW over the self-test window and the
static drop 0.567% (3.97 mV) against its 0.7% share.
Passed at the top: slack (setup +15.4 ps, hold +2.0 ps on the tile's views), electrical, clocks, the benches (block latency 6
cycles, row drain 48), coverage, mutants, gate-level simulation, faults, power 477.55 mW and the static drop 1.424% (9.97 mV)
against its 1.7% share.

Project checks
--------------

=========================== ======== ===================================================================================
Check                       Result   Figures
=========================== ======== ===================================================================================
check-xprop                 pass     tile 8 control outputs, top 3, known after reset
check-power-window          pass     tile 3,741 ns and top 1,344 ns of self-test with every pipeline full
check-slvt                  pass     tile 20.0%, top 1.2%, block 19.1% SLVT (limit 35%)
check-instances             pass     467,233 placed instances, 2.02 times the plan's 231,000 (fill not counted)
check-outline               pass     8 tiles in a row, band 3.510 um, strip 14.040 um, channels 4.374 um
check-neighbour-top         FAIL     inputs setup at SS -77.3 ps at tile 0's ``raw_valid``; FF met (outputs hold +14.3 ps)
check-ir-sum                pass     worst sum 13.81 mV on VDD and 11.84 mV on VSS against 16.8 mV
check-clock-tree            pass     ``clk`` at SS 509.4 ps, skew 81.0 ps; tile pins within 6.2 ps (SS), 9.0 (TT), 11.7 (FF)
check-flat-timing           FAIL     setup SS func -2.4 ps at ``pix_data[38]``; hold FF -10.6 ps at ``pix_ready`` into
                                     ``u_merge/ready_sampled`` (func and scan_shift); across the tile boundary setup
                                     +32.8 ps and raw hold at FF +17.9 ps
check-scan-shift            pass     a marker leaves every one of 17 chains after its length
check-faults                FAIL     11 of 14; the three flat-timing faults cannot be judged while the clean design fails
handoff                     pass     32 files in ``build/handoff48``
check-handoff               FAIL     ``raw_valid`` setup at SS -84.8 ps on the models, -98.7 ps flat; all 12 SDC files pass
=========================== ======== ===================================================================================

The neighbour miss has one cause read in the reports: the tile's ``raw_valid`` path runs through a 112 ps RVT hold buffer (the
tile's raw-input hold repair) into the capture clock gates, which sit about 100 ps ahead of the registers in the tile's tree, so
the tile's view asks 302.3 ps of setup from its clock pin where the release's asked 178.6 ps. The tile met that path with 84.2 ps
against its own budget, which counts from the block's mean ``clk`` arrival (475.2 ps at SS), while the capture strip launches at
600 ps. The release's block has the same mean (474.4 ps) and met the neighbours with +29.0 ps.
The flat misses are on top ports whose budgets the flat check counts from the flat block's reference register, where the top's
flow counts from its own registers.
