Top run 01: placement with the 40-column tile views
===================================================

The top was synthesized with the tile as a Liberty black box and placed on its strip (``make place-top``): eight tiles on a 150.912 um pitch with 4.5 um channels, a 3.5 um north band with one buffer for each of the 3,912 north ports, and a 14 um south strip.

.. image:: ccal_top_place.png

::

   worst slack max 32.26
   tns max 0.00

Timing is at SS with 5% derates and an ideal clock.
The worst paths run from the valid and start flags of tiles 0 and 7, over about 500 um of wire, into the merge's FIFO count and alignment check.
They missed by 34 ps until setup repair upsized the gates, so they have little room once the clock tree adds skew.
Registering the tile flags at the centre, or splitting the alignment check over two cycles, would give them a full cycle of wire.

The global route had no overflow; at the busiest cut, between tiles 2 and 3, 151 nets cross, using 63 of 293 M4 tracks and 34 of 220 M6 tracks.

==================================== ==============
Figure                               Value
==================================== ==============
die (um)                             1,202.8 x 91.5
WNS at SS, placed (ps)               +32.3
instances (8 tiles counted as 8)     14,763
bumps                                48
==================================== ==============

Not checked: the clock trunk, routing, IR drop with the real workload.
