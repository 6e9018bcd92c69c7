Derivative tile run 03: third pass, with narrower M7 straps and the raw inputs' setup against the capture strip's clock
======================================================================================================================

``make BLOCK=ccal48 tile`` in a clean build folder (synthesis onwards), with the flow of commit 4eb3133, took the tile to its final
database, GDS and views, and ``signoff run signoff/ccal48_tile.toml`` judged it. It ran in a second checkout of the project, so
the run's ``lock`` group reads N/A (no ``../shared`` beside that checkout); the pending list of the run was that of commit 7e8f135.
The stages up to global route ran at low priority beside the second pass's project checks, the detailed route beside the last of
them.

What changed since run 02
-------------------------

- M7 supply straps: 44 straps of 0.544 um a rail at a 3.6 um pitch, where run 02 had 15 of 1.6 um (``TILE_M7_STRAP``).
- The tile's timing sessions set the raw inputs' maximum input delay 125 ps later than the budget (``TILE_RAW_SETUP_MARGIN``), the
  capture strip's clock at 600 ps less the block's mean arrival of 475.2 ps in top run 03.

Stages
------

=============== ============ =========== ========== ==============================================
Stage           Setup (SS)   Hold (FF)   Area um2   Note
=============== ============ =========== ========== ==============================================
placed          +193.5 ps                7,330      run 02: +160.4 ps
tree and repair +73.9 ps     +9.8 ps     8,137      1,444 hold buffers; run 02: +63.2 / +9.7
global route    +58.2 ps     +5.2 ps     8,213      no overflow (M2 67%); run 02: +46.3 / +5.3
routed, ECO     -8.2 ps      +5.4 ps                0 routing violations; 4 hold swaps kept for setup
Vt stage, final +31.2 ps     +5.4 ps     8,213      10 drivers near the slew limit to SLVT; 0 pins over
=============== ============ =========== ========== ==============================================

The flow's setup figures include the 125 ps raw-input margin. The detailed route took 1 h 17 min (peak 21.9 GB).

Sign-off run
------------

::

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row ccal48_tile:electrical:slew/*: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/rule/M7.W.2: nothing fails under the pending row ccal48_tile:drc:rule/M7.W.2: remove the row
           fail port_skew/func/SS/clk: 0.064241 ns (at most 0.05), u_command.update_code[7]$_DFF_P_/CLK at 0.3028, mean 0.2385; 15 of 744 port registers over
           fail port_skew/func/TT/clk: 0.063105 ns (at most 0.05), ...
           fail port_skew/func/FF/clk: 0.06323 ns (at most 0.05), ...
   SIGNOFF FAIL ccal48_tile (not signed off): 23 passed; failed: drc, electrical; open: clocks, record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

So the M7 width markers and the slew miss are gone, and their two pending rows are removed with this record; the only failures of
the run were those two rows. The port skew grew from 51.1 to 64.2 ps at SS (15 registers over, against 2 in run 02) and stays
open; the clock paths of the late port registers were not read. Every other group passed, slack among them.

The top has not been built on this tile yet, so the raw inputs' margin has not been judged by the top's neighbour timing.

.. image:: ccal48_tile_03_final.png
