Self-test power window on release run 02
=========================================

Release run 02 (cbe68f9) took each level's power over its whole workload run: the tile over 3,517 ns with the self-test in 3,199 of them, the top's own cells over 8,504 ns with the self-test in 1,280.
We measured both levels again over the self-test alone, on release run 02's databases and with nothing else changed, before any layout change.
The windows come from the benches of commit aa1834f, and ``make check-power-window`` passes on both.

===== =============================== ====================================================================
Level Window                          Meaning
===== =============================== ====================================================================
tile  53.5 to 3,170.5 ns (3,117)      first self-test beat to the first edge of the last of 40 pairs
top   3,763.7 to 4,883.7 ns (1,120)   start write's reply to two pairs short of the 16-pair run
===== =============================== ====================================================================

The top's window opens 10 ns after every tile's first beat (3,752.5 ns) and closes 65.8 ns before the last pair (4,949.5 ns), as the check prints.

What ran
--------

- ``signoff run signoff/ccal_tile.toml --only power,ir --out build/signoff/pw_tile`` in the clone of release run 02, with the windowed bench and ``[power]`` table.
- The same for the top (``--out build/signoff/pw_top``). A ``--only`` run of the tile is not a passing run that the top can take the tile's power from, so for this measurement alone the top's ``[power]`` table set ``macro_mw.ccal_tile = 45.28973``, the tile's windowed figure. The first top run without it counted the tiles at their Liberty power and was stopped.
- ``scripts/checks/ir_sum.py`` (``make check-ir-sum``) on those two runs.
- The tile's grid drawn again on its routed database with wider M5 straps or a halved M5 pitch (signal wires left as they were), each judged by the same ``--only power,ir`` run.

Figures
-------

================================ ================= ==================== ==================
Figure                           Whole run (02)    Self-test window     Limit
================================ ================= ==================== ==================
tile power                       41.53 mW          45.29 mW
top's own cells                  4.60 mW           5.49 mW
block power                      336.82 mW         367.81 mW
tile drop, VDD                   4.59 mV, 0.656%   5.00 mV, 0.714%      4.9 mV, 0.7%
tile drop, VSS                   4.53 mV, 0.647%   4.92 mV, 0.703%      4.9 mV, 0.7%
top drop, VDD                    8.02 mV, 1.146%   8.75 mV, 1.249%      11.9 mV, 1.7%
top drop, VSS                    10.30 mV, 1.472%  11.24 mV, 1.605%     11.9 mV, 1.7%
sum at the worst tile, VSS       14.83 mV          16.16 mV (tile 7)    16.8 mV
sum at the worst tile, VDD                         13.75 mV (tile 0)    16.8 mV
================================ ================= ==================== ==================

At the self-test's own power the tile's drop misses its 0.7% share on both rails, so release 1.0's verdict on requirement 8 does not hold.
The top's drop stays 0.66 mV inside its share, and the sum 0.64 mV inside its limit.
The power check annotated 100% of the pins in both windows (158,260 in the tile, 59,941 in the top).

Tile grid
---------

The worst cells sit along the tile's north edge, under the capture registers and their clock buffers (``g_column[5].u_column.code[0]`` at 20.8, 70.5 um on VDD).
The map has no gradient between the M7 pins, so the drop is in the lower grid, and the sign-off analysis takes 17.2 ohm for each V2 and V3 cut and 11.8 ohm for each V4 and V5 cut, far above the tile floorplan's first estimate.

========================== ============ ============ ====================
M5 straps                  VDD          VSS          M5 tracks taken
========================== ============ ============ ====================
0.12 um, 5.4 um pitch      5.00 mV      4.92 mV      7%
0.216 um, 5.4 um pitch     3.64 mV      3.55 mV      11%
0.12 um, 2.7 um pitch      2.61 mV      2.42 mV      14%
========================== ============ ============ ====================

With 0.216 um straps the sum at tile 7 falls to 14.78 mV on VSS.
We took the wider strap (3c4f8a4), which leaves 1.26 mV inside the tile's share for less routing space than the halved pitch.

.. image:: window_02_tile_vdd_012.png

.. image:: window_02_tile_vdd_0216.png

Tile VDD drop over the self-test window, 0 to 5 mV, with 0.12 um and with 0.216 um M5 straps.

Not done here: a routed tile with the new grid. Release run 03 builds it from its floorplan.
