Top run 02: first routing, stuck at 128 violations
=================================================

The scan chains and the clock trunk were built on the placed top (``4_1_scan`` and ``4_2_tree``), and the tree database went through global and detailed routing without timing repair, to find out early whether the strip routes.
The tile views were still those of the placed tile.

The global route had no overflow (10% of the resources in use), but detailed routing stopped improving at about 130 violations from the eighth iteration on, and the run was stopped at the fifteenth::

   [INFO DRT-0199]   Number of violations = 129.
   [INFO DRT-0195] Start 15th optimization iteration.

====================================== ===== ===========================================================
Violation                              Count Where
====================================== ===== ===========================================================
Rect Only, M5                          48    clock trunk nets, at every turn and via
Short and Metal Spacing, M3 to M5      74    tile south pins, against the tile's obstruction and VSS
End of line                            5     the same pins
====================================== ===== ===========================================================

The trunk nets had a non-default rule of twice the width and twice the spacing, and the wide M5 pieces broke the deck's rectangle-only rule wherever they met a via.
The tile's abstract blocks M1 to M7 over its whole area, right up to the south pins, so a pin can only be reached straight down on M5 from outside the tile.
The top's M5 straps ended 0.1 um short of the tile edge, and where a strap stood under a pin column the router had no clean way in and dropped vias into the tile's blockage instead.
The trunk wire that ends on a tile clock pin had the doubled spacing as well, which it cannot keep next to the blockage.

Fixes, in the power and tree stages:

- the tile macro grid has a halo of two rows (0.54 um), so the M5 straps stop well below the tile pins;
- the trunk rule has twice the spacing and the default width, and the nets that end on a tile pin keep the default rule.

The tile's placed view has no clock tree, so its clock pin loads the trunk with 835 fF and its arcs see a 2 ns clock slew.
The tree therefore reached the tile pins at 2.1 ns and the balance added 635 delay buffers to hold the top's registers with them, which says nothing about the real tree.
It did show that the balance converges (groups within 17 ps of their target after the driver sizing).
