Top run 12: pix_ready into one register, and the ports held to the neighbours' clock
====================================================================================

The RTL is that of 6cda7cf: ``pix_ready`` goes into one register and a two-entry output stage replaces the merge's output register (e99c7b0), and the sequencer loses two conditions that were always true.
The scan stage puts a lock-up latch ahead of tile 4 on chains 8 to 15 (cde0eaf).
The flow is that of 70095ae: every repair also holds the port budgets against the neighbours' clock (600 ps for setup, 600 ps scaled to FF for hold), and the ECO gives short outputs plain buffers instead of hold cells.
The tile is that of run 05, views and GDS alike.
The run was built in a scratch folder on 4 threads, and its stages from the tree on were run again as the flow changed, as described below.

=================================== ============== ===============
Stage (SS, scan_en free)            Setup (ps)     Hold (ps)
=================================== ============== ===============
clock tree and repair, estimates    +23.0          -36.6
global route and repair             +60.0          +5.7
detailed route, extracted           +26.5          -15.9
ECO round 1                         +25.2          +6.5
ECO round 2                         +25.2          +6.2
Vt stage (11 drivers)               +25.2          +10.1
=================================== ============== ===============

The figures from the tree on include the budgets against the neighbours.
Detailed routing cost no setup this time (+26.5 ps routed against +60.0 at global route), since the push select of the FIFO no longer carries ``pix_ready``.

Three versions of the ECO ran on the same routed database.

1. With ``repair_timing -hold`` alone, no buffer went onto the pixel outputs (RSZ-0064 after 220 iterations, even with no setup margin asked), and the neighbour check read -15.9 ps of hold at FF on ``pix_data``.
2. Hold cells ahead of the outputs' port buffers met that hold, but ``pix_data[88]`` then missed its own output budget by 5.0 ps at SS. Its path held an ``HB4xp67`` of 166 ps at SS for 43 ps at FF, and an ``HB1xp67`` of 70 ps.
3. The committed ECO gives a short output ``BUFx2`` cells (11 ps at FF, 25 ps at SS) and then makes the HB cells on its slowest paths plain buffers where its hold margin allows::

      [INFO FLW-0088] outputs facing the neighbours: 0 HB cells made plain buffers, 214 buffers added, 3 left short
      [INFO FLW-0096] 763 cells changed, 2120 nets routed again
      [INFO FLW-0088] outputs facing the neighbours: 0 buffers added, 16 HB cells made plain buffers, 2 left short
      [INFO FLW-0113] after the swap: setup 25.2 ps, hold 10.1 ps, 0 data pins over 320 ps at SS

   Round 1 ran a version that tried the HB cells first, round 2 the committed order, which adds buffers first.

``make check-neighbour-top`` on the routed top::

   ccal_top at SS: block mean insertion 474.8 ps (trunk 0.0 ps ahead of the pin), neighbours 600.0 ps, 8052 port budgets
     inputs  setup slack     41.9 ps at g_tile[7].u_tile/raw_valid
     outputs setup slack    117.4 ps at pix_data[29]
     outputs hold  slack     72.7 ps at pix_data[6]
   ccal_top at FF: block mean insertion 316.6 ps (trunk 0.0 ps ahead of the pin), neighbours 400.0 ps, 8052 port budgets
     inputs  hold  slack    126.7 ps at u_merge/ready_sampled$_DFF_P_/D
     outputs hold  slack      5.6 ps at pix_data[88]

``signoff run signoff/ccal_top.toml`` (whole, 53 minutes on a shared machine) passed every check but one::

   PASS  slack        33 of 33 items passed, 185 s
   PASS  drc          3 of 3 items passed, 2975 s
   PASS  mutants      2 of 2 items passed, 3172 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ccal_tile: build/signoff/ccal_tile/report.json says PASS, but changed since: rtl/ccal_tile_command.sv

That file had changed only in a comment (a2f5423), after tile run 05 was signed off.
The comment was put back (1250596), and ``signoff run signoff/ccal_top.toml --only levels`` then passed.
A second whole run, ``signoff run signoff/ccal_top.toml --record``, then passed and wrote its figures to ``runs/signoff.csv``::

   SIGNOFF PASS ccal_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The project checks all passed on it: flat timing setup +12.3 ps at SS and hold +4.8 ps at FF (``raw_valid[5]`` into tile 5), flat insertion 519.1 ps and skew 75.1 ps at SS, scan shift through 17 and 8 chains, IR sum 14.83 mV at the worst tile, SLVT 12.3%, 380,742 instances.
``make check-handoff`` (the block's LEF and Liberty in a parent of two blocks, and the flat block) failed at FF on one port group::

   FAIL swap_ctl               hold      -3.2 ps  u_east/swap_ctl[61] -> east_swap_ctl[61]
   FAIL swap_ctl               hold      -6.3 ps  g_tile[7].u_tile/swap_ctl[5]$_SDFF_PP0_/QN -> swap_ctl[61]

The ECO held ``swap_ctl`` to 10 ps on the tile's view, which reads the tile's clock-to-output about 10 ps better than the flat netlist, so its margin for these outputs must cover that gap.

=================================== =================== ===================
Figure (sign-off's report)          Run 11              Run 12
=================================== =================== ===================
setup slack, func, SS               +3.3 ps             +25.0 ps
hold slack, FF                      +10.0 ps            +10.1 ps
clock pin slew at TT                42.0 ps             43.8 ps
data pins over 320 ps at SS         0                   0
top registers' clock, mean at SS    465 ps              475 ps
static IR drop, worse rail          1.47%               1.47% (10.3 mV, VSS)
power on the workload               336.4 mW            336.7 mW
top's cells, utilization            2,389 um2, 82%      2,545 um2, 82%
coverage, lines and branches        99.7%, 98.7%        100%, 100%
mutants, all and control            86.7%, 95%          90%, 95%
DRC violations                      0                   0
neighbour timing, SS and FF         -60.1 ps, -6.6 ps   +41.9 ps, +5.6 ps
=================================== =================== ===================

The layout picture is ``ccal_top_final.png``, and the IR maps are ``ccal_top_12_ir_vdd.png`` and ``ccal_top_12_ir_vss.png`` (0 to 8.0 mV and 0 to 10.3 mV).
