Top run 03: routing with the grid halo and the narrower trunk rule
==================================================================

Run 02 again from placement, with the two-row halo around the tiles in the power grid and a trunk rule of twice the spacing alone.
Detailed routing came down to zero violations at the fifteenth iteration, in 26 minutes on four threads::

   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

================================ ============ ============
Figure                           Run 02       Run 03
================================ ============ ============
global route overflow            0            0
violations after iteration 15    129          0
signal wire length (um)                       210,240
================================ ============ ============

Sign-off's placement, structure, macro and routing checks passed on this database (``--only``, on a configuration of its own under ``build/``).
Two other checks failed and were mended:

- grid: 2,232 supply pins of the trunk, tree and delay buffers were on no net, because the tree stage added cells after the last ``global_connect``; every stage that adds cells now runs it before writing its database;
- crossings: the drafts matched the specification's structures (two reset pins, three handshake toggles into two-flop synchronizers, the request word and the status snapshot behind clock gates), and each now has a ``[[crossing]]`` entry with its reason.

The 64 crossings that remain come from the tile's ``scan_out`` pins, which have no timing arc in the placed tile's view because its chains were not stitched yet.
Timing was not judged, since the placed tile's view makes the clock meaningless (run 02).
