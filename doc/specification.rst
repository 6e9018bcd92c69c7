Column calibration block
========================

The column calibration block (``ccal_top``) corrects the raw codes of a stacked image sensor's column SAR ADCs and calibrates their four mismatched MSB capacitors.
A raw 12-bit code is corrected by adding the measured weights that its four MSBs select to its eight binary bits, with no multiplier.
Calibration measures one MSB capacitor at a time by swapping it against the sub-DAC, and builds each weight from the bits below it.
The block is made of eight identical hardened tiles (``ccal_tile``) in a row along the north edge and a top level in a strip along the south edge, and it runs at 1.0 GHz in ASAP7.

This page is the plan: it gives the sizes and margins and how they were derived.
The behaviour is specified in the pages below.

The pages of the specification are: Interface (ports, commands, registers and what happens when requests meet), Tile, Top level, Constraints, Tile floorplan, Top floorplan, Verification, Project checks, Design review, and Integration notes.

Size
----

Each tile serves ``COLUMNS`` columns, a localparam of ``ccal_tile_pkg``, which the top does not override.
The plan was 48 columns and about 27,000 cells per tile, and the architects accept 40 to 56 columns.
The first synthesis gave 48,465 cells (6,643 um2) per tile at 48 columns, about 1,000 cells a column, because every column carries its own six-addend carry-save stage, two prefix adders and 150 flops.
No accepted value comes near 27,000, so ``COLUMNS`` is set to 40, the lowest, which gives 40,859 cells (5,560 um2 before scan).
The block then serves 320 columns and drains a row in 40 cycles, well inside the 64-cycle row period of the fastest mode.
Note that 3,072 sensor columns are not a whole number of 320-column blocks, which the chip's integration has to allow for.

The planned sizes are corrected as follows.

=============================== ================ =====================================
Item                            Plan             Corrected (40 columns)
=============================== ================ =====================================
cells per tile                  27,000           40,900 synthesized
flops per tile                  7,300            about 6,200
top cells                       15,000           about 5,300 of logic and 3,912 port buffers
placed instances in the block   231,000          about 340,000 before clock and repair buffers
=============================== ================ =====================================

Neither figure was reached by padding or by cutting function.
The placed and routed figures are in the run records and the README.

Timing budget
-------------

A tile takes a row every cycle and has four stages: capture, carry-save compression of six addends, a 20-bit prefix adder with rounding and clamping into the holding register, and the serializer's output register.
The latency from the tile's input pins to the first pixel at its output pins is 4 cycles against the limit of 5, and the merge adds one register, the output stage, so the block's first beat leaves 5 cycles after ``raw_valid``.
The worst stage of the first placement is the weight-update write, with 160 ps of slack at SS including the 30 ps uncertainty and 5% derates.

The merge holds up to 10 beats, 8 in the skid FIFO and 2 in the output stage.
``pix_ready`` only goes into a register, so the merge sees a take one cycle late and cannot refill an entry at the edge that empties it.
An advance set in the command register in cycle c brings its beat to the merge in cycle c + 3, so at most 4 beats are in flight when ``pix_ready`` falls.
The merge sets a new advance only while the beats that it holds plus the advances of the last 5 cycles are at most 9, one cycle more than the round trip.
Every arriving beat then finds one of the 10 places free, even if the beat on show leaves in that cycle, and a row still leaves in 40 consecutive cycles when ``pix_ready`` stays high, with 1 beat held.

Clock
-----

The clock enters at the middle of the south edge.
The top drives a balanced trunk along the strip to the eight tile clock pins, and each tile builds its own tree from its pin.
The limit is 600 ps of insertion from the block pin to every flop and 100 ps of skew, because the capture strip and the output interface block are balanced to that figure.
The plan gives the top about 300 ps and the tile about 220 ps at SS.

Power
-----

The peak workload is the full-rate self-test, in which every tile takes a new row of alternating codes each cycle and every weight toggles.
The static IR limit of 3% per rail at 1.25 times that power is split between the levels, because their drops add: 0.7% inside a tile and 1.7% in the top, both at 1.0 times the power, 2.4% in all, which is 3.0% at 1.25 times.
The top owns the M8 and M9 mesh, which receives bumps at 50 um pitch in a VDD and VSS checkerboard, and the tiles land on it with their M7 supply pins.
The bump count and the mesh are derived in the top floorplan.

