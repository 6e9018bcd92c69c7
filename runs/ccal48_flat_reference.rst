Derivative: one reference register for the port budgets in the flat checks
==========================================================================

``make check-flat-timing BLOCK=ccal48`` on the second pass's sign-off results (tile run 02, top run 03) failed on two top port
paths, while every path across the tile boundary met::

   setup SS in func: WNS -2.4 ps          pix_data[38] from u_merge/shown_valid
   hold FF in func: WNS -10.6 ps          pix_ready into u_merge/ready_sampled (scan_shift alike)

Cause
-----

The budgets in ``constraints/ccal48_top_*.sdc`` count from ``at_mean_arrival clk``, the register nearest the mean clock arrival
at the registers. In the top's flow and its sign-off run the tiles are macros, whose registers it leaves out, so the reference is
a top register (``g_tile[4].u_read_chain/chain_out[1]`` at SS and ``centre_drop[4]`` at FF in the second pass's sign-off
constraints). In the flat session every register of the block counts, and the reference was a tile register,
``g_tile[3].u_tile/g_column[2].u_column.g_weight[3].weight[2]`` at SS (clock at 478.8 ps). The same SDC thus counted the
budgets from different registers in the two sessions.

Fix
---

The specification settles the reference ("48-column derivative", "Port budget reference"): the mean arrival at the top's own
registers, as the top's flow and sign-off count it. ``scripts/checks/flat.tcl`` reads the reference registers from the top's
sign-off constraints of the same mode and corner (``timing/MODE/CORNER/effective.sdc`` of the top's run, which ``make`` passes
as ``TOP_REFERENCE_SDC``), and the derivative's top SDCs count from them when ``port_reference_pins`` is set. The flat check fails
when that file names no reference register for ``clk`` or ``ring_clk``, or more than one: with an SDC that names none it stopped
with ``FAIL /tmp/noref.sdc names no reference register for clk``.

Result on the same sign-off results
-----------------------------------

``make check-flat-timing BLOCK=ccal48 CHECK_DIR=build/checks48_ref`` (flow of commit 59be8bc)::

   port budgets on clk count from g_tile[4].u_read_chain/chain_out[1]$_DFF_P_/CLK, as in the top's sign-off run
   setup SS in func: WNS 4.3 ps, TNS 0.0 ps            PASS setup at SS in func
   setup SS in scan_shift: WNS 787.7 ps, TNS 0.0 ps    PASS setup at SS in scan_shift
   port budgets on clk count from centre_drop[4]$_DFF_P_/CLK, as in the top's sign-off run
   hold FF in func: WNS 2.0 ps, TNS 0.0 ps             PASS hold at FF in func
   hold FF in scan_shift: WNS 2.0 ps, TNS 0.0 ps       PASS hold at FF in scan_shift

The worst hold at FF is now ``u_signature/signature[98]`` into ``u_status_sync/snapshot[98]`` inside the top (+2.0 ps), and
``pix_ready`` meets. The hold margin that the flat block is to keep on the raw inputs (5 ps, D6) is read on the paths across the
tile boundary, whose worst is +22.8 ps here. The check took 22 minutes for its four sessions.
