Top floorplan
=============

The block is a long strip.
The eight tiles stand in one row along the north edge, ``g_tile[0].u_tile`` in the west to ``g_tile[7].u_tile`` in the east, all in R0.
Raw codes come in from the bond-landing strip across the north edge and go straight down into the tile under them, so the top only puts a buffer on each of those wires, in a thin band of rows above the tiles.
Everything else leaves the tiles through the middle of their south edges and runs in a strip of top rows along the south edge of the block.
Commands go out to a register stage under each tile, and pixels, flags, status and read data come in to the centre, where the merge, the sequencer, the self-test source, the signature register and the ring node sit beside the clock and pixel pins.

The figures on this page come from the current netlist (40 columns a tile) and the tile's current views, and the flow writes them again on every run under ``build/ccal_top/reports/``.

Outline
-------

========================================== ==========================
Item                                       Value
========================================== ==========================
Tile abstract                              146.394 x 73.980 um
Column grid for tile origins               0.576 um
Tile pitch                                 150.912 um
Channel between tiles                      4.518 um
Strip length (die width)                   1,202.796 um
South strip (52 rows)                      14.040 um
Tile row (274 rows)                        73.980 um
North band (13 rows)                       3.510 um
Die                                        1,202.796 x 91.530 um
========================================== ==========================

A tile's origin lies on a grid of 0.576 um, the least common multiple of the M1 and M3 (0.036 um), M5 (0.048 um) and M7 (0.064 um) pitches, so every tile pin lands on a track of the top.
The pitch is the first multiple of that grid at least 4 um wider than the tile, so a channel comes out between 4.0 and 4.6 um, well inside the 10 um limit.
Tile 0 is flush with the west edge and tile 7 with the east edge, so the strip is 7 x 150.912 + 146.394 = 1,202.778 um, rounded up to a whole site.

The channels hold no rows.
A row piece 4.5 um long has no room for a tap, and nothing in the top needs a cell between two tiles.
The macro stage removes every row piece under 14 um, and also three rows next to the tiles above and below them, because the tiles' macro grid has a halo of two rows in which pdngen drops no via from a rail onto an M5 strap. With only the nearest row removed, the two rows under the halo were fed along their rails from the channels alone, and the first sign-off run found 47 mV of drop there.
For the same reason the core stops one row short of the south edge and two rows short of the north edge, where the ports sit.
That leaves 48 rows (12.96 um) in the south strip and 8 rows (2.16 um) in the north band.

South strip
-----------

The strip is sized for the wires that run along it.
Its busiest cut is west of the centre, where the pixels, flags and status of tiles 0 to 3, the commands of the west tiles, the west half of the read chain and the ring's byte bus pass.
The placed design counts the signal nets with pins on both sides of each channel:

====================== ===== ============= ============= =============
Cut                    Nets  M2 guides     M4 guides     M6 guides
====================== ===== ============= ============= =============
tiles 0/1, 148.7 um    108   40 of 363     42 of 293     30 of 220
tiles 1/2, 299.6 um    131   79 of 363     35 of 293     19 of 220
tiles 2/3, 450.5 um    151   56 of 363     63 of 293     34 of 220
====================== ===== ============= ============= =============

The guide columns are the global router's wires across the cut on each horizontal layer, against the tracks below the tiles.
At the busiest cut, 151 wires on M4 and M6 alone (20.8 and 15.6 tracks a micron) at no more than 60% of the tracks need 151 / (0.6 x 36.4) = 6.9 um.
The strip is 14 um, twice that, because it also carries the clock trunk and the centre units.
The top's cells under the tiles take 1,480 um2, and at the placement density of 0.6 over 13.5 um of rows the centre units fill the strip from 484 to 711 um, around the clock pin at 601 um.
The global route has no overflow anywhere, with 17% of M4 and 13% of M6 in use over the block.

North band
----------

