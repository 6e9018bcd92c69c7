Top run 09: a 60 ps setup margin at global route
================================================

In run 08 the worst path lost 56 ps between global route (+18.5 ps) and detailed route (-37.4 ps), on the long flag wires to the merge.
The global route's setup repair now keeps a margin of 60 ps, and the top was built again to its ECO with the final tile views (before the tile's Vt stage).

=================================== ============== ===============
Stage (SS, scan_en held)            Run 08         Run 09
=================================== ============== ===============
global route, setup                 +18.5 ps       +44.6 ps
detailed route, setup               -37.4 ps       +16.4 ps
detailed route, hold                -3.2 ps        +1.4 ps
after the ECO, setup                -39.9 ps       +1.9 ps
after the ECO, hold                 +4.3 ps        -4.1 ps
=================================== ============== ===============

The ECO repaired 11 slew and capacitance misses (26 buffers) and 8 hold endpoints, and routed 119 nets again, after which hold read -4.1 ps on the extracted routes.
The new Vt stage (``eco_vt.tcl``) then swapped 5 drivers to SLVT, and 4 data pins stayed over 320 ps at SS::

   [INFO FLW-0111] 5 drivers of nets near the slew limits, 5 swapped to SLVT
   [INFO FLW-0113] after the swap: setup 1.9 ps, hold -4.1 ps, 4 data pins over 320 ps at SS

The run was stopped there, before fill and GDS, because a rebuild of the same stages from a changed view would not have reached sign-off in this session.
It was not signed off, and the block's figures stay those of run 08.
Its database is not kept, and the committed flow rebuilds it.
