Derivative tile run 01: first synthesis, outline and first full pass
====================================================================

The first pass of ``ccal48_tile`` (``make BLOCK=ccal48 tile``, commits 9cd0165 to 348e6ba, whose tile RTL and flow are the same) took the 48-column tile from RTL to GDS and its views.

Synthesis and outline
---------------------

::

   50298  6.8E+03 cells
    7341 2.14E+03   DFFHQNx1_ASAP7_75t_L
     384  100.777   ICGx1_ASAP7_75t_L
   Chip area for module '\ccal48_tile': 6799.280940

The count is 3.8% over the plan's 48,465 and 1.23 times the 40-column tile's 40,859, while the area grows 1.22 times.
The clock gates grow exactly with the columns and the flops by 1.196; the rest is ABC's mapping of the columns' arithmetic, with more small SLVT cells this time (SLVT XNOR2 from 513 to 1,378, SLVT AO21 from 1,972 to 2,904).
With 0.073 um2 a flop for the scan swap the cell area at the start is 7,335 um2, and at 58% the core is 12,647 um2: 294 rows (79.380 um, whole row pairs, 2:1) by 2,951 sites (159.354 um, rounded up).
The floorplan stage reads ``cell area 7334.4 um2, core 159.354 x 79.380 um, die 161.514 x 81.540 um, utilization 58.0%``, and ``make ci-flow BLOCK=ccal48`` passes every floorplan target (585 north pins, 98 south pins, 7,341 scan flops).

Stages
------

=============== ============ =========== ========== ==============================================
Stage           Setup (SS)   Hold (FF)   Area um2   Note
=============== ============ =========== ========== ==============================================
placed          +160.4 ps                7,328      58% at start
tree and repair +29.3 ps     +9.5 ps     8,149      2,375 hold buffers, with the raw inputs' margin
global route    -4.3 ps      +4.9 ps     8,181      ``ctl_mode[0]`` into the column capture registers
routed          -4.1 ps      +0.2 ps                the ECO found no Vt swap and routed the tile again
=============== ============ =========== ========== ==============================================

The worst path at global route runs from the ``ctl_mode[0]`` pin, with its 250 ps budget, through the mode decode into the select of every column's capture register.
The placer's slew repair strung the select net along the row as a chain of ten ``BUFx2`` and ``BUFx3`` (``load_slew6420`` to ``load_slew6412``), about 300 ps, and the capture register is clocked 66 ps before the mean arrival that the budget counts from.
The 40-column tile had 32.8 ps on the same stage; 20% more loads over a 10% wider row took it below zero.

The ECO stopped the pass.
Its repair for the -4.1 ps of setup moved cells, and the router then found pins without an access point on three attempts, each on another scan-enable or data pin of a column register, and the stage ends with the error after the third:

::

   [ERROR DRT-1231] Pin g_column\[43\].u_column.partial_carry\[13\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_column\[23\].u_column.g_weight\[1\].weight\[7\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_column\[7\].u_column.g_weight\[2\].weight\[12\]$_DFF_P_/D does not have access point
   make: *** [Makefile:114: build/ccal48_tile/6_1_eco.odb] Error 1

The first run of the stage had been killed by the kernel's out-of-memory handler at 23.7 GB, with the top's route and a landing check beside it; the second ran alone with the top's ECO and stopped as above.
So the tile has no final database, GDS or views from this pass, and nothing of it went to the sign-off command.
The release's tile never needed this route, because its Vt swaps closed it.
Both causes go into the next pass: the ``ctl_mode`` select chain, so that the ECO has nothing to route, and the ECO's handling of a pin without access, which now gives up after three nets.
