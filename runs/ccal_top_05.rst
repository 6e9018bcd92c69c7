Top run 05: clock gates closer to their registers
=================================================

A clock gate sees the clock ahead of its registers by the depth of the tree behind it, about 140 ps here, and its enable has that much less of the cycle.
After the tree of run 04 the enables of the merge's eight FIFO gates and its output gate missed by up to 145 ps::

   Endpoint: u_merge/u_fifo/g_entry[3].u_gate/u_icg (rising clock gating-check end-point clocked by clk)
   -144.5   slack (VIOLATED)

Two structures were tried in the tree stage, both on the same views as run 04.

Each gate was cloned (``ICGx2``) until every copy drove 16 registers straight.
The copies' clock did come later, but an ``ICGx2`` took 75 ps and 107 ps of slew into 16 registers, and the enable now had to reach seven copies spread over the FIFO, through three more buffers.
The worst slack after the tree got worse, -186.5 ps.

Each gate was made an ``ICGx5`` driving one ``BUFx12f`` for every 24 of its registers.
The clusters of one FIFO entry lie 100 um apart, so the gate drove long wires and the gated registers spread from 502 to 620 ps.

Both were dropped.
The builder's trees behind the gates stay, the gates hang straight on a ``BUFx16f``, and the resistance-aware global route does the rest:

================================ ============ ============ ============
Figure (SS)                      Clones       Leaf buffers Kept
================================ ============ ============ ============
worst slack after the tree (ps)  -186.5                    -137.1
gated registers (ps)             471 to 554   502 to 620   466 to 531
worst slack at global route (ps)                           -4.7
hold at global route, FF (ps)                              +10.2
================================ ============ ============ ============

The run was stopped in detailed routing when the routed tile's views came, since every stage reads them.
