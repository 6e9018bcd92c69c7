Release run 10: tile run 16 and top run 22, release 1.3
=======================================================

Release 1.3 takes commit 536c233 (``rtl/ccal_sequencer.sv``: the return of an abandoned calibration no longer waits for a weight access that waits for the bus while a tile is busy), which changes only the top's RTL.
This run is not a clean ``make release``.
It was made in the clone of release run 09 (``/var/cache`` on the build machine, outside the repository), whose tile run 16 databases, views and GDS were kept, since ``make -n tile`` found nothing to do at b1a52f2 or at 7817c34: the tiles' RTL, constraints and flow are those of release run 09.
The top was rebuilt there from synthesis to GDS as top run 22 (``runs/ccal_top_22.rst``), and judged at 7817c34, whose files differ from b1a52f2 only in records and documents.
The derivative's flow ran beside it throughout (its tile's detailed route from 17:01 to 19:06 on up to 14 threads at nice 10), so the times below are not those of a run alone.

Steps
-----

=================================== =============== ================================================================
Step                                Time            Result
=================================== =============== ================================================================
top flow to GDS                     14:21 to 16:52  top run 22; stopped at 15:33 in the second ECO round and restarted at 16:32 from the saved first-round database
``make signoff-top``, recorded      16:52 to 17:56  ``SIGNOFF PASS ccal_top: 29 passed``; figures written to ``runs/signoff.csv``
database checks                     17:56 to 18:09  xprop, power window, SLVT, instances, outline, neighbour timing: pass
checks of the sign-off results      18:09 to 18:53  IR sum and scan shift pass; flat timing and clock tree lost sta sessions to the kernel's out-of-memory killer; faults failed (below)
flat timing, clock tree, again      18:54 to 19:38  both pass, run one after the other
``make handoff``                    19:38           pass (its first pass at 18:55 stopped on the missing clock-tree result)
``make check-handoff``              19:38 to 20:06  pass: models at SS, TT and FF, flat block at SS and FF, 12 SDC files
``release-top``                     19:45 to 20:59  ``SIGNOFF PASS ccal_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt``
``release-tile``                    20:59 to 21:07  ``SIGNOFF PASS ccal_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults``
``check-faults``                    18:09 to 18:53  fail, 12 of 14 faults caught (below)
``check-faults``, again             21:07 to 21:33  pass, 14 of 14 faults caught
=================================== =============== ================================================================

The first ``release-top`` (19:08) was ended by the kernel for lack of memory at 19:42, beside the faults check, the hand-off check and the derivative's tile sign-off; it was run again from 19:45 with the kernel's out-of-memory score set to 0, and the result above is that run's.

Figures
-------

- Tile (tile run 16, unchanged): setup +14.9 ps at SS, hold +4.9 ps at FF, 45.69 mW a tile over its self-test window, drop 0.609% on VDD and 0.533% on VSS.
- Top (top run 22): setup +5.8 ps at SS (``u_merge/ready_sampled`` to ``pix_data[86]``), hold +10.1 ps at FF, 370.95 mW for the block, drop 1.260% on VDD and 1.619% on VSS (limit 1.7%), clock pin slew 37.4 ps at TT, coverage 100% of lines and branches, mutants 27 of 30 and 20 of 20 control.
- Flat block: setup +5.2 ps at SS; hold +10.1 ps at FF in func and +5.3 ps in scan_shift (inside tile 1); ``clk`` insertion 512.5 ps and skew 64.1 ps at SS over all 51,301 registers.
- Sums of both levels' drop at the worst tile: 13.08 mV on VDD (tile 0) and 15.07 mV on VSS (tile 7), limit 16.8 mV.
- Hand-off check, flat block at FF: ``pix_data`` hold +10.8 ps, ``swap_ctl`` hold +12.4 ps, ``raw_valid`` hold +119.8 ps; at SS ``raw_valid`` setup +41.6 ps.

The faults check's first run (``make check-faults``, 18:09 to 18:53, beside the other checks of the sign-off results and the derivative's tile route) caught 12 of its 14 faults.
Its two misses are failures of the commands, not of the checks' sense: ``power_window_late_end``, whose power-window check stopped when its Verilator build did not finish within its 900 s limit (the top's own sign-off run caught the same fault), and ``clock_tree_loaded_leaf``, whose clock-tree session at SS gave no result, at the time the kernel ended an sta session for lack of memory.
Run again from 21:07, once the release runs had ended, it caught all 14 (``clock_tree_loaded_leaf``: ``clk`` at SS with insertion 738.4 ps and skew 290.0 ps; ``power_window_late_end``: the window ends inside the last pair).