RTL freeze and outline
----------------------

The RTL is frozen at the commit that introduced this section.
From here on an RTL change needs a reason from a report, a review item or a failing test, named in its commit message, and the line and branch coverage of both levels is part of ``make ci``.

Four changes to the top have been made since, then one to both levels, and then a sixth to the top.
The first two, in the merge, the FIFO and the signature, change no register's value in any cycle.
The third adds a register for ``pix_ready`` and replaces the merge's output register with a two-entry output stage, and the block latency stays 5 cycles.
The fourth removes two sequencer conditions that are always true and changes no register's value either.
The fifth ends a tile's accumulation block when the tile leaves calibration mode, which mends a hang of the weight window and the next start after an abandoned calibration, and it removes the sequencer's last wait for a free bus in ``CLEAR``, which that makes always true.
The sixth lets the return of an abandoned calibration leave without waiting for a weight access that waits for the bus while a tile is busy, so that the tiles see correction and end the block that the access waits for.

====================================================== ============================================================
Change                                                 Reason
====================================================== ============================================================
No clock-gate enable depends on the tile flags; the    Top run 08 sign-off, setup -40.1 ps from tile 7's
flags select the data at the gated registers' D pins   ``pixel_start`` to the FIFO entry gates
The output register's gate no longer depends on        Neighbour timing of run 08, ``pix_ready`` 67.7 ps late at
``pix_ready``                                          the merge's gate enables
``pix_ready`` goes into one register only, and a       Neighbour timing of run 11, ``pix_ready`` setup -60.1 ps at
two-entry output stage replaces the output register    SS into the merge FIFO's push select
The sequencer's ``SUB`` and ``UPDATE`` steps no        Review of the first full pass, four sequencer branches
longer wait for a free command bus, which follows a    unreachable and uncovered with no exclusion
finished block
A tile's accumulation block ends when the tile's mode  The top bench's ``abandoned_block`` cases: after a time-out
pins show correction or self-test, and ``CLEAR`` no    or a ring reset inside a block, a weight fetch waited for
longer waits for a free command bus                    rows and a new start for the fetch; then the coverage run,
                                                       ``CLEAR``'s wait uncovered (307 of 308 branches)
The return of an abandoned calibration does not wait   The top bench's ``fetch_at_timeout`` cases: a fetch that
for a weight access that waits for the bus while a     waited for the block when the time-out fired kept the
tile is busy                                           return, the block and the fetch waiting on each other,
                                                       ``busy`` high and every later row refused
====================================================== ============================================================

The outline follows from the placed design at the specification's 58% starting utilization.
The tile's cell area at the start, after the scan swap, is 6,007 um2, so its core is 10,357 um2, and the tile floorplan page derives the rest.
From the freeze on, these sizes are inputs of the flow and no longer follow the netlist.
The tile's floorplan stage writes its die and core as fixed numbers, and the top's outline follows from the tile's abstract.

=============================== ========================== ===============
Item                            Size                       Area
=============================== ========================== ===============
tile core                       144.234 x 71.820 um        10,359 um2
tile (abstract)                 146.394 x 73.980 um        10,830 um2
tile pitch and channel          150.912 um, 4.518 um
south strip (52 rows)           1,202.796 x 14.040 um      16,887 um2
tile row (274 rows)             1,202.796 x 73.980 um
north band (13 rows)            1,202.796 x 3.510 um       4,222 um2
die                             1,202.796 x 91.530 um      110,092 um2
=============================== ========================== ===============

The tile is 1.98 to 1, against the specification's 2 to 1.

Sign-off
--------

Release 1.3 is tile run 16 and top run 22 (``runs/release_10.rst``, 7817c34): the tile of release run 09, whose RTL and flow are unchanged, and a top rebuilt from synthesis in that run's clone on the sequencer change 536c233.
It is not a clean rebuild.
The sign-off command passed the top with its release bars (``ccal_top`` 30 checks) and in its recorded run (29 checks), and the tile again with its release bars (``ccal_tile`` 27 checks); the hand-off, the hand-off check and every project check passed, the faults check in a second run after a first that the loaded machine failed (``runs/release_10.rst``).

