Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it: area and pin counts against the floorplan, budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Each row gives the failing case, its severity, the fix, and the test or run that covers it.
A second reading of the plan added rows C1 to C5, the testbenches found B1 to B3, a review of the first full pass of both levels added the F rows, a review of release 1.0 (release run 02) added the G rows, the review of the plan for the 48-column derivative (``ccal48_tile``, ``ccal48_top``) added the D rows, and the derivative's first two full passes added the E rows.
The tests named here are runs of the tile bench (``ccal_tile_tb``) and the top bench (``ccal_top_tb``), given by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Summing 64 conversions that alternate between the positive and negative half keeps 64 times the comparator offset and no mismatch. With m = 1.5 and o = 3 LSB, W8 came out 258.0 instead of 256.5, and the error reached 18 LSB by W11. Alternating on every conversion also left no settle time.
     - blocker
     - Two blocks per bit: positive half, settle, clear, add 32; negative half, settle, subtract 32. The sign convention of the analog die is fixed in the interface.
     - top bench ``+test=calibrate`` (``calibration_mismatch_and_offset``): nonzero offset, a different mismatch in every column, weights compared with the model through pixels and the weight window
   * - R2
     - With all weights at 0xFFFF and code 0xFFF the sum is 16,638.75 and wrapped in 18 bits. A column returning code 0 through calibration of bit 8 gives W8 = -1,793, which as unsigned clamped to 0xFFFF.
     - serious
     - A 20-bit two's complement sum in both adder stages, the calibration addend sign-extended, pixels clamped to 0 to 16383 and weights to 0 to 0xFFFF.
     - tile bench ``+test=extremes``: all weights 0xFFFF with code 0xFFF, and columns returning 0 in one half and 0xFFF in the other, which clamp W8 to 0 and to 0xFFFF (a column stuck at one code gives acc = 0 with two blocks)
   * - R3
     - A ring reset alone after an odd number of writes flipped the ring-side toggle, so the core took the defaults as a new transfer and stopped a self-test at an arbitrary cycle. A core reset alone replayed the last write and could start a calibration.
     - serious
     - Each reset is synchronized into the other domain and holds both ends of every handshake. After ``rst_n`` alone the core reloads the held configuration with commands masked. After ``ring_rst_n`` alone it takes the defaults once and ends a running operation safely. Core writes are refused while the core is in reset. Minimum reset lengths are given in the interface.
     - top bench ``+test=resets`` and ``+test=selftest_exits`` (``calibration_cut_by_core_reset``, ``calibration_cut_by_ring_reset``, ``core_writes_refused_in_core_reset``, ``reset_during_request_transfer``)
   * - R4
     - A self-test of odd length left every weight complemented (1,001 cycles gave W8 = 0xEFFF, and raw 0x100 gave 15360 instead of 1024). A stop, a ring reset or a weight write during the run did the same.
     - serious
     - The run is counted in pairs of drains, every exit finishes the current pair, and weight writes and calibration are refused during a self-test.
     - top bench ``+test=selftest_exits`` (``selftest_stopped_on_odd_cycle``, ``selftest_cut_by_ring_reset``): each followed by a check of every weight through its pixels
   * - R5
     - A self-test started after 20 beats of a row suppressed the other 28, and the receiver, counting 48 beats a row, was out of step for every later row.
     - serious
     - Every mode change waits for a row boundary with the tile pipeline, the serializers and the merge FIFO empty, and shows ``busy`` meanwhile.
     - top bench ``+test=mode_change`` (``selftest_start_at_beat_positions``, ``selftest_start_with_stalled_row_end``)
   * - R6
     - Tile 3 receiving a row one cycle late drained one beat behind the others, so each beat paired its column k-1 with column k of the rest, and a count of rows per tile did not see it.
     - serious
     - Every pixel carries a row-start flag. The merge requires the valid and start flags of all tiles to agree on every beat, and on a mismatch suppresses the row, flushes the serializers and counts an alignment error.
     - top bench ``+test=alignment`` and ``+test=alignment_under_stall`` (a late and an early tile, a skew behind a stalled or draining row, a skew of a refused row)
   * - R7
     - The serializer visits a column every 48 cycles, an even number, so each column reached the signature from rows of one parity only, and half of those carried complemented weights.
     - serious
     - The code phase is the parity of column, row and drain count, and the holding register loads only rows computed with true weights.
     - top bench ``+test=workload`` (``selftest_signature``, ``every_column_reaches_signature`` with one pair, ``selftest_after_reset`` with a nonzero signature on nominal weights)
   * - R8
     - With the ring node at the west end, about 200 ring wires ran to the centre beside the pixel, command, read-back and scan wires, 310 to 380 long wires against about 330 usable tracks.
     - serious
     - The ring node sits at the centre and only the 18 ring wires run from the west pins. Weight read-back is one chained 16-bit bus.
     - the top's global route, with the congestion at the cut west of the centre in its run record
   * - R9
     - A sheet model of M8 and M9 gave 1.7 to 3.5% from one-point bump feeds, against a top share of 0.8%.
     - serious
     - The split is 0.7% in a tile and 1.7% in the top at 1.0 times the self-test power. M8 and M9 carry 2 um straps, and each bump feeds M9 over its pad.
     - static IR at both levels with the self-test workload, and the sum of both levels' drops at each tile
   * - R10
     - With the tiles flush against the north edge, 4,680 ports met a tile pin with no top cell between.
     - serious
     - A 3 um band of top rows along the north edge holds one buffer per port, inside the 350 and 400 ps budgets.
     - the electrical check of ``ccal_top`` and its port budgets
   * - R11
     - 7,300 scan flops alone take 2,660 um2, so a tile is 5,500 to 6,500 um2 of cells rather than 4,400.
     - minor
     - The estimates were raised, and the outline is derived from the first netlist.
     - the first synthesis and placement of the tile
   * - C1
     - Eight copies of one GDS share the ring and no block can know its own address, so a constant address lets the first block take every packet.
     - serious
     - Addressing by position: a block takes a request whose hop count is 0 and otherwise passes it with the count decremented.
     - top bench ``+test=ring`` (``ring_hop_addressing``): hop 1 leaves untaken with hop 0, hop 0 is answered, a response with hop 0 passes unchanged
   * - C2
     - With m defined as the plain mismatch, an ideal column calibrates to 255, 510, 1020 and 2040.
     - serious
     - m is capacitor k minus all lower capacitors without the terminating unit, so an ideal capacitor returns m = +1 and calibrates to 256, 512, 1024 and 2048. The interface states this convention for the analog die.
     - top bench ``+test=calibrate`` (``ideal_column_calibration``)
   * - C3
     - A mode request checked just after a row was captured found the holding registers, serializers and FIFO empty, so the row in compress or add drained in the new mode and was lost uncounted. With ``pix_ready`` high three cycles in four the serializers never emptied and the request waited for ever.
     - serious
     - On a request every tile stops accepting rows at once and counts the refused ones, and the mode changes only when every stage from capture to the FIFO is empty, after the status round trip.
     - top bench ``+test=mode_change`` (``selftest_request_at_row_capture``, ``selftest_grant_under_backpressure``)
   * - C4
     - Port budgets counted from the block's own mean clock arrival treat the neighbours as if their clocks arrived as early as the block's. With the neighbours at 600 ps and the block at 520 ps, ``pix_ready`` loses 80 ps of setup that sign-off does not see.
     - serious
     - The core ports are also timed against a clock that reaches the neighbours at 600 ps at SS, with the block's propagated insertion.
     - the project's neighbour timing script on the placed and routed tile and top
   * - C5
     - During a self-test a weight read returned the true or the complemented weight depending on the cycle, with no error. A host write to W8 while bit 9 was measured was accepted, and W9 to W11 were built on it.
     - serious
     - Weight fetches are refused during a self-test, and weight writes during a calibration or a self-test and while a start waits, each with the error flag.
     - top bench ``+test=refusals`` (``refused_weight_access``)
   * - B1
     - A row skewed by one cycle in one tile left the block whole while ``pix_ready`` was low, because the merge compared the start flags only when pixels were emitted.
     - serious
     - The centre also compares the tiles' capture and drop pulses in every cycle, and a disagreement starts the alignment recovery once the last correct row has drained.
     - top bench ``+test=alignment_under_stall`` (``skew_behind_stalled_rows``)
   * - B2
     - The first drain of a self-test started a cycle late, so drains 0 and 1 carried the same codes and a one-pair run showed no column with both codes.
     - serious
     - ``ctl_toggle`` rises one cycle after ``ctl_mode``, so drains are exactly ``COLUMNS`` cycles apart and alternate their codes.
     - top bench ``+test=workload`` (``every_column_reaches_signature``)
   * - B3
     - With nominal weights the pattern pixels 5460 and 10920 differ by one shift, so with S' = S x + D every pair of beats cancelled and a self-test after reset compacted to 0.
     - serious
     - Each 14-bit lane enters the MISR with its bits sorted by parity.
     - top bench ``+test=workload`` (``selftest_after_reset``)
   * - F1
     - Given the routed top without its SPEF, the neighbour timing script timed it on placement estimates without a message, so a call that left out ``SPEF`` judged wires that the layout does not have. Message FLW-0060 stood for both the tile's chain report and the script's budget error, and FLW-0070 to 0072 for both the tile's ECO and the top's scan stage.
     - serious
     - A routed database is timed only on its SPEF, and the script stops with FLW-0067 without it. Placement estimates are taken only when asked for (``ESTIMATE=placement``, which the make target passes for a database without ``SPEF``), and never for a routed one. The script's budget error is now FLW-0069 and the top's scan stage reports FLW-0085 to 0087, so every id is used once.
     - ``make check-neighbour-timing`` on the routed top without ``SPEF`` (stops at SS and FF with FLW-0067) and on the placed tile (passes on estimates)
   * - F2
     - Chains 8 to 15 entered tile 4 from the top's last flop with no lock-up latch. In top run 11 the tile's first flop was clocked 48 to 73 ps after the top's flop at FF, and the hold slack of these hops in scan shift (45.3 ps at FF at worst) rested on the hold buffers behind the tile's own ``scan_in`` pins.
     - serious
     - The top's scan stage puts a latch (``scan_lockup_CHAIN_top``) ahead of tile 4 on each of these chains, so every tile boundary of a chain has one, 64 in all.
     - the scan stage on a copy of top run 11's placement (64 latches, 4 on every block chain) and ``check-scan-shift`` on its netlist; the flat scan-shift hold of the next top run
   * - F3
     - The faults that made the flat timing and the top's scan shift check fail were built by hand on copies and not kept, so nothing showed that later versions of the checks still fail on them.
     - minor
     - Eight faults in ``tests/faults``, each a small script that damages a staged copy of the sign-off results, listed as ``[[fault]]`` entries of ``signoff/ccal_checks.toml`` and run by ``make check-faults`` after both sign-off runs.
     - the faults check of ``signoff/ccal_checks.toml`` on the results of tile run 05 and top run 11, 12 of 12 entries caught
   * - F4
     - The tile page gave 912 accumulator flops, six command groups and about 285 flops outside the columns, the figures for 48 columns.
     - minor
     - The counts were redone for 40 columns from the RTL and from the synthesized netlist (760, five and 256), and the tile page gives both in a table.
     - the synthesized tile netlist, 6,136 flops and 320 clock gates
   * - F5
     - ``pix_ready`` comes from the output interface block, whose clock is 600 ps after the block pin at SS, with a 500 ps budget, while our registers sit near 465 ps. It went combinationally into the merge's bypass and push decision and the push select of the 896 FIFO registers, and top run 11 missed the neighbours' clock by 60.1 ps at SS there.
     - serious
     - ``pix_ready`` goes into one register (``ready_sampled``) and nowhere else, and a two-entry output stage replaces the output register, so the merge learns of a take a cycle later and still moves one beat per cycle. The credit counts the FIFO and both entries (10 places). Block latency stays 5 cycles and a row still drains in 40.
     - top bench ``+test=backpressure`` (``full_rate_stream``, ``ready_toggle``, ``stall_lengths``, ``stall_row_end``, ``stall_mode_change``) and the hold assertion on every run; ``make check-neighbour-top`` on top run 12
   * - F6
     - The flow's repairs read only the SDC, whose budgets count from our own mean clock arrival, so they saw up to 135 ps more time on the inputs than the neighbours give. In top run 11 the ECO's hold repair put an ``HB4xp67`` of 106 ps on ``raw_valid[0]`` to ``raw_valid[3]``, and the flat timing against the capture strip's clock missed by 63.6 ps. The neighbour check printed only its worst path, so the ``pix_ready`` miss hid this one.
     - serious
     - Every repair of the top (tree, global route and ECO) also holds each budget against a 600 ps clock for setup and against the FF-scaled neighbours' clock for hold (``constrain_neighbours``).
     - top run 12, neighbour check at SS (inputs +41.7 ps at ``raw_valid`` of tile 7 after routing); ``make check-handoff``
   * - F7
     - The pixel outputs missed hold against the output interface block at FF (run 11, -6.6 ps), and ``repair_timing -hold`` inserted no buffer on them in 220 iterations (RSZ-0064), even with no setup margin asked.
     - serious
     - The ECO gives each neighbour-facing output that is short of 10 ps a hold buffer ahead of its port buffer, sized by the shortfall (``hold_outputs``).
     - top run 12, neighbour check at FF
   * - F8
     - The top's mutants stood at 26 of 30 against a bar of 85%, and one survivor was a weight bit of tile 5's read-back multiplexer, which no test read.
     - minor
     - A full read-back of all 1,280 weights, and an argument for each of the other four survivors naming the signal that makes it equivalent (verification page).
     - top bench ``+test=readback``; mutants 27 of 30
   * - F9
     - Four branches of the sequencer were not covered and had no exclusion.
     - minor
     - The waits for a free command bus in ``SUB`` and ``UPDATE`` were always true and were removed. The state case's default is excluded with its reason. The wait in ``CLEAR`` was reachable after an abandoned calibration while the tiles kept its block running. Since the tiles end that block on their return to correction, the start's and the settle's guards outlast the busy status, so that wait was always true as well and was removed.
     - top bench ``+test=selftest_exits`` (``calibration_behind_abandoned_block`` and the ``abandoned_block`` cases); coverage 100% of lines and branches
   * - F10
     - The tile's ECO spent 104 minutes in detailed routing for 16 nets, because the router restarted on the routed tile finds 1,524 spacing markers on the clock nets' double-spacing rule and rips up the clock nets over three passes.
     - minor
     - The ECO routes its changed nets alone with every other net held as fixed wiring, and splices their wires back.
     - tile run 06 (9.5 minutes on a copy of run 05) and tile run 07 (rebuilt from a clean checkout)
   * - G1
     - The power check averaged each level over its whole workload run, the tile over 3,517 ns with the self-test in 3,199 of them and the top's own cells over 8,504 ns with the self-test in 1,280, so the IR drop of requirement 8 was judged below the self-test's power. Over the self-test alone the tile draws 45.29 mW against 41.53.
     - serious
     - Each bench prints its power window (``selftest_start_ns``, ``selftest_end_ns``), from the first self-test beat to the first edge of the last pair, and both ``[power]`` tables take it. ``make check-power-window`` shows with a monitor on the RTL that every tile is in the self-test, toggling and full over the window.
     - ``make check-power-window`` and its fault ``power_window_late_end``; ``runs/window_02.rst``
   * - G2
     - At the self-test power the tile's static drop is 5.00 mV on VDD (0.714%) and 4.92 mV on VSS against its 0.7% share, under the north-edge capture registers. The floorplan's estimate took 5.9 ohm for two V5 cuts, where the sign-off analysis takes 11.8 ohm a cut.
     - serious
     - M5 straps widened from 0.12 to 0.216 um, which adds cuts to every V4 and V5 array: 3.64 mV (0.52%) with the grid drawn again on release run 02's tile.
     - ``runs/window_02.rst``; the IR checks of release runs 03 to 05 (0.576% on VDD)
   * - G3
     - The top ECO's short-branch buffer went ahead of the qualifying pin nearest the port. For ``pix_data[75]`` that pin also carried the setup path from ``ready_sampled`` through a 41-load net, and the top's sign-off setup fell to +3.4 ps (flat +3.1 ps) from +15.2 ps.
     - minor
     - The buffer goes ahead of the qualifying pin nearest the launching register.
     - top sign-off setup of release runs 03 to 05 (runs 04 and 05: +18.3 ps)
   * - G4
     - The rebuild time, an aim for a working session and not a target of the specification, stood in ``signoff/pending``, which lists sign-off misses, so the release bars could not pass on main.
     - minor
     - The row left the pending list. Its figure, attempts and limits stay in the README and the run records.
     - ``signoff run ... --release`` of release runs 03 to 05, both levels passing with the release bars in runs 04 and 05
   * - G5
     - The integration notes put the models' optimistic hold partly on via resistance and quoted a clock tree path on ``clk`` (a minimum of 417.7 ps above a maximum of 261.2 ps) with a guessed cause. The figures came from a model of run 11 whose database is gone, and the handed-over SPEF equals sign-off's.
     - minor
     - The notes give the cause read from the files (one late clock-to-output table an output, input hold without derates, the clock tree path as network latency to a tile's pin) and tell the chip to time hold flat, with margins for a parent that uses the models.
     - the model writer's session repeated on release run 02 until it gave the three models byte for byte; ``make check-handoff``, which judges the flat block
   * - G6
     - The hand-off SDC was a copy of ``constraints/``, which sources the sign-off command's own ``sdc.tcl`` for ``at_mean_arrival`` and holds a Tcl switch for the timing views, so a chip timer without them cannot read it.
     - serious
     - ``flow/handoff_sdc.tcl`` writes plain SDC for each level, mode and corner, with every port budget as a delay against the ideal edge (an input adds the reference register's late or early arrival, an output subtracts it).
     - ``make check-handoff-sdc`` (part of ``make check-handoff``): each file read in a bare sta session and every port's slack held to the project constraints' within 0.1 ps; fault ``handoff_sdc_sources_signoff``
   * - G7
     - In release run 03 the top ECO's hold repair split the select net of the output multiplexer with a ``BUFx2`` for 26 of its 39 loads, for the pixel outputs' hold against the neighbours. It judged the new net on wire load models at +72 ps of setup, and routed it took 95 ps, so the top's sign-off setup fell to -49.5 ps at ``pix_data[78]``.
     - serious
     - The outputs facing the neighbours are false paths for hold while the repair runs, and the ECO's own output buffers, which check each output's setup, take their hold.
     - top sign-off setup of release runs 04 and 05, +18.3 ps at ``pix_data[78]``; a dry run of the first round on run 03's routed top placed no hold buffer with more than one load
   * - G8
     - In release run 04 flat timing missed hold at FF by 0.3 ps on ``raw_code[1680]`` into tile 3 (run 03: +0.6 ps). The raw inputs' hold budget counts from the block's mean clock arrival, tile 3's ``clk`` pin is the latest of the eight, and its capture register sits behind its column's clock gate. The tile alone reads the path at +27.2 ps and the tile's views give the top about 30 ps more than flat timing, so neither level's flow saw it.
     - serious
     - The top's Vt stage gives the 3,848 raw input port buffers their RVT twins, of the same footprint, which changes no wire and adds about 2 ps on every raw path at FF. The margin stays thin (+1.7 ps).
     - a flat sta session on run 04's sign-off netlists with the buffers read as RVT (+1.67 ps); run 04's top taken through the changed stage, then its sign-off and ``make check-flat-timing`` (``runs/release_04.rst``); ``make check-flat-timing`` of release run 05, hold at FF +1.7 ps on the same path in func and scan_shift (``runs/release_05.rst``)
   * - D1
     - At 48 columns the south pins of tiles 0 and 7 lie about 574 um from the centre instead of 528 um, 25 to 45 ps more at SS. Release run 02's flat setup at SS was 52.1 ps from tile 7's serializer into the merge's output stage and 55.3 ps from its ``status_empty`` into the sequencer, so the same RTL would keep 7 to 30 ps.
     - serious
     - The derivative registers the tiles' pixels, flags and status bits at the centre before any logic (``CENTRE_STAGE`` of ``ccal_top_pkg``), the block latency grows to 6 cycles, the skid FIFO to 9 entries and the advance window to 6 cycles, with the sequencer's guards one cycle longer. The advance broadcast keeps the register under each tile that the release already had, since the wire from the centre ends in it, and gets no second stage.
     - top bench at 48 columns (``+test=backpressure``: a stall of exactly the FIFO depth and ``pix_ready`` toggling every cycle with no beat lost); placed setup of the derivative's trial top at SS +107.5 ps (``runs/ccal48_top_01.rst``); routed setup of the derivative's first pass, +29.5 ps at SS (``runs/ccal48_top_01.rst``); second pass (``runs/ccal48_top_03.rst``): the top's benches in ``signoff run`` (block latency 6, row drain 48) and ``make check-flat-timing BLOCK=ccal48``, whose paths across the tile boundary meet at SS (+32.8 ps) while two top port paths miss (row E5)
   * - D2
     - At 48 columns the block draws about 11% more current a bump, and with the release's grid the top's drop at the self-test power would exceed its 1.7% share.
     - serious
     - Read on the derivative's trial floorplan with the release's grid, the drop is even along the strip (VDD 11.6 to 11.9 mV at every tile) rather than at the east end. In the static analysis each tile's current enters its M7 supply straps at one place, and nearly all of the top's figure lies in those 0.544 um straps: with their resistance set to zero the release's VSS figure falls from 11.25 to 1.29 mV. Wider M8 or M9 straps gained 0.1 to 0.3 mV; 1.6 um M7 straps in the tile took the derivative's trial from 1.70% to 1.31% on VDD. The first full pass kept the release's straps; the second took 1.6 um straps, which broke the deck's 640 nm maximum M7 width (row E1), so the flow now draws three straps of the release's 0.544 um width where the release has one.
     - second pass, 1.6 um straps (``runs/ccal48_top_03.rst``): sign-off IR of the tile 0.567% and of the top 1.424% over the self-test window; ``make check-ir-sum BLOCK=ccal48`` worst sum 13.81 mV on VDD against 16.8 mV. With the narrower straps (tile run 03, top run 04): tile 0.551%, top 1.224%, worst sum 11.88 mV on VDD (``runs/ccal48_top_04.rst``); tile run 04 0.578%
   * - D3
     - ``COLUMNS`` was a localparam of the released tile package, and D1 and D2 change the top's RTL and scripts shared with the release.
     - serious
     - One RTL and one flow for both designs. The derivative's build defines ``CCAL48`` (module names and ``COLUMNS``), every top switch is a parameter whose 40-column value gives the release's netlist, and ``flow/blocks/ccal.mk`` and ``ccal48.mk`` hold the per-design settings, whose release values leave its stages unchanged.
     - the 40-column synthesis and the changed stages rebuilt from release run 05's inputs and compared byte for byte with its databases (``runs/ccal48_release_unchanged.rst``)
   * - D4
     - With repeaters at most 155 um apart the branches from the middle to the quarter points need two repeaters instead of one, about 40 ps more insertion at SS.
     - minor
     - Planned at about 560 ps at SS against 600 ps.
     - the top's final report in the first pass, latest register 599.8 ps at SS (``runs/ccal48_top_01.rst``); with SLVT clock buffers, ``make check-clock-tree BLOCK=ccal48`` of the second pass: ``clk`` insertion 509.4 ps, skew 81.0 ps at SS (``runs/ccal48_top_03.rst``); top run 04 on tile run 03: 537.2 ps and 100.7 ps at SS, the latest register one of that tile's late port registers (row E4, ``runs/ccal48_top_04.rst``)
   * - D5
     - 43,800 x 48 / 40 = 52,560 cells would leave 2.7% under a ceiling of 54,000.
     - minor
     - The derivative's ceiling is 104,000 in its own limits. Its first synthesis gave 50,298 cells a tile.
     - the derivative's synthesis and placed netlist (``runs/ccal48_tile_01.rst``)
   * - D6
     - In release run 05 the flat hold at FF of ``raw_code[1680]`` into tile 3 is +1.7 ps: the raw inputs' budget counts from the mean ``clk`` arrival, and tile 3's pin is the latest of the eight (26 ps after tile 6's at SS). A longer trunk can spread the pins further.
     - serious
     - The first routed ECO round of the derivative's top balances the tile pins by Vt swaps of the buffers that serve one tile alone, to within 6 ps at SS, and the tile's flow repairs hold on the raw inputs against a minimum input delay of -20 ps.
     - tile pins within 4.7 ps at SS and 7.2 ps at FF in the first pass's final report (``runs/ccal48_top_01.rst``); second pass (``runs/ccal48_top_03.rst``): tile pins within 6.2 ps (SS), 9.0 ps (TT) and 11.7 ps (FF) in ``make check-clock-tree BLOCK=ccal48``, and the flat raw-input hold at FF +17.9 ps in ``make check-flat-timing BLOCK=ccal48`` (func and scan_shift); top run 04: tile pins within 5.7 ps at SS (``runs/ccal48_top_04.rst``)
   * - D7
     - A clean release run of the 40-column block took 4 h 36 min, so one run of both designs would pass a session's eight hours.
     - serious
     - Each design has its own ``make signoff`` and ``make release`` (``BLOCK=ccal`` or ``BLOCK=ccal48``) and its own pending rows, which never block the other's release bars.
     - ``signoff run signoff/ccal_tile.toml --release`` on release run 05's databases with the derivative's pending rows present: SIGNOFF PASS, and ``signoff/ccal_top.toml --release`` with all nine rows: SIGNOFF PASS (``runs/ccal48_release_unchanged.rst``); one clean ``make release BLOCK=ccal48`` not yet run
   * - E1
     - The second pass's 1.6 um M7 supply straps of the tile break the deck's maximum M7 width of 640 nm: 24 markers of M7.W.2 in the tile's sign-off run, 213 in the top's.
     - serious
     - Three straps of the release's 0.544 um width at a 3.6 um pitch where the release has one at 10.8 um (``TILE_M7_STRAP``), 44 straps a rail where there were 15, the same metal.
     - the tile's floorplan stage with the new straps (44 M7 shapes of 0.544 um a rail); the tile's ``drc`` in tile runs 03 and 04 and the top's in top run 04: no M7.W.2 marker (``runs/ccal48_tile_03.rst``, ``runs/ccal48_top_04.rst``)
   * - E2
     - The top's neighbour timing at SS misses by 77.3 ps at tile 0's ``raw_valid``: the tile's raw budget counts from the block's mean ``clk`` arrival (475.2 ps at SS) while the capture strip launches at 600 ps, and the tile's flow put a 112 ps hold buffer on ``raw_valid`` ahead of the capture clock gates.
     - serious
     - The tile's flow times the raw inputs' setup 125 ps later than the budget (``TILE_RAW_SETUP_MARGIN``), in the flow alone.
     - top run 04 on tile run 03: ``make check-neighbour-top BLOCK=ccal48`` inputs' setup at SS +39.9 ps at tile 0's ``raw_valid``, and ``make check-handoff BLOCK=ccal48`` passes (``runs/ccal48_top_04.rst``)
   * - E3
     - The tile ECO's routed repair stops on pins without an access point (DRT-1231) in three attempts on both passes; the router, restarted on the routed tile, begins from about 4,200 spacing markers over the whole tile.
     - serious
     - The derivative's ECO repairs by Vt swaps alone (``TILE_ECO_ROUTE``) and walks a hold path back to a cell that is not yet RVT; the one slew miss it cannot mend (325.8 ps against 320 ps) is pending. Not mended: the routed repair itself.
     - tile run 02 (``runs/ccal48_tile_02.rst``): hold from -0.4 to +0.8 ps by the walk-back step; tile run 04, with the walk for paths under 5 ps: +7.0 ps at FF in sign-off (``runs/ccal48_tile_04.rst``). One more attempt at a routed change on tile run 04's final database (one net's wires removed, then ``detailed_route``): the router's first iteration went from 0 to 1,467 violations over 80% of the tile in 17.5 minutes and was stopped, the same restart behaviour as before; with the clock nets' non-default rule taken off (776 nets) the same restart began from 1 violation and ended with 0 after two iterations (33 minutes on 3 threads), so the ECO's routed repair now takes the rule off first (commit b440d69), not yet run as a stage
   * - E4
     - The tile's port registers spread 51.1 ps (SS) to 53.9 ps (FF) from their mean against 50 ps, the latest being ``u_command.update_column[2]``. Its clock path was not read; on the shift hold paths of the same run the tree for the ungated registers shows a 52 ps branch wire after ``clkbuf_1_0__f_clk_regs`` at FF.
     - minor
     - The late registers hang on the far leaves of one branch net of that tree, which drives 15 leaf buffers over about 250 um, because the tree builder stopped branching at 23 leaf clusters. The derivative clusters registers within 15 um (``TILE_CTS_SINK_CLUSTER``), which gives 41 clusters and a second level of branching.
     - ``scripts/port_register_clocks.tcl`` on tile run 03 and on the tree variants at global route: 66.5 ps with the 30 um clusters, 23.4 ps with 15 um (``runs/ccal48_port_skew.rst``); sign-off of tile run 04: 25.2, 26.0 and 27.0 ps at SS, TT and FF (``runs/ccal48_tile_04.rst``)
   * - E5
     - In the flat block two top port paths miss: setup at SS -2.4 ps at ``pix_data[38]`` and hold at FF -10.6 ps at ``pix_ready`` into ``u_merge/ready_sampled``. The flat check counts their budgets from the flat block's reference register, the top's flow from the top's own registers, which leave the tiles out.
     - serious
     - One reference for the block's budgets, the mean arrival at the top's own registers (specification, "48-column derivative", "Port budget reference"); the flat checks read the top's sign-off reference registers and count from them.
     - ``make check-flat-timing BLOCK=ccal48`` on the second pass's sign-off results with the new reference: setup at SS +4.3 ps, hold at FF +2.0 ps in both modes (``runs/ccal48_flat_reference.rst``); on top run 04: setup +24.7 ps, hold +10.0 ps (func) and +5.4 ps (scan_shift) (``runs/ccal48_top_04.rst``)
   * - E6
     - With the fourth tile (tile run 04), whose range of insertion no longer holds the late port registers, the top's tree aimed the tile pins 30 ps later, and hold repair at the tree stage stopped on RSZ-0060 with 4,677 endpoints. Per-pin delay stages had spread the pins from 280.9 to 311.0 ps, and with an SLVT trunk but LVT sector trees and delay stages the top's registers, balanced at SS, sat about 60 ps before the tiles' at FF, so every tile's raw inputs missed hold at its pins.
     - serious
     - The tile pins take the delay stages of their mean shortfall, and every buffer of the top's clock takes the design's Vt (``CLOCK_TREE_VT``); the release is LVT throughout, so its commands are unchanged.
     - the clean rebuild's top from its tree stage on (``runs/ccal48_top_05.rst``): tile pins 278.6 to 281.0 ps, hold repair at the tree stage 44 buffers
   * - E7
     - In top run 04 the second routed ECO round's hold buffers beside the pixel pins at the south edge left 61 routing violations after every net had been routed again, and the build stopped.
     - serious
     - A round whose routing stays dirty is discarded with a warning, and its input goes on, so that sign-off judges what it was to mend.
     - top run 04, with the round discarded by hand: sign-off's slack and electrical pass (``runs/ccal48_top_04.rst``)
