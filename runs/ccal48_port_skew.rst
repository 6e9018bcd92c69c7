Derivative tile: port-register skew of the third pass, its cause and the tree's fix
===================================================================================

The sign-off run of tile run 03 (``runs/ccal48_tile_03.rst``) failed the port-register skew at every corner::

   fail port_skew/func/SS/clk: 0.064241 ns (at most 0.05), u_command.update_code[7]$_DFF_P_/CLK at 0.3028, mean 0.2385; 15 of 744 port registers over
   fail port_skew/func/TT/clk: 0.063105 ns (at most 0.05), u_command.update_code[7]$_DFF_P_/CLK at 0.2467, mean 0.1836; 15 of 744 port registers over
   fail port_skew/func/FF/clk: 0.06323 ns (at most 0.05), u_command.update_code[7]$_DFF_P_/CLK at 0.2182, mean 0.155; 15 of 744 port registers over

Reading the clock paths
-----------------------

``scripts/port_register_clocks.tcl`` lists each port register (the flops that a port reaches through logic alone, clock gates
left out) with its clock arrival and the buffers back to the clock port. On run 03's final database with the flow's SPEF at SS it
finds the same 744 registers, with a mean of 257.9 ps and the latest, ``u_command.update_code[7]``, 65.6 ps after it (sign-off's
own extraction reads 64.2 ps). No register is early: the earliest is 18.9 ps before the mean.

- 589 of the port registers are the columns' capture registers behind their clock gates, at 239 to 268 ps.
- 155 sit on the tree that the tree builder makes for the ungated registers (``clk_regs``: five delay buffers, then
  ``clkbuf_regs_0_clk``, ``clkbuf_0_clk_regs`` and two branch buffers, then leaf buffers). All 15 late registers are there, behind
  five leaf buffers of one branch buffer:

  ====================== ================ ============ ============ ================
  Leaf buffer            Place (um)       Input (ps)   Input slew   Output (ps)
  ====================== ================ ============ ============ ================
  clkbuf_leaf_17         69.2, 17.0       212.7        66.0         253.5
  clkbuf_leaf_0          26.6, 32.4       259.9        191.1        313.7
  clkbuf_leaf_22         20.3, 18.6       260.7        193.4        312.7
  clkbuf_leaf_3          29.0, 69.1       262.7        198.7        317.3
  clkbuf_leaf_4          61.7, 69.9       265.1        205.2        318.4
  ====================== ================ ============ ============ ================

  The branch buffer ``clkbuf_1_0__f_clk_regs`` (``BUFx16f``, at 62.0, 26.7 um, output at 197.1 ps) drives 15 leaf buffers over
  the west half of the tile on one net, routed as 258 um of wire (113 um on M4, 137 um on M5). The near leaves see the edge 16 ps
  after the branch buffer, the far ones 63 to 68 ps after it with about 200 ps of slew, so the spread is the resistance of that
  one unbuffered net. The other branch net (11 leaves, 255 um) spreads 23 ps.

The tree builder's log shows why the net is so large::

   [INFO CTS-0027] Generating H-Tree topology for net clk_regs.
   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 20 and with maximum cluster diameter of 30.0 um.
   [INFO CTS-0019]  Total number of sinks after clustering: 23.
    Level 1
       Sinks per sub-region: 12
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

With 23 leaf clusters the H-tree stops after one level, since 12 clusters a region are under its limit of 15, and each branch
buffer then drives its whole half of the tile.

Run 02 had the same tree (23 clusters, one level, a branch net of 247 um); its far leaves saw 125 to 169 ps of slew and its latest
port register sat 51.1 ps after the mean. On run 03 the placement differs, and six far leaves of the branch see 176 to 205 ps.
The structure was at the limit on run 02, and run 03's placement took it over; the M7 straps, the only change to the floorplan,
lie above the clock's layers (M4 to M6).

Fix
---

``-num_static_layers 2`` and ``-sink_clustering_levels 2`` left the register tree as it was (the same log lines, one level).
A smaller cluster diameter makes more leaf clusters, so that the H-tree branches again, and leaves the gated trees alone, whose
registers lie within a few microns of their gate. At 20 um (33 clusters, two levels) global route overflowed by 5 at one spot;
at 15 um the log reads::

   [INFO CTS-0019]  Total number of sinks after clustering: 41.
    Level 1
       Sinks per sub-region: 21
    Level 2
       Sinks per sub-region: 11

The derivative takes 15 um (``TILE_CTS_SINK_CLUSTER`` in ``flow/blocks/ccal48.mk``; the release keeps 30 um). Each design was
taken from run 03's chained database (``4_1_chains.odb``) through the tree, its repair and global route with one thread, and read
with the script above on global-route parasitics at SS:

========================== ================= ============ ================= ============== ==================
Tree                       Port registers    Mean (ps)    Latest over mean  Registers over Setup / hold at GR
========================== ================= ============ ================= ============== ==================
30 um (run 03's flow)      744               275.2        66.5 ps           15             +58.2 / +5.2 ps
15 um                      744               272.7        23.4 ps           0              +25.1 / +5.2 ps
========================== ================= ============ ================= ============== ==================

The 30 um tree read at global route within 1 ps of run 03's routed figure (65.6 ps), so global route predicts this skew. The
15 um tree has 19 more clock buffers (1,400 against 1,381), and the gated trees are unchanged (384 nets without leaf buffers in
both). The setup slack at global route is the repair's own margin of 25 ps in the 15 um design; the 30 um design needed no repair
there.

The routed tile of the 15 um design is tile run 04 (``runs/ccal48_tile_04.rst``).