=================================== ===================================================================
Figure                              Release 1.3
=================================== ===================================================================
setup at SS, hold at FF             tile +14.9 / +4.9 ps, top +5.8 / +10.1 ps, flat +5.2 / +5.3 ps
clock, flat, every ``clk`` flop     512.5 ps insertion and 64.1 ps skew at SS
neighbours' clock, flat at FF       ``pix_data`` hold +10.8 ps, ``swap_ctl`` hold +12.4 ps
static IR                           tile 0.609% VDD, 0.533% VSS; top 1.260% VDD, 1.619% VSS; sum at
                                    the worst tile 15.07 mV on VSS, limit 16.8 mV, all at 1.0 times
                                    the self-test power
self-test power, over its window    45.69 mW a tile, 5.46 mW the top's own cells, 370.95 mW the block
cells                               41,682 a tile, 10,228 in the top at synthesis, 389,100 placed
                                    instances
=================================== ===================================================================

Release 1.2
~~~~~~~~~~~

Release 1.2 is release run 09 (``runs/release_09.rst``, 567d1e5): ``make release`` in a fresh clone with an empty build folder.
Its RTL has the hang that release 1.3 mends (a weight fetch that waited for an accumulation block when the time-out abandoned the calibration held off the return to correction).
The sign-off command passed both levels with its release bars (``ccal_tile`` 27 checks, ``ccal_top`` 30 checks), and every project check, the hand-off and the hand-off check passed.
The top's release run was ended by the kernel for lack of memory beside the checks of the sign-off results, and it passed when run again alone on the same databases.

=================================== ===================================================================
Figure                              Release run 09
=================================== ===================================================================
setup at SS, hold at FF             tile +14.9 / +4.9 ps, top +3.4 / +9.7 ps, flat +14.9 / +4.0 ps
clock, flat, every ``clk`` flop     525.1 ps insertion and 72.0 ps skew at SS
neighbours' clock, flat at FF       ``pix_data`` hold +9.9 ps, ``swap_ctl`` hold +12.5 ps
static IR                           tile 0.609% VDD, 0.533% VSS; top 1.26% VDD, 1.62% VSS; sum at the
                                    worst tile 15.07 mV on VSS, limit 16.8 mV, all at 1.0 times the
                                    self-test power
self-test power, over its window    45.69 mW a tile, 5.55 mW the top's own cells, 371.03 mW the block
cells                               41,682 a tile, 10,249 in the top at synthesis, 389,014 placed
                                    instances
clean rebuild with its judging      3 hours 50 minutes
=================================== ===================================================================

Release 1.1
~~~~~~~~~~~

