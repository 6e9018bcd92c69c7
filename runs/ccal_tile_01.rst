Tile run 01: first synthesis at 48 columns
==========================================

The first ORFS synthesis of the tile at the planned 48 columns (ASAP7, LVT first, SS libraries, the stock adder map off) gave far more cells than the plan's 27,000.

::

   48465 6.64E+03 cells
   Chip area for module '\ccal_tile': 6643.347840
     of which used for sequential elements: 2118.474000 (31.89%)

About 1,000 cells serve each column: its own six-addend carry-save stage (about 290 cells), two prefix adders (about 160), the weight muxes for write, update and complement, and 150 flops.
The area, 6,643 um2, is close to the architecture's corrected estimate of 5,500 to 6,500 um2, so the count is high because the cells are small, not because the logic is larger than planned.

No accepted column count reaches 27,000, so ``COLUMNS`` was set to 40, the lowest accepted value, and the planned sizes were corrected in the specification rather than padded or cut.

======================== ============== ==============
Figure                   48 columns     40 columns
======================== ============== ==============
cells                    48,465         40,859
cell area (um2)          6,643          5,560
flops                    about 7,300    6,136
======================== ============== ==============

Not checked in this run: timing (synthesis only).
