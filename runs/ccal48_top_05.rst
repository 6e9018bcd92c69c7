Derivative top run 05: the clean rebuild's top on tile run 04 (in progress)
===========================================================================

``make BLOCK=ccal48 signoff`` in a fresh clone of commit fd48198 with an empty build folder and nothing beside it began at 23:34
(UTC, 28 December). It built the tile (tile run 04, ``runs/ccal48_tile_04.rst``) and ran its sign-off beside the top's first
stages, and stopped at the top's tree stage::

   [INFO FLW-0080] tile insertion at SS: 172.8 to 245.3 ps, aiming at 209.0 ps
   [INFO FLW-0082] balanced: target 510.4 ps, tile pins 280.9 to 311.0 ps, groups 490.3 to 511.5 ps, 49 delay buffers
   [INFO RSZ-0046] Found 4154 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3986 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Make's whole run took 1 h 57 min to that point (7,004 s).

Causes and fixes
----------------

1. The tile's range of insertion no longer holds the late port registers (its top end fell from 279.0 to 245.3 ps), so the trunk
   aimed the tile pins about 21 ps later than on tile run 03. The balance counted the delay stages pin by pin, and a shortfall near
   its 21 ps threshold gave some pins a 30 ps stage and others none. Commit 44a13c8 gives every tile pin the stages of their mean
   shortfall; where each pin's own count is equal, as on release run 05, the count is the same. Run again from the tree stage:
   tile pins 309.3 to 311.7 ps, but hold repair stopped on RSZ-0060 again, at 4,677 endpoints.
2. A session at the tree stage (``report_checks`` at FF on ``4_2_tree.odb``) showed the raw inputs at every tile short of hold at
   the tile pins, -7.5 ps at ``raw_code[2011]`` into tile 3 before the 15 ps margin, with the reference register at 292.4 ps at
   FF and the tile pin at 218.7 ps: the top's registers, behind LVT sector trees and LVT delay stages, ran about 60 ps ahead of the
   tiles' registers at FF, behind the SLVT trunk and the tiles' SLVT trees, although both were balanced at SS. Commit 9c45ccd gives
   every buffer of the top's clock the design's Vt (``CLOCK_TREE_VT``); the release's commands are unchanged, and its tree stage
   rebuilds byte for byte (``runs/ccal48_release_unchanged.rst``).
3. Aiming the tile pins at the mean arrival at the tile's registers instead of the middle of its range was tried and dropped: the
   tile's slow view, written without the clock port's driver, gives a mean of 209.05 ps, the middle of its range.

The top was then run again from its tree stage in the same clone, at commit 9c45ccd, with the tile of the clean run.

Stages
------

=================== ============ ============ ======= ===============================================================
Stage               Setup (SS)   Hold (FF)    Ended   Note
=================== ============ ============ ======= ===============================================================
tree                target 488.9 ps           01:48   tile pins 278.6 to 281.0 ps, groups 473.5 to 484.6 ps, 51 delay stages
tree repair         +17.1 ps     -31.8 ps     01:49   44 hold buffers; the rest are the outputs facing the neighbours, left to the ECO
global route        +23.6 ps     -26.9 ps     01:56   no overflow; neighbours' hold at FF 419.3 ps
detailed route                                02:17   19 minutes on 12 threads
first ECO round     +10.4 ps     -29.1 ps     02:35   before it; tile pins 262.1 to 276.6 ps, 271.7 to 276.6 ps after 7 Vt swaps;
                                                      258 output buffers toward the neighbours; 1,299 cells changed, 4,494 nets
                                                      routed again, clean
after it            +10.2 ps     +9.7 ps              0 slew and capacitance violations
second ECO round                                02:52   10 cells changed, 15 nets routed again, clean
Vt stage                                        03:02   stopped on FLW-0123 (below), then run again at commit 0191d98: 16
                                                        drivers to SLVT; 3,288 raw port buffers to RVT; setup +15.1 ps,
                                                        hold +10.4 ps, 2 data pins over 320 ps of slew at SS
=================== ============ ============ ======= ===============================================================

The Vt stage first stopped on its own guard::

   [ERROR FLW-0123] raw_code[4607] reaches HB4xp67_ASAP7_75t_R hold12890, not a port buffer

since the hold repair had put a hold buffer straight on that raw port. Commit 0191d98 takes a hold buffer at a raw port as the
port's load, which keeps its Vt; the release's raw ports reach port buffers alone.

With every clock buffer SLVT the top's registers sit at 489 ps at SS instead of 511 ps, 111 ps before the neighbours' 600 ps, and
the pixel outputs need more delay for their hold against the output interface block at FF: the first round added 258 output buffers
where top run 04's added 118.

Project checks on the final databases
-------------------------------------

- ``check-neighbour-top``: PASS. At SS the inputs' setup is +10.2 ps at tile 2's ``raw_valid`` and the outputs' +129.9 ps; at FF
  the outputs' hold is +15.1 ps at ``pix_data[19]`` and the inputs' +137.9 ps.
- ``check-xprop``, ``check-power-window``, ``check-outline``: PASS.
- ``check-slvt``: PASS, tile 20.0%, top 4.4% (top run 04: 1.2%, before its whole clock became SLVT), block 19.3%.
- ``check-instances``: PASS, 470,438 placed instances, 2.04 times the plan's 231,000.

Sign-off run and clock tree
---------------------------

``signoff run signoff/ccal48_top.toml`` (from ``make``), every group but ``mutants``, ``levels`` and ``record`` read when this record
was written: all pass, slack, electrical and clocks among them, except::

   FAIL  drc          3 of 4 items passed, 1562 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (1162.76, 70.53) in ccal48_top; stock blocks have none

That place lies in tile 7 at (1.54, 56.49) um of the tile, the corner spacing that tile run 04's routing check reports at its
west edge. On tile run 04's final database, the wires of ``_02953_`` removed and the router restarted with the clock nets'
non-default rule off ended with 0 violations, and the tile's routing check on that database then had nothing under its pending
row; the reroute is not yet a stage of the flow.

``make check-clock-tree BLOCK=ccal48 FLAT_MODES=func`` on this run's sign-off results (``CHECK_DIR=build/checks48_early``)::

   PASS clk at SS in func: 61208 registers, insertion 503.3 ps, skew 71.3 ps (earliest 432.0 ps), limits 600.0 and 100.0 ps
   tile clk pins at SS in func: 254.5 to 259.2 ps, spread 4.8 ps
   PASS clk at FF in func: 61208 registers, insertion 370.5 ps, skew 70.2 ps (earliest 300.3 ps), limits 600.0 and 100.0 ps
   tile clk pins at FF in func: 186.4 to 193.7 ps, spread 7.3 ps
   PASS clk at TT in func: 61208 registers, insertion 415.0 ps, skew 69.0 ps (earliest 345.9 ps), limits 600.0 and 100.0 ps
   tile clk pins at TT in func: 210.2 to 215.4 ps, spread 5.2 ps

Top run 04 read 100.7 ps at SS. The ``mutants`` group, the scan_shift mode of the clock-tree check, the IR sum, flat timing, scan
shift, faults and the hand-off were still running or not started when this record was written, and their results are not in it.

.. image:: ccal48_top_05_final.png