Release 1.1 is release run 05 (``runs/release_05.rst``, 154284c): ``make release`` in a fresh clone with an empty build folder.
Its RTL has the abandoned-block fault that release 1.2 mends (a tile's accumulation block outlived an abandoned calibration and held off the weight window and the next start).
The sign-off command passed both levels with its release bars (``ccal_tile`` 27 checks, ``ccal_top`` 30 checks), and every project check, the hand-off and the hand-off check passed (``signoff: 17 passed, 0 failed``).

=================================== ===================================================================
Figure                              Release run 05
=================================== ===================================================================
setup at SS, hold at FF             tile +12.8 / +7.9 ps, top +18.3 / +10.0 ps, flat +11.3 / +1.7 ps
clock, flat, every ``clk`` flop     518.3 ps insertion and 85.0 ps skew at SS
neighbours' clock, flat at FF       ``pix_data`` hold +9.7 ps, ``swap_ctl`` hold +13.7 ps
static IR                           tile 0.576% VDD, 0.504% VSS; top 1.250% VDD, 1.607% VSS; sum at the
                                    worst tile 14.77 mV on VSS, limit 16.8 mV, all at 1.0 times the
                                    self-test power
self-test power, over its window    45.33 mW a tile, 5.31 mW the top's own cells, 367.94 mW the block
cells                               43,858 a tile, 19,044 in the top, 381,076 placed instances
clean rebuild with its judging      4 hours 36 minutes (build 2:47, judging 1:50)
=================================== ===================================================================

The flat hold margin at FF, +1.7 ps on ``raw_code[1680]`` into tile 3, is thin (README, "Open items").

Two candidates for 1.1 came before it.
Release run 03 (``runs/release_03.rst``, bf8dc4d) measured power over the self-test window, with 0.216 um M5 straps in the tile.
The tile signed off at its release bars with a drop of 0.576% at 45.33 mW, and the sum at the worst tile was 14.77 mV.
The top missed setup by 49.5 ps through a hold buffer of its ECO, and 1d72913 corrects the ECO.
Release run 04 (``runs/release_04.rst``, 3af7cd9) signed off both levels with the release bars (top setup +18.3 ps, hold +10.0 ps) in 3 hours 24 minutes, but the project's flat timing check missed hold at FF by 0.3 ps on ``raw_code[1680]`` into tile 3; the top's Vt stage now gives the raw inputs' port buffers their RVT twins for it (fb94c05), which release run 05 carries.

Release 1.0
~~~~~~~~~~~

Release run 02 (``runs/release_02.rst``) built both levels from a clean clone with ``make release``, started at 6304316 and brought to cbe68f9 before any stage that reads a file changed by cbe68f9 had started.
The sign-off command passed both levels with its release bars (``ccal_tile`` 27 checks, ``ccal_top`` 30 checks), and every project check, the hand-off and the hand-off check passed.

=================================== ===================================================================
Figure                              Release run 02
=================================== ===================================================================
setup at SS, hold at FF             tile +12.7 / +6.0 ps, top +3.4 / +8.8 ps, flat +3.1 / +4.5 ps
clock, flat, every ``clk`` flop     503.0 ps insertion and 76.4 ps skew at SS
neighbours' clock, flat at FF       ``pix_data`` hold +9.7 ps, ``swap_ctl`` hold +13.1 ps
static IR, sum at the worst tile    14.83 mV on VSS, limit 16.8 mV at 1.0 times the self-test power
self-test power                     41.53 mW a tile, 336.82 mW the block
cells                               43,800 a tile, 19,145 in the top, 380,713 placed instances
clean rebuild with its judging      5 hours 0 minutes (build 3:21, judging 1:39)
=================================== ===================================================================

Those IR and power figures average each level over its whole workload run.
Over the self-test window alone, release run 02's tile draws 45.29 mW and drops 0.714% against its 0.7% share (``runs/window_02.rst``), so release 1.0 does not meet requirement 8 at the self-test power.

Release run 01 (e299edd, ``runs/release_01.rst``) had signed off both levels as well, with the flat hold at FF of ``pix_data[88]`` 0.9 ps short.

48-column derivative
--------------------

The derivative (``ccal48_tile``, ``ccal48_top``) is the block at the planned 48 columns, so that eight blocks serve all 3,072 sensor columns.
It is built from the same RTL, with ``COLUMNS`` set to 48 by the build, and every switch between the two designs is a parameter of ``ccal_top_pkg`` whose 40-column value gives the release's netlist.

Timing budget
~~~~~~~~~~~~~

The tile is unchanged apart from its width, so its latency stays 4 cycles against the limit of 5.
The strip grows with the tiles, and the south pins of tiles 0 and 7 move from about 528 um to about 574 um from the centre, which costs 25 to 45 ps at SS.
In the released block the flat setup at SS from tile 7's serializer into the merge's output stage is 52.1 ps, and from its ``status_empty`` into the sequencer 55.3 ps.
The same RTL would keep only 7 to 30 ps on these paths, below the 50 ps that placement should leave for routing.

The top therefore registers the tiles' pixels, flags and status bits at the centre before any logic uses them.
The advance broadcast keeps its register stage under each tile, which the release already had and which the wire from the centre ends in, so it gets no second stage.
A path from a far tile then ends at a centre register with no logic in front of it, and the alignment check, the FIFO, the output stage and the sequencer work from those registers.
The block latency grows to 6 cycles: 4 in the tile, 1 in the centre register and 1 in the output stage.

The advance's round trip grows from 4 to 5 cycles, because an advance in the command register in cycle c now brings its beat to the merge in cycle c + 4.
The advance rule counts one cycle more, 6, and allows an advance while the beats held and those 6 advances are at most 10.
The merge holds up to 11 beats, 9 in the skid FIFO and 2 in the output stage, so the FIFO grows by the same cycle as the round trip.
Every arriving beat then finds a free place, and a row still leaves in 48 consecutive cycles when ``pix_ready`` stays high, with 1 beat held.
The sequencer's guards that wait for the status to reflect the command register (accept 5, swap 6, busy 5) grow by the centre register's cycle, and the weight read path keeps its 7 cycles and the fetch its 10.

Sizes and outline
~~~~~~~~~~~~~~~~~

The derivative's first synthesis gave 50,298 cells a tile, 3.8% above the plan's 48,465, with 7,341 flops and 384 clock gates.
Its cell area at the start, after the scan swap, is 7,335 um2, so the core at 58% is 12,647 um2, and the tile floorplan page derives a core of 159.354 x 79.380 um and a tile of 161.514 x 81.540 um.
The top's outline follows from the tile's abstract as in the release.

=============================== ========================== ===============
Item                            Size                       Area
=============================== ========================== ===============
tile core                       159.354 x 79.380 um        12,649 um2
tile (abstract)                 161.514 x 81.540 um        13,170 um2
tile pitch and channel          165.888 um, 4.374 um
south strip (52 rows)           1,322.730 x 14.040 um      18,571 um2
tile row (302 rows)             1,322.730 x 81.540 um
north band (13 rows)            1,322.730 x 3.510 um       4,643 um2
die                             1,322.730 x 99.090 um      131,069 um2
=============================== ========================== ===============

The die is 1% wider than the plan's 1,310 um, because the tile is 161.5 um wide instead of 159 um.
The bump grid at 50 um then holds 27 bumps in each of two rows, 27 for each rail, against the 26 that the plan counted.

Clock
~~~~~

The trunk is built as in the release, with one more repeater on each branch from the middle to a quarter point.
The release's tile pins were within 1.5 ps of each other on placement estimates but 26 ps apart on the routed trunk (tile 3 the latest), so the derivative's first routed ECO round balances the pins by Vt: each buffer that serves one tile alone may take a faster or slower Vt of the same footprint, which changes no wire, until the pins lie within 6 ps at SS.
On release run 05's routed top the same step takes the spread from 26.1 ps to 5.6 ps with 8 swaps.
The tile's own flow repairs hold on the raw inputs against a minimum input delay of -20 ps: up to 10 ps for the latest tile pin over the mean, the 5 ps that the flat block is to keep, and 5 ps that a tile loses when it is timed flat.

The derivative's clock buffers are SLVT, in the tile's tree and in the top's trunk (``CLOCK_TREE_VT`` of ``flow/blocks/ccal48.mk``).
With LVT the first pass's latest register sat at 599.8 ps after the block pin at SS against 600 ps: the trunk took 300 to 316 ps to the tile pins and the tile's own tree up to 290 ps.
With SLVT the tile's registers sit 221 to 250 ps after its pin at the tree stage, and the top's trunk reaches the tile pins at 279.4 to 281.6 ps at the tree stage, about 530 ps to the latest register.
A faster clock buffer leaks more: the second pass's final tile has 1,650 SLVT clock buffers (1,257 of them ``BUFx16f`` behind the 384 clock gates), 3% of its 54,086 cells, counted in its final netlist.

The top's own clock takes the same Vt in every buffer: trunk, sector drivers, leaf trees and the delay stages that balance them to the tile pins.
With an SLVT trunk and LVT sector trees, the top's registers, balanced to the tiles at SS, ran about 60 ps ahead of the tiles' registers at FF on the fourth tile's top, and every tile's raw inputs missed hold at its pins before repair.
The tile pins take the delay stages of their mean shortfall together, so that they keep the trunk's balance among themselves (278.6 to 281.0 ps at the tree stage of the fourth tile's top).

