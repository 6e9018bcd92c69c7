Release unchanged by the derivative
===================================

The 48-column derivative shares the release's RTL and flow, so every shared file that changed for it was checked against release run 05 (commit 154284c, its build kept from the clean clone).
The RTL switches on ``CCAL48`` and on ``COLUMNS``, and the flow takes the block's names and settings from ``flow/blocks/ccal.mk``, whose values are the release's: raw-input hold margin 0, trunk balance 0.
For each changed stage we ran the stage again on the release's own input database, with the release's thread count, and compared its output with the release's file.

Synthesis
---------

``make TILE_BUILD=build/prove40/synth2/ccal_tile .../1_synth.v`` and the same for the top, with the release's tile views, on the RTL of 348e6ba:

============ ====================================== ==============================================
Level        ``1_synth.odb`` against the release's   ``1_synth.v`` against the release's
============ ====================================== ==============================================
ccal_tile    equal, byte for byte                   equal without Yosys ``src`` attributes
ccal_top     equal, byte for byte                   equal without Yosys ``src`` attributes
============ ====================================== ==============================================

The ``src`` attributes carry the RTL files' line numbers, which the defines at the head of ``rtl/ccal_tile.sv`` and ``rtl/ccal_top.sv`` moved, and they do not reach the database.

Tile stages
-----------

Every Tcl stage of the tile whose script or sourced setup changed (the SDC is named by ``TILE_NAME``, the outline comes from a table, the raw-input hold margin is 0), run from the release's input database:

=================== =================================================================
Stage               Output against release run 05
=================== =================================================================
2_2_outline         equal
3_1_global          equal
3_place             equal
4_1_chains          equal
4_2_tree            equal
4_cts               equal
5_1_grt             database differs, log equal line for line apart from times and paths
6_1_eco             equal
6_2_vt              equal
6_final             database, DEF and netlist equal; SPEF equal apart from its ``*DATE`` line
timing views        slow, typ and fast Liberty equal
2_floorplan         equal, with the M7 strap width read from ``TILE_M7_STRAP`` (release: 0.544 um)
=================== =================================================================

The global route stage is not repeatable byte for byte even with the release's own scripts: run again from 154284c on the same input it also gave a third database, different from both.
All three logs read the same (43,919 nets routed, 124 buffers, 4 hold buffers, setup +32.77 ps, hold +5.43 ps, 6,679 um2), and the stages after it, run from the release's files, give the release's databases, so the route was not repeated.

Top stages
----------

The top's stages read the tile's cell name from ``TILE_NAME``, write the bump file of ``TOP_NAME``, and the first ECO round holds the trunk balance, which the release's setting of 0 leaves out.

=================== =================================================================
Stage               Output against release run 05
=================== =================================================================
2_1_floorplan       equal
2_2_macro_place     equal
2_3_pins            equal
2_4_taps            equal
2_5_pdn             equal, and ``signoff/ccal_top_bumps.toml`` unchanged
3_place             database differs; DEF (without its date), netlist and log equal
4_1_scan            equal
4_2_tree            equal
4_cts               equal
5_1_grt             database differs, log equal line for line apart from times and paths
5_3_vt              equal
5_4_fill            equal
6_final             database, DEF and netlist equal; SPEF equal apart from its ``*DATE`` line
=================== =================================================================

The placement and global route databases differ in the same way as the tile's global route: their contents as written out (DEF, netlist) and every line of their logs are the release's, and the stages after them, run from the release's files, give the release's databases.

Not run in this record: the top's detailed route and its two ECO rounds (``route.tcl`` and ``eco.tcl``), each about 20 minutes on twelve threads, and the GDS streams.
The detailed route's script is unchanged and reads the changed setup only for names; the ECO rounds hold the trunk balance, which the release's setting of 0 skips before any command that changes the database.
The 40-column design is therefore shown unchanged up to these three routing stages, and they stay to be shown by a rebuild before its next release.

Second pass of the derivative
-----------------------------

