Top run 07: the first whole sign-off run of the top
===================================================

The top of run 06 (the views of tile run 04) was taken on from its detailed route to GDS, and the sign-off command was run on it whole.
It was a trial, to find the top's own failures while the tile was routed again, so its figures are not the block's.

Two stages failed on the way.
The timing ECO changed one cell (a pin swap on the merge's FIFO gate enable), but five violations between two long strip nets on M4 stayed through every iteration, and again after both nets lost their wires::

   violation type: Short
     srcs: net:u_merge/net7339 net:net6973
     bbox = (686.2930, 11.6640) - (686.3870, 11.6880) on Layer M4
   [INFO FLW-0099] round 2: 5 violations, 2 nets routed again

With every net's wires removed and their guides kept, the detailed route ended clean in 24 minutes, so the ECO now does that when the violations' own nets are not enough.
The fill stage stopped on ``[ERROR DPL-0050] No fillers found for RVTN``, because it offered LVT fillers only, and the top's repairs use RVT and SLVT cells.

The sign-off run passed 21 checks and failed these:

=========== ======================================================================= ==========================================
Check       Finding                                                                 Change for the next run
=========== ======================================================================= ==========================================
ir          6.74% on VDD and 4.39% on VSS (limit 1.7%), on the two top rows of the   three rows cut next to the tiles, so that
            strip, whose rails lie in the tiles' grid halo and are fed only from     every remaining rail has its vias
            the channels
slack       setup -16.4 ps at SS, tile 7's ``pixel_start`` to the merge's FIFO       a buffer under each tile output
            gate enable; the tile pin drove 34 fF of wire with 168 ps of slew
electrical  slew at SS on 16 pins, worst 410 ps (limit 320)                          the ECO repairs slew and capacitance too
clocks      clock pin slew 63 ps at TT on 4 gated registers (limit 60)               leaf trees built to 50 ps at SS
equiv, rtl  the tiles' scan inputs differ, since the lock-up latches ahead of them   the inputs are held at 0 in ``[[inserted]]``,
            have no partner                                                          since a tile reads them only in shift
rtl         29 sequencer registers differ, since synthesis recoded its two state     ``fsm_encoding = "none"`` on both
            machines one-hot                                                         registers
=========== ======================================================================= ==========================================

With the tile scan inputs held, ``--only equiv`` passed on the same layout.
