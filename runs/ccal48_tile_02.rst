Derivative tile run 02: second full pass, to the final database, GDS and views
=============================================================================

``make BLOCK=ccal48 tile`` at commits 8fb6f66 (floorplan to route) and bfbc80d (ECO onwards; the ECO script and the design's
settings are the only change between the two) took the 48-column tile from the first pass's netlist to its final database, GDS and
timing views.
The synthesis and outline are run 01's: 50,298 cells, die 161.514 x 81.540 um.

What changed since run 01
-------------------------

- The tile's M7 supply straps are 1.6 um wide at 0.5 um spacing (``TILE_M7_STRAP``), from the grid study of the derivative's top run 01.
- The clock tree's buffers are SLVT (``CLOCK_TREE_VT``). At the tree stage the registers sit 221 to 250 ps after the tile pin at
  SS, against 258 to 290 ps with LVT in run 01 (release run 05: 242 to 268 ps); clock gates 156 to 168 ps.
- The wide decoded broadcasts get balanced three-level trees after the slew repair (``TILE_WIDE_TREES``, ``wide_trees.tcl``):

  ::

     [INFO FLW-0063] wide tree at _43761_/Y: 579 pins over 155.5 um, 17 buffers removed, 24 leaf and 4 middle buffers and a root
     [INFO FLW-0065] wide tree at _43761_/Y: 1 gates of other wide trees moved to its root
     [INFO FLW-0063] wide tree at _43765_/Y: 288 pins over 154.9 um, 7 buffers removed, 12 leaf and 2 middle buffers and a root
     [INFO FLW-0063] wide tree at _43770_/Y: 288 pins over 155.5 um, 7 buffers removed, 12 leaf and 2 middle buffers and a root
     [INFO FLW-0064] wide trees rebuilt: 3

  The first is the capture select of all 48 columns that run 01's slew repair had strung along the row (-4.3 ps at global route).
- The ECO walks back along a hold path whose driver is already RVT, and its routed repair is off for this design (``TILE_ECO_ROUTE``).

Stages
------

=============== ============ =========== ========== ==============================================
Stage           Setup (SS)   Hold (FF)   Area um2   Note
=============== ============ =========== ========== ==============================================
placed          +160.4 ps                           58% at start, as run 01
tree and repair +63.2 ps     +9.7 ps     8,130      three wide trees rebuilt; 64% utilization
global route    +46.3 ps     +5.3 ps     8,155      no overflow (M2 66%); run 01: -4.3 ps
routed, ECO     +25.2 ps     +0.8 ps     8,155      0 routing violations; 1 slew miss stays
final           +25.2 ps     +0.8 ps     8,155      ``worst slack max 25.21``, ``worst slack min 0.81``
=============== ============ =========== ========== ==============================================

The detailed route took 1 h 27 min on 14 threads (peak 21.5 GB) and ended with no violations: 417,728 um of wire and 652,509 vias.

The ECO
-------

::

   [INFO FLW-0070] routed slack 25.2 ps setup, 0.8 ps hold, 1 slew and capacitance violations, after 2 drivers to SLVT,
                   13 hold drivers one Vt slower and 1 cells further back (0 kept for setup)
   [WARNING FLW-0128] routed repair off for this design: 25.2 ps setup, 0.8 ps hold and 1 slew and capacitance violations stay
   [INFO FLW-0077] 12 drivers of nets within 10% of the slew limit, 10 swapped to SLVT
   [INFO FLW-0079] after the swap: setup 25.2 ps, hold 0.8 ps, 1 pins over 320 ps

Before the walk-back step the Vt swaps left -0.4 ps of hold at ``g_column[7].u_column.subtract$_DFFE_PP_/SI``, whose driver is an
RVT ``HB4xp67`` behind the startpoint register ``g_column[5].u_column.accumulator[14]``; that register one Vt slower (LVT to RVT)
gives +0.8 ps, with the worst setup still 25.2 ps.

The slew miss is ``_60385_/A1``: 325.8 ps against the kit's 320 ps, on net ``_05716_`` from the weight register
``g_column[14].u_column.g_weight[3].weight[3]`` (already SLVT, ``SDFHx1``) at x = 46 um to the weight read-back multiplexer at
x = 99 um (24.8 fF of wire). The path has 423 ps of setup slack; the miss is the slew alone.
No Vt swap mends it, and ``SDFHx2`` is one site wider with its pins in other places, so it needs the routed repair.

The routed repair stayed off because on the second pass, as on the first, the router restarted on the routed tile began from
4,154 spacing markers over the whole tile (1,952 after one iteration of 17 minutes), and stopped on pins left without an access
point in each of three attempts, each time on another register pin:

::

   [ERROR DRT-1231] Pin g_column\[41\].u_column.subtract$_DFFE_PP_/D does not have access point
   [ERROR DRT-1231] Pin g_column\[23\].u_column.code\[7\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin g_column\[30\].u_column.partial_sum\[18\]$_SDFF_PN0_/SI does not have access point

That attempt had cleared the wires of the 400 signal nets on the 215 cells beside the 17 new buffers as well (FLW-0077 of
``eco.tcl``), which did not prevent it. A likely cause, not confirmed (the failing cells' distance from the changed ones was not
measured): the router rips up nets for the markers over the whole tile and meets pins whose access the old wires of other nets
now block, out of reach of the clearing around the change. The slew miss is carried to the sign-off run and the pending list.

Layout
------

.. image:: ccal48_tile_02_final.png

GDS streamed by KLayout with the kit's cells kept as instances (``build/ccal48_tile/6_final.gds``, 82.5 MB); views in
``build/ccal48_tile/views`` (LEF and slow, typical and fast Liberty, each corner in a session of its own).
