Top run 04: the tree against a tile with its own tree
=====================================================

The placed tile's view has no tree, so its clock pin loads the trunk with 835 fF, and run 03 could not judge the clock.
This run used views written, with the tile's own view script, from the tile's database after its clock tree and global route, which give the tile's insertion as 188 to 227 ps at SS and a clock pin of 11 fF.
The top went from synthesis to global route (``build/ccal_top/trial``).

The first tree put the tile pins at 381 ps and the top's registers at 598 ps, so the tile's registers reached 610 ps against the 600 ps limit::

   [INFO FLW-0082] balanced: target 597.8 ps, tile pins 379.6 to 383.0 ps, groups 578.8 to 598.6 ps

Three things made it slow.
Repeaters every 100 um gave eight buffers on every path, the last trunk buffer drove 82 um of wire straight into the tile pin (40 ps, and 122 ps of slew at SS), and the gated registers, behind a tree to their gates and another behind each gate, came later than everything else, so the balance delayed the tile pins by one more buffer to meet them.
The clock wires were also estimated on M5, while a trunk along the strip routes on M6 with 60% of M5's resistance.

The trunk now has repeaters at most 155 um apart and one buffer right under each tile pin, six buffers in all, clock nets route on M5 to M7 and are estimated on M6, and a sector's clock gates hang straight on a ``BUFx16f`` in the middle of them.

The worst setup paths were the merge's clock gate enables, from the flags of tile 7 over 500 um.
At global route the flags' wires went onto M2 to M4 and took 360 ps.
A global route that takes the most critical tenth of the nets first and keeps them on low-resistance layers (``-resistance_aware -critical_nets_percentage 10``) cut that to 177 ps.

================================ ============ ============
Figure (SS)                      First tree   Now
================================ ============ ============
tile clock pins (ps)             381          301
top registers (ps)               579 to 599   496 to 511
all registers (ps)               450 to 621   466 to 531
worst slack after the tree (ps)  -145         -137
worst slack at global route (ps) -242         -4.7
clock gate pin slew (ps)                      39
================================ ============ ============

The last two rows of the right column are from run 05, which also tried two other ways of freeing the enables.