Each of the 3,912 ``raw_code``, ``raw_valid`` and ``swap_ctl`` ports has one BUFx2 in the band, between the port and the tile pin that it serves.
The buffers take 285 um2 of the 3,248 um2 of band rows (9%), so each one can sit right under its port.
During placement the band is an exclusive region that holds exactly these buffers.
The region is dissolved once detailed placement has legalized them, because ``check_placement`` crashes on a region with members over rows cut like these (a vector range error), and every later stage and sign-off runs it.
The placement stage fails if a band buffer has left the band.

Pins
----

=================================== ======= ======= ==============================================================
Ports                               Edge    Layer   Place
=================================== ======= ======= ==============================================================
``raw_code``, ``raw_valid``,        north   M5      exactly above the tile pin that the port reaches through its
``swap_ctl`` (3,912)                                buffer, found on the placed tile, with its layer and size
``clk``                             south   M5      middle of the edge (601.404 um)
``pix_valid``, ``pix_data[55:0]``   south   M5      west of ``clk`` from 8 tracks out, 4 tracks (0.192 um) a pin
``pix_ready``, ``pix_data[111:56]`` south   M5      east of ``clk``, likewise
``rst_n``, ``test_mode``            south   M5      west, after the stream
``scan_en``                         south   M5      east, after the stream
``scan_in``, ``scan_out`` 0 to 15   south   M5      under the tile pin that each one reaches (the chains enter
                                                    tiles 0 and 4 and leave tiles 3 and 7)
``scan_in[16]``, ``scan_out[16]``   south   M5      beside the stream, since the ring chain is stitched later
``ring_*`` (20)                     west    M4      centred on the south strip, 8 tracks (0.384 um) a pin
=================================== ======= ======= ==============================================================

``pix_data[14t+13:14t]`` comes from tile ``t``, so the stream runs west to east in the order of the tiles.
The pin stage fails on a port that it has not placed, and on a north port that reaches no single tile pin.

Clock trunk
-----------

The clock enters at the middle of the south edge and reaches the eight tile clock pins, at the middle of each tile's south edge, through a balanced tree along the strip.
The trunk runs at mid-height of the strip (7.02 um).
From the port it goes to the middle, then 2 pitches either way to the quarter points, then 1 pitch either way to a point between two tiles, and half a pitch to each tile pin, so every tile gets 3.5 pitches of trunk:

====== ================== ============== ==================
Tiles  Clock pins (um)    Trunk (um)     Straight line (um)
====== ================== ============== ==================
0, 7   73.2, 1,129.6      542.2          542.2
1, 6   224.1, 978.7       542.2          391.3
2, 5   375.0, 827.8       542.2          240.4
3, 4   525.9, 676.9       542.2          89.5
====== ================== ============== ==================

Each length is 3.5 x 150.912 = 528.2 um along the strip and 14.0 um up and down.
The near tiles take the same length as the far ones, so the wire gives no skew, and the buffers are the same at every level.
At about 0.5 ps a micron for a repeated M5 trunk at SS this is some 270 ps, about 300 ps with the root buffer, as planned.
With the tile's own 220 ps that leaves 80 ps under the 600 ps limit.
The top's own flops hang from the trunk at points whose delay matches the tile's internal insertion.
The tree itself is built after placement.

Power grid
----------

The top owns M8 and M9, and feeds the tiles' M7 supply pins and its own rows from them.

======= ========== ======== ========= ========= ===========================================================
Layer   Direction  Width    Spacing   Pitch     Role
======= ========== ======== ========= ========= ===========================================================
M1, M2  rows       0.018 um rails     0.54 um   the top's rows in the strip and the band
M5      vertical   0.120 um 0.072 um  5.4 um    from the rails up to the mesh through a stack of V5 to V7
M8      horizontal 2.0 um   1.0 um    6.0 um    the mesh, over the strip and the tiles, landing on the tiles' M7 pins
M8      horizontal 0.8 um   0.5 um    one pair  over the band, which is too thin for the 2 um pair
M9      vertical   2.0 um   1.0 um    6.0 um    the mesh, over the whole block, fed by the bumps
======= ========== ======== ========= ========= ===========================================================

