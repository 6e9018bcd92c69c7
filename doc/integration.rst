Integration notes
=================

The block is delivered as a hard macro with its GDS, a LEF abstract, Liberty timing models at SS, TT and FF, the netlist, SPEF and the SDC of each mode.
The Makefile builds all of them from a clean checkout with the installed tools (``make signoff``), and the sign-off command ``signoff`` judges them.

Placement
---------

The block is a strip of 1,202.796 x 91.530 um (110,092 um2) at 40 columns a tile, fixed at RTL freeze.
The raw-code, valid and swap-control pins lie on the north edge, each directly above the tile column that it serves, so the bond-landing strip should abut the north edge.
The clock, reset, pixel stream and scan pins lie at the middle of the south edge, and the register ring pins on the west edge.
The block uses M1 to M7 for signals and owns M8 and M9 for its supply mesh, so the chip must not route over it on those layers.

Supply
------

Supply enters from bumps at 50 um pitch over the whole block, alternating VDD and VSS, each feeding M9 over its pad.
The block's IR budget assumes these bumps; fewer bumps or feeds at the edge alone will exceed it.

Clocks and resets
-----------------

``clk`` must reach the block pin so that the capture strip and the output interface block see their own registers at 600 ps of insertion, which is the figure that the block's port budgets are balanced to.
``ring_clk`` is asynchronous to ``clk``.
Each reset must be held low for at least 4 ``ring_clk`` periods with both clocks running, and the two resets may be used alone or together.

Register ring
-------------

Eight identical blocks are chained on one ring and are addressed by position.
The host sends a request with a hop count equal to the position of the target block in the chain (0 for the first), and each block decrements a nonzero hop count as it passes the packet on.
Each block adds one ``ring_clk`` cycle of delay.

Scan
----

The block has 16 scan chains on ``clk`` through the tiles and the top, and one chain on ``ring_clk``.
``scan_en`` is also the test enable of every clock gate, and ``test_mode`` bypasses the reset synchronizers.
