Tile floorplan
==============

A tile is a rectangle of about 2:1 that serves ``COLUMNS`` columns, 40 in the released block (``ccal_tile``) and 48 in the derivative (``ccal48_tile``).
Data flows from north to south: the raw codes of column ``c`` enter on the north edge above that column, and the placer builds a slice under them with the column's capture, weights, adder tree, accumulator and holding register.
The serializer, the command registers and every other pin sit at the middle of the south edge, next to the clock.
Eight tiles stand in one row along the north edge of the block, so a tile has no pins on its east or west edge.

Outline
-------

The outline was sized from the synthesized netlist at RTL freeze, after every flop had been swapped for its scan twin, so that the 58% starting utilization of the specification holds for the cells that are placed.
Since the freeze the outline is a fixed input.
``flow/ccal_tile/floorplan.tcl`` writes the die and core of each design below as numbers and reports the utilization that the current netlist reaches in them.
The 40-column figures are from the netlist of the release's freeze, the 48-column ones from the derivative's first synthesis.

================================================ =================== ===================
Item                                             40 columns          48 columns
================================================ =================== ===================
Cells after synthesis                            40,859              50,298
of which flops and clock gates                   6,136 and 320       7,341 and 384
Cell area after synthesis                        5,560 um2           6,799 um2
Scan swap, 0.073 um2 a flop (DFFHQNx1 to SDFHx1) 447 um2             536 um2
Cell area at the start                           6,007 um2           7,335 um2
Core area at 58%                                 10,357 um2          12,647 um2
Core height, 2:1 in whole row pairs              71.82 um (266 rows) 79.38 um (294 rows)
Core width, in whole sites                       144.234 um          159.354 um
Margin on every side, four rows                  1.08 um             1.08 um
Die                                              146.394 x 73.980 um 161.514 x 81.540 um
================================================ =================== ===================

The height is a whole number of row pairs, so the first and the last row share the same rail, and the width is a whole number of 0.054 um sites, rounded up so that the utilization stays at or below 58%.
The margin of four rows holds the 0.24 um deep pins and the router's access to them clear of the rails and straps.
With 4 um channels, eight 40-column tiles make a strip of 1,199 um, inside the first estimate of 1,130 to 1,230 um.
The 40-column netlist has 40,900 cells against the 27,000 planned, because the adder trees map to many small cells, but their area is close to the estimate.

At 48 columns the netlist has 50,298 cells, 3.8% above the plan's 48,465, and 1.23 times the 40-column count, while the area grows by 1.22.
The clock gates grow exactly with the columns (eight a column) and the flops by 1.196.
The rest of the difference is in the mapping of the columns' arithmetic, which ABC did with more small SLVT cells this time: the SLVT XNOR2 and AO21 cells grow from 513 to 1,378 and from 1,972 to 2,904, while their RVT twins hardly grow.
The plan's tile of about 159 x 80 um came from 7,150 um2 at the start; with 7,335 um2 the tile is 161.5 x 81.5 um.

Pins
----

Every signal pin is on M5, 24 nm wide and 0.24 um deep, on an M5 track (12 nm offset, 48 nm pitch).
The north edge carries one pin for each raw-code bit and nine more, 489 pins at 40 columns, in one row across the core, spread evenly and each snapped to the nearest track.
The bits of the western half of the columns come first, then ``raw_valid`` and ``swap_ctl[0]`` to ``swap_ctl[7]``, then the eastern half.
Within a column the bits run from bit 0 in the west to bit 11 in the east.
At 0.295 um a pin (six tracks), every bit lies within 2.9 um of the centre of its own column, which is 3.61 um wide.
The offsets grow towards the middle, where the nine control pins take 2.7 um.
For example, bit 11 of column 39 (``raw_code[479]``) sits 1.65 um east of its column's centre and bit 11 of column 20 (``raw_code[251]``) 2.92 um east of its own.

The south edge has four groups around the clock, four tracks (0.192 um) a pin with 1 um between groups:

============================================ ======== =================================
Group                                        Pins     Place
============================================ ======== =================================
``reset``, ``ctl_*``                         44       west of ``clk``
``clk``                                      1        middle of the edge
``pixel``, ``pixel_*``, ``status_*``         20       east of ``clk``
``weight_rdata``                             16       east of the pixels
``scan_en``, ``scan_in``, ``scan_out``       17       east of the read data
============================================ ======== =================================