The derivative's second pass changed shared scripts again: the tile's tree and repair stages (SLVT clock buffers from
``CLOCK_TREE_VT``, wide broadcast trees from ``TILE_WIDE_TREES``), the top's trunk (its master's Vt from ``CLOCK_TREE_VT``), the
top's Vt stage (a hold step for endpoints under 5 ps) and the tile's ECO (a hold step behind RVT drivers, and the routed repair
behind ``TILE_ECO_ROUTE``). Each changed stage was run again with ``flow/blocks/ccal.mk``'s settings (``CLOCK_TREE_VT`` L,
``TILE_WIDE_TREES`` empty, ``TILE_ECO_ROUTE`` 1) from release run 05's own input database:

=================== =================== ============================================================
Stage               Script commit       Output against release run 05
=================== =================== ============================================================
tile 4_2_tree       8fb6f66             equal, byte for byte
tile 4_cts          8fb6f66             equal, byte for byte
top 4_2_tree        8fb6f66             equal, byte for byte
top 5_3_vt          5a5c107             equal, byte for byte; ``0 drivers on hold paths under 5 ps made one Vt slower``
tile 6_1_eco        bfbc80d             equal, byte for byte; ``FLW-0071 no wire changes``, ``0 cells further back``
=================== =================== ============================================================

The tile's ECO on the release's routed tile ends its Vt loop with +7.9 ps of hold, so the new step, which runs only on pins
below zero, does nothing, and the route it guards is never reached.

The release bars with the derivative's pending rows
---------------------------------------------------

``signoff run signoff/ccal_tile.toml --release`` ran in a checkout of the released commit 154284c on release run 05's build
folder, with ``runs/signoff.csv`` and ``signoff/pending`` of commit 7e8f135 (four ``ccal48_tile`` rows) and the derivative's
limits files beside the release's:

::

   signoff 1.6d: ccal_tile (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ccal_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/ccal_top.toml --release`` ran the same way at the end of the derivative's second pass, with
``signoff/pending`` of commit e02c373 (all nine derivative rows, the project checks' among them):

::

   signoff 1.6d: ccal_top (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ccal_top: 31 passed; not applicable: frozen, antenna, rebuilt

The derivative's rows are keyed by its own level names and do not reach the release's levels.

After the second pass
---------------------

Commit 4eb3133 gives the M7 straps a pitch setting and adds a raw-input setup margin to the tile's timing sessions. With the
release's settings (``0.544 0.128 10.8``), ``pdn.tcl`` run on release run 05's ``2_4_taps.odb`` gives its ``2_floorplan.odb`` byte
for byte. The margin's branch is skipped at the release's value of 0 in ``timing_setup.tcl`` and ``clocked_setup.tcl``; the stages
that source them were not rebuilt for this record.

After the derivative's closure changes (commit 9c45ccd)
-------------------------------------------------------

The shared scripts changed again: the tile's tree takes its register clusters from ``TILE_CTS_SINK_CLUSTER`` (the release: 20
registers, 30 um), the tile ECO walks hold paths under ``TILE_ECO_HOLD_FLOOR`` (the release: 0), the top's tree takes every clock
buffer's Vt from ``CLOCK_TREE_VT`` (the release: LVT, as its cells were) and gives the tile pins the delay stages of their mean
shortfall, and the top's ECO discards a round whose routing stays dirty. Each changed stage was run again at commit 9c45ccd on
release run 05's input database, with the release's settings and thread counts, in a separate checkout:

================ ================================================================================================
Stage            Output against release run 05
================ ================================================================================================
tile 4_2_tree    equal, byte for byte
tile 6_1_eco     equal, byte for byte (routed slack 12.8 ps setup, 7.9 ps hold, 2 hold drivers one Vt slower)
top 4_2_tree     equal, byte for byte (33, 2 and 0 delay buffers in the three rounds; tile pins 299.1 to 300.6 ps)
================ ================================================================================================

The top's ECO rounds were not run again: their new branch runs only when a round's routing stays dirty, which release run 05's
rounds did not. The flat checks now read the top's sign-off constraints for the reference registers, which the release's SDCs do
not use; ``make check-flat-timing BLOCK=ccal`` was not run again.

``signoff run signoff/ccal_tile.toml --release`` at commit ae6e068 (a separate checkout whose build folder is release run 05's, so
its ``lock`` group reads N/A) with the derivative's pending rows present::

   SIGNOFF PASS ccal_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top's ``--release`` run was not repeated after these changes.
