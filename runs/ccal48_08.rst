Derivative tile run 08 and top run 08: the 145 ps raw-input margin and the sequencer change
==========================================================================================

Built in the derivative's clone of release run 09's time (tile run 07 and top run 07 databases), brought to 7817c34 with ``git reset --hard``.
Commit b1a52f2 set the tile's raw-input setup margin to 145 ps (``flow/blocks/ccal48.mk``), which the tile's timing set-up reads from global placement on; ``flow/blocks/ccal48.mk`` is not a prerequisite of the tile's stages, so the two timing set-up files were touched by hand to start the tile from global placement.
``make signoff BLOCK=ccal48 SIGNOFF_FLAGS=--record`` ran from 16:32 at nice 10, beside release run 10 (``runs/release_10.rst``).

Tile (run 08)
-------------

=================================== ======= ============================================================================
Stage                               End     Reading
=================================== ======= ============================================================================
global placement to tree            16:44   setup +41.1 ps, hold +10.0 ps after the tree's repair (``4_cts_summary.rpt``)
global route                        17:01   setup +31.1 ps, hold -0.01 ps
detailed route                      19:06   0 violations, 416,199 um; 2 h 01 min 32 s on 14 threads, 17 h 40 min of CPU time, peak 21.8 GB, beside the release's checks
ECO                                 19:07   ``routed slack -15.9 ps setup, 2.3 ps hold`` (routed repair off for the derivative)
Vt stage, marker repair, final      19:25   the marker repair found none of a fresh check's markers again in their windows
=================================== ======= ============================================================================

Its sign-off run failed on one item, ``setup/func/SS``: -15.9 ps from ``u_command.bit_hot[3]`` to ``u_weight_read.rdata[8]``, and -6.9 ps into ``u_serializer.pixel[8]`` (2 of 15,068 endpoints).
The path leaves a weak scan flop's output (SDFHx1, 0.27 ns of slew on its 21 fF), runs through four buffers of a buffer tree in LVT and five gates in RVT and SLVT.
The tile's ECO makes Vt swaps only for slew and hold, and the derivative's routed repair is off, so the miss went through.
Commit 3cd965b adds a setup step to the Vt stage (``TILE_ECO_SETUP_VT``, +10 ps for the derivative, off for the release): each path under the target has its cells made SLVT from the endpoint back, and a swap that takes the worst hold below its value or the floor, or leaves a slew violation, is undone.
The top's flow, which had reached global route on the tile's first views, was stopped, and the tile was run again from its Vt stage at 20:15:

    [INFO FLW-0129] setup by Vt to 10 ps: 23 cells to SLVT, 0 kept for hold or slew; setup 27.4 ps, hold 2.3 ps

The marker repair found 824 markers in a fresh check and none of them again in its own window, so it routed nothing; final, GDS and views were written by 20:36.

``signoff run signoff/ccal48_tile.toml --record``::

    SIGNOFF PASS ccal48_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Setup +27.4 ps at SS (``in_reset`` to a hold clock gate's enable), hold +2.3 ps at FF (a weight register's scan input), clock pin slew 23.6 ps at TT, port register skew 17.6 ps at SS, 58.78 mW over the self-test window, static drop 0.492% on VDD and 0.487% on VSS.
The hold is under the tile's aim of +5 ps (tile run 07: +6.2 ps): the ECO's hold step keeps a swap only while setup stays over +10 ps, and it ran before the setup step, while setup was -15.9 ps, so it kept all ten of its candidates.

``signoff run signoff/ccal48_tile.toml --release --out build/signoff/ccal48_tile_release`` (21:15 to 21:30, beside the top's route)::

    SIGNOFF PASS ccal48_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top (run 08)
------------

The top was built again on tile run 08's second views from 20:36: synthesis to global route by 20:57, with setup +23.9 ps and hold -21.5 ps (TNS -1,508.8 ps) at global route, all of the hold misses on ``pix_data`` outputs facing the neighbours, which the first ECO round buffers (top run 07: +30.8 and -9.3 ps); the detailed route ended at 21:24.

=================================== ======= ============================================================================
Stage                               End     Reading
=================================== ======= ============================================================================
first ECO round                     21:51   tile clock pins at SS 254.2 to 271.6 ps before, 267.9 to 273.5 ps after 9 Vt swaps; before its repairs setup +21.5 ps, hold -38.7 ps, 5 slew and capacitance misses; 1,872 cells changed, 6,163 nets routed again
second ECO round                    22:12   before: setup +2.7 ps, hold +3.0 ps, 2 slew misses; 41 cells changed, 67 nets routed again
Vt stage, fill, final, GDS          22:13   setup +2.4 ps, hold +9.6 ps in the flow's reading (``6_final_summary.rpt``); ``runs/ccal48_top_08_final.png``
=================================== ======= ============================================================================

``make signoff-top BLOCK=ccal48 SIGNOFF_FLAGS=--record`` (22:14 to 23:25)::

    SIGNOFF PASS ccal48_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

Setup +1.7 ps at SS (``u_merge/stage_data[1][75]`` to ``pix_data[75]``; +38.3 ps on internal paths), hold +9.1 ps at FF (``pix_ready`` to ``u_merge/ready_sampled``), 477.26 mW over the self-test window, static drop 1.211% on VDD and 1.045% on VSS (limit 1.7%), mutants 27 of 30 and 20 of 20 control; figures written to ``runs/signoff.csv``.
``make release-top BLOCK=ccal48`` (22:20 to 23:30, beside it)::

    SIGNOFF PASS ccal48_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The database checks of ``make signoff`` passed beside the sign-off run: xprop, power window, SLVT (tile 17.8%, top 4.7%, block 17.1%), instances (467,506 placed, 2.02 times the plan), outline, neighbour timing (at SS inputs' setup +41.1 ps on tile 2's ``raw_valid``; at FF outputs' hold +12.5 ps on ``pix_data[0]``), and the IR sum.
The checks of the sign-off results (clock tree, flat timing, scan shift, faults), then ``make handoff`` and ``make check-handoff``, which decides the ``raw_valid`` budget of the pending list, were running when this record was written, and none had ended.