The commands take 9.3 um west of the clock and the outputs and scan 12.6 um east of it, so the 98 south pins span 21.9 um in the middle of the edge.
The top's registers for the commands sit under the tile, and the pixel, status and read-data wires turn towards the centre of the strip from there.

Power grid
----------

The tile carries VDD and VSS on M1, M2, M5, M6 and M7.
Its supply pins are the M7 straps, which the top's M8 mesh crosses and lands on.
Signals route on M2 to M6.

====== ========== ======== ======== ======= ===========================================
Layer  Direction  Width    Spacing  Pitch   Role
====== ========== ======== ======== ======= ===========================================
M1, M2 rows       0.018 um rails    0.54 um follow the cells' rails
M5     vertical   0.216 um 0.072 um 5.4 um  first strap, reached from M2 by a via stack
M6     horizontal 0.288 um 0.096 um 5.4 um  spreads current between the M7 pins
M7     vertical   0.544 um 0.128 um 10.8 um supply pins, landing for the top's M8
====== ========== ======== ======== ======= ===========================================

The V6 cuts between M6 and M7 are pitched at 78 nm, because pdngen's default array leaves 34 nm between 32 nm cuts and the DRC deck wants 45 nm.
The straps stay inside the core, and the rails and strap ends overhang it by less than 0.1 um.

The pitches follow from the tile's share of the IR drop, 0.7% of 0.7 V (4.9 mV) at the self-test power.
We first took 40 mA per tile, which is 28 mW at 0.7 V and the top of the plan's self-test figure for a tile of 48 columns.
Over the 10,357 um2 core that is 3.9 uA/um2, and we followed the current from a cell up the worst chain to an M7 pin:

===================================================== ===========
Step                                                  Drop (mV)
===================================================== ===========
M1 and M2 rails (27.9 ohm/um together) over 5.4 um    0.21
Stack from M2 to M5 (V2, V3, V4, 20 ohm)               0.23
M5 strap (3.9 ohm/um) over 5.4 um                     0.29
V5 at an M5 and M6 crossing (2 cuts, 5.9 ohm)         0.66
M6 strap (1.3 ohm/um) over 10.8 um                    0.40
V6 at an M6 and M7 crossing (28 cuts, 0.3 ohm)        0.07
Total                                                 1.87
===================================================== ===========

The wire drops use i r L^2 / 8 for a strap fed at both ends, where i is the current per micron that the strap collects.
That estimate was low on two counts.
The self-test draws 45.3 mW a tile over its window (65 mA), and the sign-off analysis takes 17.2 ohm for each V2 and V3 cut and 11.8 ohm for each V4 and V5 cut, so the via stacks under the M5 straps carry most of the drop.
With 0.12 um M5 straps the routed tile of release run 02 read 5.00 mV on VDD (0.71%) and 4.92 mV on VSS, over the limit, with the worst cells under the capture registers along the north edge.
We widened the M5 straps to 0.216 um, the next width that the grid allows, which puts more cuts in every V4 and V5 array.
With only the grid drawn again on that routed tile, the drop fell to 3.64 mV on VDD (0.52%) and 3.55 mV on VSS.
Halving the M5 pitch instead gave 2.61 mV, but it takes twice the M5 tracks, and the tile's detailed route is already its longest step.
The straps now take about 11% of the M5 tracks, against 7% before, and 12% of the M6 tracks.

Scan chains
-----------

``flow/ccal_tile/scan_stitch.tcl`` stitches the 6,136 scan flops into eight chains of 767 once they are placed.
The flops are sorted by x and cut into eight strips of equal count, with chain 0 in the west.
A chain runs north through the western half of its strip and back south through the eastern half, in bands of two rows that alternate direction, so both of its ends lie near the scan pins in the middle of the south edge.
The hops between neighbouring flops add up to 1,560 to 1,990 um a chain, and the runs to the pins add at most about 70 um at each end.

``scan_in[i]`` drives the first flop of chain ``i`` through a ``BUFx4`` placed at the pin, and the last flop drives ``scan_out[i]`` through the output buffer that held the pin low before stitching.
The tie cell behind those buffers is removed.
``SE`` of every flop and every clock gate's test enable stay on ``scan_en``, which the repair after the tree buffers as a tree.
The tile has no synchronizer, so no chain can end on one.

Note for the shift simulation: ``SDFH`` has only ``QN``, and each flop's ``QN`` drives the next flop's ``SI``, so a chain inverts at every flop.
A bit sampled from ``scan_in[i]`` at edge n is held true by the odd flops of the chain and complemented by the even ones, and because 767 is odd it appears complemented on ``scan_out[i]`` after edge n + 766.
The hold buffers that the flow adds on shift paths do not invert.

