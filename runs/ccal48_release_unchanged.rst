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
