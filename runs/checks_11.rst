Project checks on tile run 05 and top run 11
============================================

The checks of ``scripts/checks.mk`` and ``make check-neighbour-top`` were run on the final databases and on the sign-off results of tile run 05 and top run 11 (``build/signoff/ccal_tile`` and ``build/signoff/ccal_top``), with the scripts of commit fff23d2.

Excerpts of their output::

   PASS ccal_tile: 8 control outputs known at 300 samples after reset
   PASS ccal_top: 3 control outputs known at 400 samples after reset
   PASS ccal_top  SLVT    925 of  17886 cells,   5.2% (limit 35%); LVT 10128, RVT 6833
   PASS block     SLVT  45829 of 368350 cells,  12.4% (eight tiles and the top)
   block: 379518 placed instances, 1.64 times the plan of 231000 (taps, buffers and clock cells counted, fill not)
   PASS channels between tiles 4.518 to 4.518 um (0 to 10)
   7          10.30 mV       (1130.4, 51.0)    4.52 mV 14.83 mV  PASS
   PASS every tile within 16.8 mV on VDD and VSS
   PASS clk at SS in func: 51177 registers, insertion 506.1 ps, skew 69.5 ps (earliest 436.7 ps), limits 600.0 and 100.0 ps
   PASS clk at TT in func: 51177 registers, insertion 403.3 ps, skew 63.2 ps (earliest 340.1 ps), limits 600.0 and 100.0 ps
   PASS clk at FF in func: 51177 registers, insertion 345.5 ps, skew 61.0 ps (earliest 284.4 ps), limits 600.0 and 100.0 ps
   PASS SE held at 0 in func on all 51473 scan flops, whose SI pins are false paths
   setup SS in func: WNS 12.3 ps, TNS 0.0 ps
   hold FF in func: WNS 0.3 ps, TNS 0.0 ps
         0.3 ps  raw_valid[4] -> g_tile[4].u_tile/capture_raw$_DFF_P_/D
   setup SS in scan_shift: WNS 791.2 ps, TNS 0.0 ps
   hold FF in scan_shift: WNS 0.3 ps, TNS 0.0 ps
   PASS ccal_top: a 24-bit marker leaves every one of 17 chains after its length
   [ERROR FLW-0062] ccal_top at SS misses the neighbours' clock by 60.1 ps
   [ERROR FLW-0062] ccal_top at FF misses the neighbours' clock by 6.6 ps

Every check but the neighbour timing of the top passes.
The scan_shift sessions of the clock tree check give the same figures as func, as in run 08.

=================================== =================== ===================
Figure                              Run 08              Run 11
=================================== =================== ===================
flat setup, func, SS                -20.9 ps            +12.3 ps
flat hold, func, FF                 -1.2 ps             +0.3 ps
flat skew, SS                       97.4 ps             69.5 ps
IR sum, worst tile                  4.64 mV             14.83 mV (limit 16.8 mV)
neighbours, SS setup                -67.7 ps            -60.1 ps
neighbours, FF hold                 -59.0 ps            -6.6 ps
scan shift, top                     stopped at chain 0  17 chains pass
=================================== =================== ===================

Run 08's flat figures are those with the ``SI`` exception and with every net's parasitics read.
The IR sum grew because sign-off now counts the tiles' own current through the top's grid.
``runs/ccal_top_11_ir_vdd.png`` and ``runs/ccal_top_11_ir_vss.png`` are the top's maps, in which each tile shows as the drop at its pins.