The tile's register sinks are clustered within 15 um (the release: 30 um).
At 30 um the tree for the ungated registers had 23 leaf clusters and stopped after one level of branching, so each of its two branch buffers drove about 250 um of unbuffered wire to 11 and 15 leaf buffers, and the far leaves' registers, among them the command registers at the tile's inputs, sat up to 65 ps after the mean of the port registers (limit 50 ps, ``runs/ccal48_port_skew.rst``).
At 15 um it has 41 clusters and branches twice, and the port registers lie within 27 ps of their mean at every corner (tile run 04).

Port budget reference
~~~~~~~~~~~~~~~~~~~~~

Requirement 4 balances the capture strip and the output interface block to 600 ps of insertion and holds every flop of the block within 600 ps and a skew of 100 ps.
The block's budgets (requirement 3) are the time that the neighbours and the wires between take, so they count from the clock edge as it reaches the registers at the block's ports.
The pixel, ready and ring ports end at the top's own registers in the south strip, and the raw-code and swap ports cross the top into the tiles' pins, whose registers the top sees through the tiles' timing models.
Every budget of the block therefore counts from the mean clock arrival at the top's own registers: the register nearest that mean at each corner, which ``at_mean_arrival`` picks when the tiles are macros, as in the top's flow and its sign-off run.
The neighbours' clock at 600 ps is judged beside it (``make check-neighbour-top`` and the hand-off check), and the skew limit keeps the tiles' registers within 100 ps of the top's.

