Derivative top run 01: trial placement, grid study and first pass
=================================================================

Trial placement
---------------

The first ``ccal48_top`` was synthesized with the centre stage (348e6ba's RTL) and placed on views of the globally placed tile (``make BLOCK=ccal48 TOP_BUILD=build/trial48_top2 TILE_VIEWS=build/ci/ccal48_tile/views ...3_place.odb``).
The floorplan stage reads ``Die 1322.730 x 99.090 um, south strip 14.040 um, north band 3.510 um`` and ``Tile 161.514 x 81.540 um, pitch 165.888 um, channel 4.374 um``, and the power stage ``Bumps: 27 x 2, 27 VDD and 27 VSS``.
With the tile outputs registered at the centre, placed setup at SS with ideal clocks is +107.5 ps, the worst path from the merge's ``ready_sampled`` to ``pix_data[79]``; the release's placed top had +31.1 ps, on the far tiles' paths into the centre.

.. image:: ccal48_top_01_place.png

Grid study
----------

We read the release's grid on the derivative's floorplan before the first pass, in OpenROAD's static analysis (``analyze_power_grid``) with the sign-off command's layer resistances and bump points, each tile drawing 54.4 mW (the release's 45.33 mW times 1.2) and the top's own cells 6.4 mW.
The runs came from a scratch script outside the repository; the same script on release run 05's routed top gave 1.61% on VSS, as its sign-off did.

========================================================= ========= =========
Grid (derivative trial floorplan)                         VDD       VSS
========================================================= ========= =========
release's grid                                            1.70%     1.25%
M9 straps 3 um at 8 um (2 um at 6 um)                     1.63%     1.19%
M9 straps 4 um at 10 um                                   1.59%     1.11%
tile M7 straps 1.6 um, 0.5 um apart (0.544 um)            1.31%     1.03%
tile M7 straps 3.0 um, 0.5 um apart                       0.98%     0.82%
========================================================= ========= =========

The drop is even along the strip (11.6 to 11.9 mV on VDD at every tile), so it is not the east end's bump pattern.
In this analysis a tile's current enters at one place of its supply straps, and nearly all of the top's figure lies in the tile's 0.544 um M7 straps: with M7's resistance set to zero the derivative's VDD figure falls from 11.9 to 1.0 mV, and the release's VSS figure from 11.25 to 1.29 mV, while zero resistance on M9, M8 or V8 alone leaves 5.2, 7.8 and 10.8 mV.
M8 cannot be denser, since pdngen allows 2 um straps at most there, and the 6 um pitch already leaves only the 1 um spacing that wide M8 needs.
The M7 straps are the tile's supply pins and carry no signal, so the next pass widens them for the derivative (1.6 um gives about 1.3% against the 1.6% trigger); this first pass keeps the release's grid, because its tile was already routed when the study ended.

First pass
----------

``make BLOCK=ccal48 TILE_VIEWS=build/ccal48_tile/views_route final-top`` on 348e6ba started from views of the routed tile before its ECO (``5_3_route``), so that the top did not wait for the tile's ECO; the tile's pins, outline and clock tree are the same in the final views.

=============== ============ =========== ==============================================================
Stage           Setup (SS)   Hold (FF)   Note
=============== ============ =========== ==============================================================
placed          +41.9 ps                 ideal clocks; 17,102 cells, 4,680 of them north band buffers
tree                                     target 572.6 ps, tile pins 327.0 to 329.5 ps (placement)
global route    +28.4 ps     +10.9 ps
routed                                   0 violations
ECO round 1     +3.6 ps      -1.5 ps     as routed, scan_en free; tile pins balanced by 5 Vt swaps
ECO round 2     +4.0 ps      -18.3 ps    as it found round 1's extracted routing; 37 nets routed again
final           +29.5 ps     -6.9 ps     after the Vt stage (23 drivers to SLVT, 4,608 raw buffers RVT)
=============== ============ =========== ==============================================================

The trunk balance of the first ECO round reads ``tile clock pins at SS: 300.4 to 316.1 ps before, 308.2 to 313.2 ps after 5 Vt swaps``, and the final report gives the tile pins within 4.7 ps at SS and 7.2 ps at FF, inside the 10 ps that the plan asks for at every corner.
The final report, on the top's extracted routing with the tile's views, puts the latest register at 599.8 ps at SS and the skew at 81.5 ps over every register of ``clk``.

::

   corner registers          earliest     latest     spread
   SS     tile clock pins       268.1      313.2        4.7
   SS     all registers         472.8      599.8       81.5
   FF     tile clock pins       181.5      215.3        7.2
   FF     all registers         299.6      403.4       70.2

The remaining hold miss at FF, -6.9 ps (-15.8 ps in all), is a shift path inside the merge, from ``stage_data[1][44]`` to the scan input of FIFO entry 7, whose clock arrives 76 ps after the launching register's; three hold buffers already stand on it.
The final database is routed with 0 violations at 83% of the strip's rows.
Not run in this pass: the top's GDS, which waits for the tile's, its sign-off run and the project's checks.

.. image:: ccal48_top_01_final.png

The tile's views put its own insertion at 209.8 to 278.9 ps at SS (release: 183.5 to 233.2 ps), so on placement estimates after the tree the latest tile register was clocked 608.4 ps after the block pin at SS (release at the same stage: 533.8 ps), and on the final routing 599.8 ps, 0.2 ps inside the 600 ps limit.
The tile's tree is the one to shorten: it spreads over 69 ps across the wider tile, against 50 ps at 40 columns.
