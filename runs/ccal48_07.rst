Derivative tile run 07 and top run 07: clean rebuild of 567d1e5 beside release run 09
======================================================================================

The derivative was built from an empty build folder in its own clone of 567d1e5, beside release run 09 (``runs/release_09.rst``).
Its tile ran to its fill stage from 00:48, and ``make signoff BLOCK=ccal48`` continued it from 02:07.
It ran at the release's priority until 02:25 and at nice 19 after that, paused while the release used more than 8 cores.
At 04:01 the kernel ended its tile's marker repair stage for lack of memory, and the same command, started again at 04:27, went on from that stage.
At 06:10, once the top's GDS was written, the command was stopped and started again with ``SIGNOFF_FLAGS=--record``, so that both levels' sign-off runs write the derivative's record, and the pending rows of the top's levels, record and M3 corner-spacing marker were taken out for that run.

Tile (run 07)
-------------

The tile repeats tile run 06: the detailed route left 20,392 violations after its first iteration and 4,098 after its second and ended clean (1 h 39 min, 13 h 50 min of CPU time, paused at times), the marker repair stage found none of 662 fresh markers again, and the ECO read::

    [INFO FLW-0070] routed slack 23.5 ps setup, 6.2 ps hold, 0 slew and capacitance violations, after 0 drivers to SLVT, 13 hold drivers one Vt slower and 0 cells further back (0 kept for setup)

``signoff run signoff/ccal48_tile.toml --release --out build/signoff/ccal48_tile_release`` on it::

    SIGNOFF PASS ccal48_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup +23.5 ps (SS), hold +6.2 ps (FF), clock pin slew 30.2 ps, port register skew 25.6 ps, 58.95 mW over the self-test window, static drop 0.54% on VDD and 0.51% on VSS, mutants 30 of 30 and 19 of 20, coverage 100/100%, figures equal to the record of tile run 06.

Top (run 07)
------------

Global route read +30.8 ps setup and -9.3 ps hold, and the detailed route ended clean in 20 minutes.
The ECO repeats top run 06, and the Vt stage then took setup down by 6.3 ps::

    [INFO FLW-0125] tile clock pins at SS: 255.0 to 273.8 ps before, 268.4 to 273.8 ps after 9 Vt swaps
    [INFO FLW-0095] routed, with scan_en free: setup 2.6 ps, hold -23.4 ps, 0 slew and capacitance violations
    [INFO FLW-0095] routed, with scan_en free: setup 7.0 ps, hold -0.2 ps, 0 slew and capacitance violations
    [INFO FLW-0111] 22 drivers of nets near the slew limits, 22 swapped to SLVT
    [INFO FLW-0124] 4384 raw input port buffers swapped to RVT
    [INFO FLW-0113] after the swap: setup 0.7 ps, hold 3.9 ps, 1 data pins over 320 ps at SS

``signoff run signoff/ccal48_top.toml --record`` (under ``make signoff BLOCK=ccal48 SIGNOFF_FLAGS=--record``)::

    SIGNOFF PASS ccal48_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The drc group found no marker, so the tile's M3 corner-spacing marker of top run 05 is gone from the top too, and the levels group passed on the tile's recorded run.
Setup is +1.6 ps (SS) and hold +4.2 ps (FF), clock pin slew 40.2 ps, 10,841 cells at synthesis and 21,189 placed, mutants 90% and 100% of the control set (survivors 2, 13 and 21), coverage 100/100%, 478.22 mW over the self-test window (6.62 mW of the top's own cells), static drop 1.21% on VDD and 1.05% on VSS against 1.7%.
The electrical group passed, so the one data pin that the flow's Vt stage counted over 320 ps at SS is within the limit in sign-off's extraction.
The sign-off command's unjudged clock skew of the top is 160.7 ps.

============================ ======================== ========================
Figure                       Top run 04 (tile run 03) Top run 07 (tile run 07)
============================ ======================== ========================
setup / hold                 +16.8 / +8.9 ps          +1.6 / +4.2 ps
static drop VDD              1.224%                   1.21%
block power, self-test       482.0 mW                 478.22 mW
============================ ======================== ========================

The top's setup margin is thin, and the Vt stage's RVT port buffers cost 6.3 ps of it in the flow's reading.

Project checks and hand-off
---------------------------

Every project check passes: flat setup +1.6 ps at SS and hold +4.2 ps at FF, ``clk`` over 61,216 registers at SS with 491.7 ps of insertion and 66.7 ps of skew, IR sum, scan shift, faults, neighbours, SLVT, instances, outline, four-state reset and power window.
``make handoff`` passes, and ``make check-handoff`` fails on one port of the flat block at SS::

    FAIL raw_valid              setup     -4.0 ps  raw_valid[6] -> g_tile[6].u_tile/g_column[1].u_column.u_capture_gate.u_icg/ENA

The pending list now holds that one row, and the top's release run was not run.