The flat checks (flat timing, clock tree, the flat part of the hand-off check) hold every register of the block, the tiles' among them, and the register nearest the mean over all of them is a tile register, clocked a little before the top's reference (6.7 ps at SS and 12.6 ps at FF on the second pass, by the slack that changed).
They read the reference registers from the top's sign-off constraints of the same mode and corner and count from those, so all three count from one register.
The hand-off SDC writes the same budgets as delays against the ideal clock edge, with the arrival at that register added, since it is generated on the top's netlist with the tiles' timing models.
On the second pass's sign-off results, the flat setup at SS went from -2.4 to +4.3 ps (``pix_data[38]``) and the flat hold at FF from -10.6 to +2.0 ps (``pix_ready``) with this reference (``runs/ccal48_flat_reference.rst``).
The released 40-column block's constraints keep the flat mean in its flat checks, as released.

Wide broadcasts
~~~~~~~~~~~~~~~

The tile's decoded broadcasts that reach every column (the capture select, and the group selects of the weight update) have up to 579 loads across the whole 159 um row.
The placer's slew repair strings such a net along the row as a chain of buffers, ten in series on the first pass, about 300 ps at SS, which took the capture select's path from ``ctl_mode`` 4.3 ps below zero at global route.
The derivative's tree stage therefore rebuilds every gate-driven net whose buffer tree reaches at least 250 pins over at least 100 um as a balanced tree of three levels (``flow/ccal_tile/wide_trees.tcl``): leaf buffers of about 24 pins clustered by position, middle buffers of about 6 leaves, and a root at the driver.
On the second pass three nets were rebuilt (579, 288 and 288 pins), and the tile's setup at global route went from -4.3 ps to +46.3 ps.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at the commit that introduced this section, with the outline of "Sizes and outline" above, which the tile's floorplan stage writes as fixed numbers (tile 161.514 x 81.540 um, core 159.354 x 79.380 um) and from which the top's die follows (1,322.730 x 99.090 um, 131,069 um2).
From here on a change to the derivative's RTL needs a reason from a report, a review item or a failing test, named in its commit message, and its line and branch coverage at both levels is part of ``make ci``.

The second full pass (tile run 02, top run 03) called for no RTL change.
Its misses lie in the flow: the tile's M7 supply straps over the deck's maximum width, the raw inputs' setup against the capture strip's clock, which the tile's flow counted from the block's mean arrival, the tile's port-register skew 1 to 4 ps over 50 ps, one slew miss that the tile's routed repair did not reach, and two top port paths of the flat check.
The ``ctl_mode`` path into the capture registers, open after the first pass, met at +46.3 ps at global route once the flow built balanced trees for the wide broadcasts, so its RTL stays as it is.
The third and fourth passes (tile runs 03 and 04, top runs 04 and 05) called for no RTL change either: their misses, the port-register skew, the raw inputs against the capture strip, the flat checks' reference, the top's clock Vt and the tile-pin balance, were all mended in the flow.
The derivative takes the release's fifth and sixth changes after freeze (the end of an abandoned calibration's block, and the return that does not wait for a weight access behind that block, under "RTL freeze and outline"), since both designs share the RTL.
