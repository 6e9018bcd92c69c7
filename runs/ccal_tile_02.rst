Tile run 02: placement at 40 columns
====================================

The tile was taken through the scan-flop swap, the outline, pins, taps, the power grid and timing-driven placement at 40 columns (``make place-tile``).
The outline is derived from the scanned netlist's cell area at 58%: 6,007 um2 of cells give a core of 144.234 x 71.82 um (2.0:1) and a die of 146.394 x 73.98 um.

::

   [INFO FLW-0020] cell area 6007.1 um2, core 144.234 x 71.820 um, die 146.394 x 73.980 um, utilization 58.0%
   worst slack max 162.58
   tns max 0.00
   Design area 5987 um^2 58% utilization.

Timing is at SS with 5% derates, 30 ps of setup uncertainty and an ideal clock.
The worst path is the serializer's column select, which drives the 40-to-1 pixel multiplexer through 8 cells in 783 ps.
A trial global route (not part of the flow) had no overflow and 35% usage, with WNS +130.8 ps.

============================ ============ ============
Figure                       48 columns   40 columns
============================ ============ ============
core (um)                    159.8 x 80.5 144.2 x 71.8
WNS at SS, placed (ps)       +101.5       +162.6
TNS (ps)                     0            0
hold, ideal clock (ps)                    +7.8
SLVT share                                13.8%
============================ ============ ============

The early sign-off run on the placed tile passes its constraint, exception and tap checks.
Not checked: the clock tree, routing and anything that needs them.