Clock tree
----------

``flow/ccal_tile/cts.tcl`` builds the tree from ``clk`` at the middle of the south edge with OpenROAD's tree builder.
The root buffer is a ``BUFx16f``, the tree uses ``BUFx4``, ``BUFx8`` and ``BUFx12f`` (all LVT), and sinks are clustered 20 at most within 30 um.
The 320 clock gates are sinks of the root tree, and each drives its own group of 12 to 37 flops, with a leaf buffer where the group needs one.
The builder counts the latency behind each gate, and it puts four ``BUFx16f`` delay buffers ahead of the 296 free-running flops, so gated and free flops come out balanced by the same tree.
Clock wires are estimated on M5 (19 ohm/um, set in ``flow/common/libraries.tcl``) instead of the platform's 51 ohm/um, and they are routed on M4 to M6.

The tree is built with only the slow library loaded, because with the fast one as well the builder finds no layout for its dummy-load inverter and stops (CTS-0118).
Every later stage reads the constraints again with ``::clock_tree_built`` set, so the port budgets count from the mean arrival of the built tree, and repairs at SS and FF together.
``scan_en`` is left free in those sessions, so the shift paths between neighbouring flops get hold repair as well.

The planned insertion of the tile is 220 ps at SS, ahead of which the top's trunk takes about 300 ps, against the specification's 600 ps.
The routed figures are in Results below.
The fast corner's insertion is 0.59 of the slow one's, a little under the 0.64 that the neighbour timing check assumes before the tree.

Routing
-------

Global routing uses M2 to M6 for signals and M4 to M6 for the clock, because M7 carries the supply pins.
M2 is held back by half, M3 by 0.3 and M4 to M6 by a quarter.
The cells' pins are reached through M2, and in the first detailed route most conflicts were end-of-line rules on M2 while M5 was a fifth used.
Repair on the global-route parasitics keeps 25 ps of setup margin and 20% of slew margin, which cover the change to extracted wires.
Broadcast nets are held to 64 loads in the flow, because on the first routed tile a 103-load net reached 393 ps of slew after routing against an estimate of 189 ps.

