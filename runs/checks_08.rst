Project checks on tile run 05 and top run 08
============================================

The checks of ``scripts/checks.mk`` were run on the final databases and on the sign-off results of tile run 05 and top run 08 (``build/signoff/ccal_tile`` and ``build/signoff/ccal_top``), at commit eb0c11c.

Excerpts of their output::

   PASS ccal_tile: 8 control outputs known at 300 samples after reset
   PASS ccal_top: 3 control outputs known at 400 samples after reset
   PASS ccal_tile SLVT   5609 of  43808 cells,  12.8% (limit 35%); LVT 10132, RVT 28067
   PASS ccal_top  SLVT    284 of  16252 cells,   1.7% (limit 35%); LVT 9777, RVT 6191
   PASS block     SLVT  45156 of 366716 cells,  12.3% (eight tiles and the top)
   PASS tile utilization at the start 58.0% (58% +- 1)
   PASS tile core 144.234 x 71.820 um, aspect 2.01 (2:1 +- 10%)
   PASS tile die 146.394 x 73.980 um inside the footprint in the top, 146.394 x 73.980 um
   PASS 8 tiles in one row inside the die, unturned
   PASS tiles along the north edge: band above them 3.510 um (at most 5), strip below them 14.040 um
   PASS channels between tiles 4.518 to 4.518 um (0 to 10)
   block: 377884 placed instances, 1.64 times the plan of 231000 (taps, buffers and clock cells counted, fill not)
   PASS every tile within 16.8 mV on VDD and VSS
   PASS clk at FF in func: 51177 registers, insertion 352.9 ps, skew 86.3 ps (earliest 266.6 ps), limits 600.0 and 100.0 ps
   FAIL clk at SS in func: 51177 registers, insertion 514.7 ps, skew 117.1 ps (earliest 397.5 ps), limits 600.0 and 100.0 ps
   PASS clk at TT in func: 51177 registers, insertion 411.1 ps, skew 97.1 ps (earliest 314.0 ps), limits 600.0 and 100.0 ps
   FAIL setup at SS in func: worst slack -26.9 ps
   PASS setup at SS in scan_shift
   FAIL hold at FF in func: worst slack -46.4 ps
   FAIL hold at FF in scan_shift: worst slack -46.4 ps
   PASS ccal_tile: a 24-bit marker leaves every one of 8 chains after its length
   FAIL ccal_top chain 0 after 767 flops, at tile_scan_in[8]: the chain ends here and reaches no scan flop or scan_out; the chains are not stitched

These flat timing and clock tree figures are not valid, because 12,899 of the top SPEF's 20,414 nets, those inside the top's kept modules, were not found in the linked netlist (STA-1650) and carried no parasitics.
With the script reading a copy of the SPEF with those names' slashes escaped (no net missing), in func::

   setup SS in func: WNS -29.0 ps, TNS -246.9 ps
   hold FF in func: WNS -1.2 ps, TNS -1.2 ps
   PASS clk at SS in func: 51177 registers, insertion 514.7 ps, skew 97.4 ps (earliest 417.2 ps), limits 600.0 and 100.0 ps
   PASS clk at TT in func: 51177 registers, insertion 411.1 ps, skew 83.4 ps (earliest 327.8 ps), limits 600.0 and 100.0 ps
   PASS clk at FF in func: 51177 registers, insertion 352.9 ps, skew 75.9 ps (earliest 277.0 ps), limits 600.0 and 100.0 ps

scan_shift was not run again.
The scan shift of the top stops after tile chain 0 at ``tile_scan_in[8]``, and its cause has not been found.