M6 and M7 carry no supply in the top, so they are free for the long wires along the strip.
pdngen trims each M5 strap back to its last via, which keeps it clear of the ports.
The tiles' macro grid has a halo of two rows (0.54 um), so that the M5 straps also stop well short of the tiles' south pins.
The tile's abstract blocks every layer up to M7 right to its edge, so the router can only reach those pins straight down on M5, and in the first routing a strap that ended 0.1 um below a pin column blocked it.
The stack from M5 to M8 has at most two rows of cuts, so that it blocks only a few M6 tracks.
Cuts above M5 are pitched at 78 nm and V8 at 114 nm, because pdngen's default arrays break the cut spacing of the DRC deck there.
The M9 straps are the block's supply pins.

Bumps sit at a 50 um pitch over the whole block, centred on it, with VDD and VSS alternating in both directions.
A 16 um pad fits 24 columns along the strip and 2 rows across it, so the block has 48 bumps, 24 on each net.
Each bump feeds every M9 strap of its net under its pad (two or three straps) at four points 4 um apart, which spreads the source over the pad as the bump does.
The power stage writes these 288 points for each net to ``signoff/ccal_top_bumps.toml`` as a ``[power.sources]`` table, which the sign-off configuration includes.

IR split
~~~~~~~~

The requirement allows 3% of 0.7 V at 1.25 times the self-test power.
The locked limits give the tile 0.7% and the top 1.7% at 1.0 times that power, 2.4% together and 3.0% at 1.25 times.
We check the top's share from the bumps to the tile pins with the architecture's upper estimate of 28 mW a tile and 10 mW for the top's own cells:

========================================================= ===============
Step                                                      Value
========================================================= ===============
Self-test power, 8 x 28 mW + 10 mW                        234 mW
Current at 0.7 V                                          334 mA
Current per bump (24 a net)                               13.9 mA
Current density over 110,100 um2 (J)                      3.0 uA/um2
Area per bump, 110,100 / 24                               4,590 um2 (R = 38.2 um)
Pad as a disc of the same area                            r0 = 9.0 um
Sheet resistance per net, a third of M8 and of M9 (R_s)   1.04 ohm/sq
Drop across the mesh to the edge of a bump's area         2.2 mV (0.32%)
========================================================= ===============