Decap and filler fill every gap of every row before detailed routing, so that the router keeps its wires clear of the decaps' M1 shapes.
The taps stay where the floorplan put them.
The ECO stage (``flow/ccal_tile/eco.tcl``) reads the extracted parasitics of the routed database and passes it on unchanged when setup, hold, slew and capacitance are all met.
Otherwise it first swaps Vt, which changes no wire, and routes only when that is not enough and the design's settings allow it (the derivative's do not).
That repair takes out the fillers, repairs on global-route estimates, legalizes, puts the fillers back and strips the wires of every net that it touched and of the signal nets on the cells beside each changed cell.
The clock nets' double-spacing rule comes off before the router is restarted on the tile, since with it the restart finds thousands of spacing markers at the finished clock wires.
Its slew repair works on global-route estimates of the rerouted nets, and on the first routed tile three far ends came out at up to 327 ps once extracted, over the kit's 320 ps.
So the next stage (``eco_vt.tcl``) extracts the routes again and gives every net within 10% of the limit a driver of the same footprint in SLVT, which changes no wire.
In the derivative a further stage (``drc_repair.tcl``) runs the router's checker afresh, because sign-off's routing check once found a corner spacing on M3 that the route's last iteration had not reported.
A check of the whole tile also reports markers at the edges of its own work tiles (607 on release run 06's tile, whose sign-off routing check found none), and a check of an 18 um window finds most of them again, so the markers are grouped by position to 1 um and each counts only if a check of 2 um around its group finds it too (none of the 607 on that tile, about 20 minutes).
The signal nets of every such marker lose their wires and are routed again with the clock nets' rule off, and the stage stops if the router leaves a violation.
The final stage writes the database and the DEF before extraction, which drops the router's patches, and the GDS is streamed by KLayout with the platform's layer map, the cells kept as instances.

Stages
------

Each stage runs in OpenROAD, reads the database of the stage before and writes its own under ``build/ccal_tile/``, so make restarts from the stage whose script or input changed.
The thread count of every stage is fixed in the Makefile, so that a run repeats exactly: 14 for detailed routing, which runs alone in ``make signoff``, 10 for global routing, the ECO route and the final stage, and 6 for the others.
``make tile`` runs them all and writes the views, and ``make route-tile``, ``final-tile`` and ``gds-tile`` stop on the way.

================================ ============================= ======================================================
Database                         Script                        Step
================================ ============================= ======================================================
``orfs/.../1_synth.odb``         ``flow/ccal_tile/config.mk``  ORFS synthesis at the slow corner, LVT first
``2_1_scan.odb``                 ``flow/ccal_tile/scan.tcl``   every flop to the SDFH scan flop of the same drive
``2_2_outline.odb``              ``floorplan.tcl``             the frozen outline, rows and tracks
``2_3_pins.odb``                 ``pins.tcl``                  the pin plan above
``2_4_taps.odb``                 ``taps.tcl``                  well taps every 25 um and end caps
``2_floorplan.odb``              ``pdn.tcl``                   power grid
``3_1_global.odb``               ``global_place.tcl``          global placement, timing and routability driven
``3_place.odb``                  ``detail_place.tcl``          port buffers, electrical and setup repair, legalization
``4_1_chains.odb``               ``scan_stitch.tcl``           eight scan chains by location
``4_2_tree.odb``                 ``cts.tcl``                   clock tree at the slow corner
``4_cts.odb``                    ``cts_repair.tcl``            electrical, setup and hold repair on the built tree
``5_1_grt.odb``                  ``global_route.tcl``          global route and repair on its parasitics
``5_2_fill.odb``                 ``fill.tcl``                  decap and filler in every gap
``5_3_route.odb``                ``detail_route.tcl``          detailed route
``6_1_eco.odb``                  ``eco.tcl``                   timing and electrical ECO on the extracted routes
``6_2_vt.odb``                   ``eco_vt.tcl``                SLVT drivers for nets within 10% of the slew limit
``6_3_repair.odb``               ``drc_repair.tcl``            derivative only: nets at the markers of a fresh router
                                                               check routed again
``6_final.odb``                  ``final.tcl``                 final database, DEF, netlist and parasitics, and the
                                                               closing figures
``6_final.gds``                  KLayout ``def2stream.py``     GDS with the kit's cells as instances
``views/``                       ``abstract.tcl``,             LEF abstract and one Liberty model a corner, from the
                                 ``timing_model.tcl``          final database and its parasitics
================================ ============================= ======================================================

The scan swap keeps the flop's drive and Vt, connects ``SE`` to ``scan_en`` and leaves ``SI`` on the flop's own ``D`` net until the chains are stitched, so the flop behaves as before whatever ``SE`` does.
``buffer_ports`` skips ``scan_en`` because case analysis holds it, so its port buffer is inserted by name.

Checks
------

``make ci-flow`` runs the tile through global placement, audits it in both modes (``flow/common/audit.tcl``) and runs ``scripts/check_floorplan.tcl`` on it.
The audit fails on a constraint that matches nothing, an unconstrained endpoint, a macro that is unplaced, outside the core, off the grid, turned or overlapping, and an unconnected supply pin or grid.
The floorplan check holds the design to the figures of this page:

- utilization at the start within one point of 58%, and a core of 2:1 within 10%;
- no cell, and no supply shape below M7, more than 0.1 um beyond the core into the pin margin (global placement leaves cells up to a site over the edge, and rail ends overhang it by a via enclosure);
- raw codes, ``raw_valid`` and ``swap_ctl`` alone on the north edge, each raw-code bit in order and within one column width of its column, and ``raw_valid`` and ``swap_ctl`` within 5% of the width from the middle;
- ``clk`` within one track of the middle of the south edge, the other pins in the middle half of it, in the group order above;
- signal pins on M6 or below and supply pins on M7;
- no macro turned or mirrored about y (a tile has none);
- a scan flop in place of every flop, with every ``SE`` and every clock gate's test enable on the ``scan_en`` port through buffers;
- signals routed up to M6 in the tile's flow and up to M7 in the top's, the limits of each level.

It fails on a bad input.
With ``raw_code[5]`` moved to x = 20 um on the south edge of the placed tile (at 48 columns) it printed::

    FAIL 99 pins on the south edge, none of them raw_code, raw_valid or swap_ctl {raw_code[5]}
    FAIL raw_code of 48 columns in order, each within one column width (3.31 um) of its column {raw_code[5]} {raw_code[6]}
    FAIL south pins within the middle half of the edge (73.1 um wide)
    [ERROR FLW-0051] 3 floorplan checks failed
