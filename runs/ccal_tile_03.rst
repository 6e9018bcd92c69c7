Tile run 03: clock tree and repair on the placed tile
=====================================================

The placed tile of run 02 was stitched into eight scan chains of 767 flops and given its clock tree, then repaired at SS and FF with the port budgets read against the built tree.

The tree builder stopped when the fast library was loaded beside the slow one::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx8_ASAP7_75t_R.

The tree is therefore built with the slow library alone, and the repair that follows loads both.
With the clock wires estimated on M5, the tree came out at 226 to 255 ps of insertion at SS (mean 235 ps, midway between early and late), 28 ps of spread and 36 ps of clock-pin slew at TT.
The builder put four ``BUFx16f`` delay buffers ahead of the 296 free-running flops to match the branches behind the 320 clock gates.

Before repair, 716 endpoints missed hold by up to 33 ps.
506 of them are flops fed from input ports, whose minimum delay of 0 counts from the mean clock arrival while their own clock arrives up to 20 ps later, and the 5% derates widen that at SS::

   Startpoint: ctl_toggle (input port clocked by clk)
   Endpoint: u_command.toggle$_DFF_P_
                            -32.88   slack (VIOLATED)

The other 210 are shift paths between neighbouring flops behind different clock gates.
With the platform's list of barred cells, which takes out the kit's ``HB*xp67`` hold buffers, the repair needed 4,059 plain buffers and took the tile to 65%.
With the hold buffers freed in the flow's sessions after the tree, it needed 1,766::

   [INFO RSZ-0046] Found 1779 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1766 hold buffers.
   worst slack max 89.09
   worst slack min 9.71
   Design area 6621 um^2 64% utilization.

=================================== ================ ================
Figure                              HB cells barred  HB cells freed
=================================== ================ ================
hold buffers                        4,059            1,766
cell area (um2)                     6,734            6,621
utilization                         65%              64%
WNS at SS, placement estimate (ps)  +105.8           +89.1
worst hold (ps), margin 10 or 15    +14.1            +9.7
=================================== ================ ================

The first repair used a hold margin of 15 ps and the second 10 ps, which also lowered the count.
Timing here rests on placement estimates, and the routed figures are in run 04.