The mesh drop is the spreading resistance of a disc fed at its centre and loaded evenly, (R_s J / 2) (R^2 ln(R / r0) - (R^2 - r0^2) / 2), with M8 and M9 at 0.34 and 0.36 ohm a square (8.4 and 8.9 ohm a micron at 40 nm, the extraction rules' figures).
OpenROAD's analyze_power_grid, run on the placed grid with bumps at the same pitch, each tile drawing 28 mW and the top's cells at 20% activity (5 mW), found 1.1 mV at the tile pins, under the hand figure.
The worst drop in the top is 4.1 mV (0.59%) on VDD and 3.3 mV (0.47%) on VSS, in the centre units' own rows, where their current climbs through the rails and the M5 straps.
In an earlier run with the straps every 10.8 um it was 6.9 mV (0.99%), which is why they are every 5.4 um now.
So a tile cell sees about 0.32% + 0.7% = 1.0% and a top cell about 0.6%, both well inside the 1.7% and 2.4% at 1.0 times the power, and inside 3% at 1.25 times.
Sign-off's own run, from the bumps above and with the self-test workload, replaces these estimates.

Stages
------

Each stage runs in OpenROAD, reads the database of the stage before and writes its own under ``build/ccal_top/``, so make restarts from the stage whose script or input changed.
``make synth-top``, ``make floorplan-top`` and ``make place-top`` stop after the stage named.

================================ ============================= ============================================================
Database                         Script                        Step
================================ ============================= ============================================================
``orfs/.../1_synth.odb``,        ``config.mk``                 ORFS synthesis at SS with the tiles as black boxes and every
``1_synth.v``                                                  module kept, so the eight command stages stay eight
``2_1_floorplan.odb``            ``floorplan.tcl``             scan swap, outline and rows from the tile abstract, tracks,
                                                               port buffers, tie cells, the band region
``2_2_macro_place.odb``          ``macro_place.tcl``           the tile row, rows cut under the tiles and in the channels
``2_3_pins.odb``                 ``pins.tcl``                  the pin plan above
``2_4_taps.odb``                 ``taps.tcl``                  taps every 25 um, staggered, and end caps
``2_5_pdn.odb``                  ``pdn.tcl``                   the grid above and the bump feed points
``3_place.odb``                  ``place.tcl``                 timing-driven global placement, electrical and setup repair,
                                                               detailed placement, the reports and the picture
``4_1_scan.odb``                 ``scan.tcl``                  the scan chains and their lock-up latches
``4_2_tree.odb``                 ``tree.tcl``                  the clock trunk, the leaf trees and their balance
``4_cts.odb``                    ``cts.tcl``                   electrical, setup and hold repair at SS and FF
``5_1_grt.odb``                  ``grt.tcl``                   global route and the repairs on its parasitics
``5_2_route.odb``                ``route.tcl``                 detailed route, which fails on any violation left
``5_3_eco.odb``                  ``eco.tcl``                   extraction, and repair of the last misses on the routing
``5_4_fill.odb``                 ``fill.tcl``                  filler cells in every free site
``6_final.odb``, ``6_final.gds`` ``final.tcl``, ``stream.py``  DEF, netlist, SPEF, reports, picture, and the GDS with
                                                               the tile's own GDS as the macro's cell
================================ ============================= ============================================================

``make cts-top``, ``make route-top``, ``make final-top`` and ``make gds-top`` stop after the stage named, and ``make signoff-top`` runs the sign-off command on the result.
Every stage runs on 4 threads on cores 0 to 3, except detailed routing and the two ECO rounds, which run on 12 threads on cores 0 to 11, so that a run repeats exactly and leaves room for the tile's sign-off beside the earlier stages.
The stages from the scan chains on share the helpers in ``timing.tcl``.
The top never builds the tile: it reads the tile's views and GDS as the tile flow left them, and a newer view reruns every stage that reads it.

Synthesis keeps the hierarchy because, flattened, it merges the eight tiles' identical command registers into one set of flops that drives all eight tiles along the strip.
The tile is read from its Liberty view alone, because with its RTL as well slang lists the tile's inner parameters on the black box.
The scan swap is the common one that the tile uses, and it leaves the four flops of the reset synchronizers as they are.
``buffer_ports`` skips ``scan_en`` and ``test_mode`` because the SDC holds them by case analysis, so those two get their buffers by name, and the placement stage lets ``scan_en`` go while ``repair_design`` builds the tree for its 2,400 scan enables.
``repair_tie_fanout`` gives every constant load its own tie cell, since synthesis leaves a single tie cell whose net ran from tile 0 to tile 7.

The tile's views come from the tile flow under ``build/ccal_tile/views/`` (``TILE_VIEWS``), and the SDC is ``constraints/ccal_top_func.sdc`` (``TOP_SDC``).

Placement
---------

After global placement a ``BUFx6f`` goes right under each tile output except the scan and swap outputs, 288 in all.
A tile's outputs are sized for its 10 fF budget, and in run 07 tile 7's ``pixel_start`` drove 34 fF of strip wire straight from the pin, with 168 ps of slew.

The placed design is timed at SS with the SDC's 5% derates, early and late on cells and nets, the 30 ps setup uncertainty and ideal clocks.

=============================================== =========================
Figure                                          Value
=============================================== =========================
Worst setup slack                               +32.3 ps
Total negative slack                            0
Slew, capacitance and fanout violations         0
Instances                                       14,763
of which tiles                                  8
of which taps and end caps                      1,656
of which band port buffers                      3,912
Global route overflow                           0
=============================================== =========================

The top has 14,755 cells against 15,000 planned.
The tile's current placement has 41,161 instances, so the block has about 344,000 placed instances against the 231,000 planned, and the difference is all in the tiles.

The critical paths run from the valid and start flags of tiles 0 and 7, across about 500 um of buffered wire (some 500 ps), into the merge's alignment check and FIFO count.
After electrical repair alone they missed by 34 ps at 49 endpoints, and setup repair closed them by upsizing the merge's gates.
No floorplan change shortens those wires, because the far tiles' pins are where the tiles are, so the clock tree must not clock the merge's flops early.
A register for the flags at the centre, or a check split over two cycles, would free these paths, and both belong to the merge.

Each stage fails on its own faults: a tile count other than eight, a row piece under 14 um, a port without a place or without a single tile pin, a bump without a strap under its pad, and a band buffer outside the band.
An early sign-off run on the placed database passed the tap rule, the constraint check and the exceptions in both modes.
Its SDC check fails on port entries that the limits do not give yet: the scan ports in the functional mode, every port in the scan-shift mode, and the driver of the clock and reset ports.

Scan chains
-----------

The top's own registers are scan flops from the floorplan stage on, except the four flops of the two reset synchronizers, which have an asynchronous reset that no ASAP7 scan flop offers and which ``test_mode`` bypasses.
That leaves 2,099 scan flops on ``clk`` and 298 on ``ring_clk``.
The scan stage stitches them by placement into the block's chains:

========== =================================================================================================
Chains     Order
========== =================================================================================================
0 to 7     ``scan_in[i]``, chain i of tiles 0, 1, 2 and 3, a group of the top's ``clk`` flops, ``scan_out[i]``
8 to 15    ``scan_in[i]``, a group of the top's ``clk`` flops, chain i - 8 of tiles 4, 5, 6 and 7, ``scan_out[i]``
16         ``scan_in[16]``, the 298 ``ring_clk`` flops, ``scan_out[16]``
========== =================================================================================================

The ``clk`` flops are sorted along the strip and cut at the middle.
The western half joins chains 0 to 7, which leave tile 3 right above ``scan_out[0]`` to ``scan_out[7]``, and the eastern half joins chains 8 to 15, which enter tile 4 right above ``scan_in[8]`` to ``scan_in[15]``.
Each half is cut into eight groups of 131 or 132 flops along the strip, and each group is walked out from the tile pins along the upper half of the strip and back along the lower half, so that both of its ends lie near the pins.

A lock-up latch (``DLLx1_ASAP7_75t_L``, open while its clock is low) sits at every tile boundary of a chain, 64 in all.
Every chain has three between its tiles (``scan_lockup_CHAIN_TILE``, after the tile that it leaves), chains 0 to 7 have a fourth where they pass from tile 3 to the top's flops (``scan_lockup_CHAIN_3``), and chains 8 to 15 have a fourth where they pass from the top's flops into tile 4 (``scan_lockup_CHAIN_top``).
A latch is clocked like the top's flops around it, so it holds the data shifted out of a tile or a flop until the falling edge, and the next tile or flop takes the old value whatever the skew between the two trees.

The latch ahead of tile 4 is needed because the tile's registers are clocked later than the top's.
Without it (top run 11) the first flop of tile 4 took its clock 48 to 73 ps after the top's last flop at FF.
The hold slack of these eight hops in scan shift was 45.3 to 135.5 ps at FF and 127.9 to 270.5 ps at SS, and the hold buffers that the tile's own flow puts behind its ``scan_in`` pins gave 48 to 84 ps of it, more than the whole slack on three of the hops.
With a latch a hop has about half a shift period of hold slack, 5,063 ps or more at FF on the other tile entries of the same run.

A synchronizer's first stage must feed its second stage and nothing else, so the second stage follows the first on the chain.
The stage finds the five synchronizers by their structure (a flop on a free clock that takes its data from a flop of the other clock, or from a reset pin, and feeds a single flop) and moves each second stage up behind its first.
It fails if any scan flop is left off the chains.

Clock tree
----------

The trunk is built by the tree stage as planned above, with ``BUFx12f_ASAP7_75t_L`` cells on the centre line of the strip.
Each branch starts with a buffer at its node and has repeaters at most 155 um apart, and a last buffer sits right under each tile pin.
So every tile pin sees the same six buffers and the same 542 um of wire, and the pin's slew stays well inside the 60 ps that a clock pin is allowed at TT.
The trunk nets have twice the default spacing on M4 to M7.
The nets that end on a tile pin keep the default rule, because the tile's blockage reaches right up to the pin and doubled spacing cannot be kept there.
Clock nets route on M5 to M7, so the long runs along the strip take M6 (11.9 ohm a micron against 20.3 on M4), and the stages estimate clock wires with M6's figures.

The top's registers hang from the trunk at the nodes between two tiles, on branches of their own that run beside the tile-pin branches.
Each sector of the strip (the part under one tile, halfway to its neighbours' clock pins) has one group for its free registers and latches and one for its clock gates, each behind a driver in the middle of the group.
``clock_tree_synthesis`` builds the leaf trees of the free groups, of every gated clock and of ``ring_clk``, each named in ``-clk_nets``, at SS with a 50 ps slew target, so the trunk is not buffered again.
Its wire repair (``-repair_clock_nets``) is left out, because the wires that it repairs run from the clock pin to each leaf root, which here is the trunk.
The few clock gates of a sector are driven straight from a ``BUFx16f``.
With a tree of their own as well, the gated registers came 20 ps later than all others, and the whole block had to wait for them.

Note that a clock gate sees the clock some 190 ps ahead of its registers, the depth of the tree behind it, and its enable has that much less of the cycle.
In run 08 this bound the merge's FIFO, output and signature gates, whose enables came from the tile flags 500 um away (-40.1 ps).
Cloning each gate until every copy drove 16 registers straight, or putting one buffer behind a gate for every 24 registers, moved as much delay onto the enable net or made the gated registers 120 ps apart.
The RTL now keeps the flags out of every enable and selects the data at the registers' D pins instead (see the top's page).

The builder's leaves are short where the registers sit together, but a FIFO entry's 112 registers lie bit by bit beside their data over some 190 um.
Its leaves held up to 19 registers over 40 to 75 um, and in run 08 their clock pins reached 73 ps at SS and 68 ps at TT, against 60 ps at TT.
So every tree that has a register clock pin over 50 ps at SS after the builder gets each of its leaves cut into runs at most 20 um wide, each behind a ``BUFx6f``, and the whole tree gains one stage.
On the placement of the first build with this step, 129 such buffers went into 7 trees.

``ring_clk`` enters on the west edge, about 600 um from the ring node at the centre.
It runs there on a trunk of its own, two rows above the main one and built the same way, and the builder makes the leaf tree at its end.

The balance then holds every group of the top's registers a tile insertion later than the tile pins, because the tile's own tree takes that long to reach its registers.
The tile insertion is the middle of the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the tile's clock pin in its SS view.
The target is the mean tile-pin arrival plus the tile insertion, or the latest group if that is later.
Delay buffers (``BUFx4_ASAP7_75t_L``, about 30 ps each at SS) go in ahead of the driver of every free group that is 21 ps or more short, ahead of every clock gate whose registers are, and ahead of the last trunk buffer of any tile pin that is, for a few rounds measured on the legalized placement.
Each gate is balanced on its own, because the trees behind the gates of one sector differ by up to 100 ps, and the flags now reach the D pins of the gated registers late in the cycle.
Finally each free group's driver takes whichever of eight buffer sizes brings its registers' mean closest to the target.

After the tree the SDC is read again with ``::clock_tree_built`` set, so the port budgets count from the registers' real mean arrival, and the repairs run at SS and FF.
``scan_en`` is let go during the repairs, so the shift paths between neighbouring flops get hold repair too.
The kit's ``HB`` hold buffers are allowed in hold repair alone, since the slew repair took an ``HB1xp67`` as a repeater in run 08 and it drove 105 um of wire at 530 ps.

Routing
-------

Signals route on M2 to M7 and the tree on M5 to M7, with every layer's capacity derated by 25% in the global route.
The global route takes the most critical tenth of the nets first and keeps them on the upper, less resistive layers (``-resistance_aware``).
Without that it ran the tile flags to the merge on M2 to M4, and the 500 um took 180 ps more.
The global route has its own electrical, setup and hold repair on its parasitics, each followed by an incremental route of what moved.
Its setup repair keeps a margin of 60 ps, because detailed routing took 56 ps from the flag paths in run 08, and with the margin the routed setup slack went from -37.4 to +16.4 ps (run 09).
Detailed routing fails on any violation left, and keeps that database under another name to look at.
The ECO stage extracts the routed design with OpenRCX and repairs what is still missed with ``scan_en`` free, then legalizes only the new and changed cells and routes again only the nets on them.
It runs twice, the second time on the first one's extracted routing, because the repair judges the nets that it reroutes on global-route estimates.
It repairs no setup: in runs 08, 10 and 11 the setup repair counted positive slack on its estimates, and once its nets were routed and extracted setup was worse than before it (-17.7 to -30.3 ps in run 10, -14.7 to -35.1 ps in run 11).
For slew and capacitance it cuts every net of more than 32 pins whose pins reach 240 ps into runs of at most 16 pins within 30 um, each behind a ``BUFx12f``, and then gives the driver of any net still over a limit the next drive strength of its own cell.
The one BUFx24 net of 78 pins that the setup repair had built for the FIFO's push select reached 325 ps at its far pins, and a NAND2 there took 151 ps.
Hold is repaired within 10 ps, which covers flat timing's reading of hold into a tile pin, up to 6 ps worse than the tile's view, and the hold repair keeps 30 ps of setup, since buffers that left 0 ps on the estimates took ``pix_data`` to -50.5 ps once routed (run 10).
Where violations stay after their own nets are routed again, every net loses its wires and is routed again on its guides.
The Vt stage (``eco_vt.tcl``) then gives the drivers of data nets within 10% of 320 ps, and of clock nets near 60 ps at TT, the SLVT cell of the same footprint, which changes no wire.
It also gives the port buffer of every ``raw_code`` and ``raw_valid`` input, an LVT ``BUFx2`` from the floorplan stage, its RVT twin, since flat timing reads hold into the capture registers of the latest-clocked tile (tile 3) close to zero: -0.3 ps in release run 04, +1.7 ps with the swap (release run 05), while the tile's views show the top about 30 ps more.
Plain fillers of every Vt go in last, since decaps placed beside routed wires can break their spacing.

The GDS is written from the final DEF by ``stream.py`` in KLayout, with the platform's technology file and its layer map.
Each cell that the DEF reader drew as an abstract is emptied and defined again from the GDS files, the tile from its own ``6_final.gds`` and the kit's cells from the kit, and a cell that is already defined is not drawn twice.
The stream fails on a cell that no GDS defines.

Results
-------

The first full pass (run 08) met IR (0.40% in the top), DRC and LVS, and missed setup by 40.1 ps on the flag paths, slew on 5 data pins and on 28 gated clock pins.
With the clock gates off the flag paths, the short leaves, the balance for each gate and the ECO without setup repair, run 11 passed the whole sign-off run: setup +3.3 ps, hold +10.0 ps, clock pin slew 42.0 ps at TT and IR 1.47% with the tiles' current.
Flat, the block meets setup by 12.3 ps and hold by 0.3 ps, and its insertion is 506.1 ps with 69.5 ps of skew at SS.
The run records give the figures and the pending list the open items.
