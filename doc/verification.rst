Verification
============

Both levels are checked against a Python reference model (``model/ccal_model.py``), whose vectors ``model/make_cases.py`` writes into ``tests/cases/`` (``--check`` compares the committed files with a fresh run).
The benches are written from the interface and level pages, not from the RTL, and the sign-off command runs them on the RTL, draws mutants from the design and measures coverage.

The same two benches serve the 48-column derivative.
The model takes its column count from the ``CCAL_COLUMNS`` define of the build, or from the tile package's default of 40, so ``make_cases.py --columns 48`` writes the derivative's cases into ``tests/cases/ccal48/`` and leaves the release's files alone.
Each bench instantiates the design through ``CCAL_TILE`` or ``CCAL_TOP``, which default to the release's names, and reads its cases from the folder that belongs to its ``COLUMNS``.

Benches
-------

================================ ===================================================================================
Level                            Runs (``+test=``)
================================ ===================================================================================
``ccal_tile``, ``ccal48_tile``   correction, calibrate, extremes, drops, weights, workload, reset, block_end, random
``ccal_top``, ``ccal48_top``     correction, calibrate, workload, ring, alignment, alignment_under_stall, refusals,
                                 selftest_exits, mode_change, resets, backpressure, readback
================================ ===================================================================================

Every case runs at both widths.
Sizes follow ``COLUMNS`` (drain lengths, row spacing, the ``ID`` register, block columns of the window), and the FIFO depth is read from the top package.
The tile's ``calibrate`` run measures all four MSBs of every column and reads each new weight back exactly, and its ``workload`` run prints the self-test window.
Its ``block_end`` run leaves accumulation blocks for correction and for self-test before their 32nd row, at their first edge and with their 32nd row, and starts blocks with ``acc_add`` or ``acc_sub`` sampled in correction or self-test.
After each block a ``weight_update`` and a read of every column show the accumulators, so a row captured at the edge of a change to correction must have counted and any later row must not.
A weight write sampled with that change must be ignored, and a read or write at the next edge must be taken.
The top's ``resets`` run applies each reset alone and both together in mid-traffic, each after an odd and an even number of ring writes, with a ring access at the first edge that may take a frame and rows at the first edge that may capture one.
Its case ``frame_running_at_ring_reset_end`` holds ``ring_rst_n`` low for 40 ns under a frame that ends with the release edge, one, two or eight bytes after it, and whose bytes after the release read as a write of ``SETTLE`` with hop 0.
No byte of that frame may leave and ``SETTLE`` must keep its reset value, and the access that follows at once must be answered whole and take its write.
A ring node that stops discarding the frame before it ends forwards its last bytes, and one that keeps discarding after it ended loses the first byte of the next frame, so either fails the case.

The top's analog die model returns, for each block column and swap word, codes whose 32 consecutive conversions add up to the model's sum, with a per-column wobble added or taken away by a fixed sign pattern.
The first rows after a swap change are transitional and wrong, so a calibration that accumulates one of them ends with a wrong weight.
During a calibration the top bench also fetches weights from the far end of the read chain, and each fetch must return either the nominal or the calibrated weight, never a mixture.

In every run of the top bench an assertion checks that ``pix_valid`` and ``pix_data`` hold in the cycle after one in which ``pix_valid`` is high and ``pix_ready`` low.
It is off while ``rst_n`` is low, because the core reset clears the output at once.
The scoreboard matches every beat taken against the rows presented, so a lost, repeated or reordered beat fails the run.

Bench figures
~~~~~~~~~~~~~

The benches print these figures as ``FIGURE`` lines, and the sign-off command records them.
The 40-column figures are the release's.
The top's power window opens when the self-test's start write returns and closes two pairs before the end of its run of 16 pairs, so it grows with the drain length.

=================================================== =============== ===============
Figure                                              40 columns      48 columns
=================================================== =============== ===============
``tile_latency_cycles`` (tile)                      4               4
``selftest_start_ns``, ``selftest_end_ns`` (tile)   53.5, 3170.5    61.5, 3802.5
``tile_columns`` (``ID[7:0]``)                      40              48
``block_latency_cycles``                            5               6
``row_drain_cycles``                                40              48
``stream_first_beat_cycles``                        5               6
``stream_row_drain_cycles``                         40              48
``selftest_start_ns``, ``selftest_end_ns`` (top)    3763.7, 4883.7  4113.7, 5457.7
a row with ``pix_ready`` toggling                   79 cycles       95 cycles
=================================================== =============== ===============

Backpressure
~~~~~~~~~~~~

The ``backpressure`` run drives ``pix_ready`` in fixed patterns, and each of its cases can also be run alone under its own name.
Unless a case says otherwise, every row must leave whole, with ``DROPS`` and ``ALIGN_ERRORS`` unchanged.

===================== ==============================================================================================
Case (``+test=``)     Checks
===================== ==============================================================================================
``full_rate_stream``  24 rows every 40 cycles with ``pix_ready`` high leave as one stream of 960 beats without a gap.
                      Every row drains in 40 cycles, and its first beat is taken ``FIRST_BEAT_CYCLES`` after its
                      ``raw_valid`` edge.
``ready_toggle``      ``pix_ready`` is high in every other cycle, in either phase, for six rows every 96 cycles.
                      Rows every 40 cycles then outrun the half rate, and each one either leaves whole or is dropped
                      and counted in ``DROPS``.
``stall_lengths``     A row arrives with ``pix_ready`` low, and ``pix_valid`` must still rise ``FIRST_BEAT_CYCLES``
                      after ``raw_valid``. Then 25 rows every 64 cycles each meet one stall of 1, 2, 8, 9 or 10
                      cycles (the FIFO depth, and the FIFO with one and with both output entries full) at beat 0, 1,
                      20, 38 or 39, and each row must take 40 cycles plus its stall.
``stall_row_end``     Pairs of rows back to back, with ``pix_ready`` low over the last beat of the first row and
                      the first beat of the second, as one stall or two, of 1 to 80 cycles.
``stall_mode_change`` A self-test is requested while beat 10, and then beat 39, is stalled. The mode must wait, so
                      the beat holds and the signature keeps its old value. The row then leaves whole, ``pix_valid``
                      stays low through the self-test with ``pix_ready`` low, the signature matches the model, and
                      a row offered after the return leaves whole once ``pix_ready`` rises.
===================== ==============================================================================================

``FIRST_BEAT_CYCLES`` is the first-beat latency given on the Interface page (Pixel stream, and 48-column derivative): 5 cycles at 40 columns and 6 at 48, because the derivative registers the tile outputs at the centre.
A define of that name sets it if the figure changes.
The stall lengths follow the top package's FIFO depth, 8 at 40 columns and 9 at 48, so both widths are stalled for exactly the FIFO depth and for one and two cycles more.
The full-rate stream prints the latency and the longest drain as ``FIGURE stream_first_beat_cycles`` and ``FIGURE stream_row_drain_cycles``.

Weight read-back
~~~~~~~~~~~~~~~~

The ``readback`` run first calibrates the block with the analog die model, so that every MSB of every column holds its own measured weight.
It then fetches every weight through ``WIN_ADDR`` and ``WIN_DATA`` (1,280 at 40 columns, 1,536 at 48), compares each with the model's calibrated value and writes its complement through ``WIN_DATA``.
When every weight has been written, a second pass fetches them all again and expects the complements.

The first pass checks the calibration of every MSB in every column exactly, where the pixels of the other runs show each weight only to a quarter LSB.
Between them, the two passes show every bit of every weight to the tiles' read multiplexers once as 0 and once as 1, so a multiplexer input stuck at either value fails the run whatever the calibration gave.
The second pass also catches a write that changed another weight.
We need the written complements because neither the calibrated nor the nominal weights have both values in every bit position.
For example, W8 of column 18 in tile 5 of the 40-column block calibrates to 0x0FF1, so the first pass alone misses its bit 6 input stuck at 1.
A second calibration with another die cannot give the complements either, because each weight is built on the sum of the weights below it.

The accesses are paced by the ring and the tiles are idle, so the run slows ``clk`` to 40 ns for them, four times the ``ring_clk`` period, and restores 1.0 ns afterwards.
The request crossing expects the core to take a request within 7 ``ring_clk`` cycles, and here the run never sends a window access while ``pending`` is high, so the held request cannot change before the core takes it.
The 12 ``ring_clk`` cycles within which a fetch completes hold only at 1.0 ns, so each access polls ``WIN_STATUS`` until ``pending`` falls.
Each weight costs three window accesses (fetch, write and fetch), about 57 ``clk`` cycles at 40 ns.
The other runs apply the 1.0 ns clock throughout.

Run time
~~~~~~~~

The tile's nine runs take about 1 s together at either width.
The top's twelve take about 102 s of processor time at 40 columns and 127 s at 48 (release 1.1: about 150 s), against the sign-off command's aim of 40 s, so the top's gate-level and mutant runs are slow.
The ``readback`` run is 58 to 73 s of that, and ``resets`` 11 to 12 s.
The ``abandoned_block`` cases add about 12 s to ``selftest_exits`` at 40 columns and 14 s at 48, measured alone.
With them, the sign-off command's bench took 137 s and 195 s of run time, on a machine shared with layout runs.
With a single pass of fetches at 10 ns the top took 71 s and 99 s, of which the ``readback`` run was 27 and 38 s.
A bench that fetches every weight twice cannot come much closer to that, because each fetch keeps the core busy for about 20 ``clk`` cycles whatever the clock period.

Abandoned calibrations
~~~~~~~~~~~~~~~~~~~~~~

The ``selftest_exits`` run also ends calibrations early, by each reset and by the time-out, and checks what the block does next.
Its cases print their names in the log and run only within it, except the five of ``abandoned_block`` and the twelve of ``fetch_at_timeout``, which can also be run alone under those names.

======================================= ======================================================================================
Case                                    Checks
======================================= ======================================================================================
``calibration_start_cut_by_ring_reset`` A ring reset arrives while a calibration start waits for a stalled row. No swap word
                                        leaves, a second start is refused, the calibration ends with ``cal_abort`` and the
                                        stalled row leaves whole.
``calibration_timeout``                 With ``TIMEOUT`` at 1 and no rows, the calibration ends with ``cal_abort`` and the swap
                                        word returns to 0.
``calibration_behind_abandoned_block``  The time-out abandons a calibration 10 rows into the add block of W8. Five rows in
                                        correction then leave whole. A new start waits for a draining row, which leaves
                                        whole, and a row sent during the wait is refused and counted in ``DROPS``. The tiles
                                        ended the old block on their return to correction, so every swap word of the new
                                        calibration, the first included, takes 36 rows (4 settle rows and a block of 32). It
                                        ends with ``cal_done``, and the weights match the model.
``abandoned_block``                     Five cases, each behind a calibration that the time-out (``TIMEOUT`` 1, ``SETTLE`` 0)
                                        abandons 2 to 13 rows into the add block of W8, with no row after it. The swap word
                                        must hold for 256 cycles after the last row and then return to 0, and ``STATUS`` must
                                        show ``cal_abort`` alone. A fetch, and in the next case a weight write, must show
                                        ``pending`` low 15 ``ring_clk`` cycles after its byte 4, and the weight must read back.
                                        A calibration and a self-test started behind a fetch, with rows every 2 cycles, must
                                        end with ``cal_done`` and ``test_done``, the fetch must complete, and the weights and the
                                        signature must match the model. The last case cuts the add block 4 to 13 rows in with a
                                        ring reset of 40 ns, rows coming every 64 cycles, and then expects a fetch and a new
                                        calibration to complete in the same way.
``fetch_at_timeout``                    Twelve cases, each a calibration that the time-out (``TIMEOUT`` 1, ``SETTLE`` 0)
                                        abandons 6 rows into the add block of W8, with a fetch that reaches the core while
                                        the tiles wait in that block. In two cases the fetch is sent within 40 cycles of the
                                        last row and waits for the block; in ten it is timed from rows that start at each
                                        phase of ``ring_clk``, so that it reaches the core at ten consecutive edges around the
                                        time-out. The calibration must end with ``cal_abort`` alone and ``busy`` low, the fetch
                                        must complete and read the weight, and the weights must match by pixels at the end.
``calibration_cut_by_core_reset``       ``rst_n`` in mid-calibration. ``swap_ctl`` is 0 from the fourth ``clk`` edge, ``STATUS``
                                        reads 0 and the weights are back at nominal.
``calibration_cut_by_ring_reset``       A ring reset in mid-calibration ends it with ``cal_abort`` and the swap word at 0.
======================================= ======================================================================================

In ``calibration_behind_abandoned_block`` a row comes every 16 cycles, so no row passes between the end of a block and the next command, and every count is exact.
``SETTLE`` stays at 4 because the die model makes the first four rows after a swap change transitional.
The case adds about 3 s to the run.

The ``abandoned_block`` cases take their row counts, columns and bits from the seed.
The calibrations in them run with ``SETTLE`` at 4, so that their weights can be compared with the model.
A tile that kept an abandoned block running would fail every case, because the fetch, the write or the start would then wait for rows that never come.

Mutants
-------

The mutant check runs on all four levels, with the module names written out in the RTL under the derivative's define ``CCAL48``.

=================== ================ ================ ============================================
Level               All mutants      Control          Survivors
=================== ================ ================ ============================================
``ccal_tile``       30 of 30 (100%)  19 of 20 (95%)   the capture clock gate enable below
``ccal48_tile``     30 of 30 (100%)  19 of 20 (95%)   the capture clock gate enable below
``ccal_top``        27 of 30 (90%)   19 of 20 (95%)   mutants 2, 13, 20 and 96 below
``ccal48_top``      27 of 30 (90%)   19 of 20 (95%)   mutants 2, 13, 21 and 96 below
=================== ================ ================ ============================================

The top's figures are from the bench with the two-pass read-back, the tiles' from ``--only lock,design,bench,mutants,coverage`` on the same commit's tile bench.

The one-line fault of ``ccal_ring_node.sv`` that clears the discard flag while ``ring_in_frame`` is high, where the RTL clears it while the flag is low, is caught by the ``resets`` case ``frame_running_at_ring_reset_end``.
Built with that line changed, and with the sign-off command's Verilator command line for the bench, ``+test=resets`` at 40 columns ends ``BENCH FAIL 11 errors``, all in that case: the frame that ends with the release edge costs the next read its first byte (5 bytes answered), the frames of 6 and 12 bytes send bytes after the release, and the frame of 12 bytes writes 0x5A to ``SETTLE``.
With the RTL unchanged the case passes at 40 and 48 columns (``signoff run --only bench``, 16 of 16 items at each width).
Before the second pass, mutant 0 of ``ccal_top`` survived: bit 6 of W8 of one column stuck at 1 on the weight read path, a bit that the calibrated weight happened to hold at 1.

Release 1.3
~~~~~~~~~~~

In the sign-off runs of top run 22 (the recorded run and the release run) the top caught 27 of 30 mutants and 20 of 20 control mutants, with the same survivors 2, 13 and 20 as release 1.2, and covered 100% of its 628 lines and 306 branches, with the same point of the sequencer's state case left out. The tile is release 1.2's.

Release 1.2
~~~~~~~~~~~

In the sign-off runs of release run 09 the tile caught 30 of 30 mutants and 19 of 20 control mutants (survivor: control 98, the capture enable of column 0 stuck at 1), and the top caught 27 of 30 and 20 of 20 (survivors 2, 13 and 20).
Both levels covered 100% of their lines and branches, the top with the one point of the sequencer's state case left out.

Release 1.1
~~~~~~~~~~~

The tile's figures are from ``signoff run --only lock,design,bench,mutants``, and the top's from ``signoff run --only mutants`` on the merge with the two-entry output stage, both with the landing draw.

=============== ================== ====================== ==========
Level           All (bar 85%)      Control (bar 70%)      Survivors
=============== ================== ====================== ==========
``ccal_tile``   29 of 30 (96.7%)   19 of 20 (95%)         2
``ccal_top``    27 of 30 (90%)     19 of 20 (95%)         4
=============== ================== ====================== ==========

Before the ``readback`` run the top caught 26 of 30, and the read multiplexer input of W8 bit 6 in column 18 of tile 5, stuck at 1, survived.
The ``readback`` run now catches it, because that weight reads 0x1040 instead of 0x1000.

The tile's survivors are known weaknesses of the tile bench, and they stay listed until a sharper test catches them.

=========================================================== ================================================================
Survivor                                                    Likely reason that the bench misses it
=========================================================== ================================================================
a prefix adder's group propagate of one column stuck at 0   the group lies where the addends never carry across it in the
(``ccal_tile_prefix_adder.sv``)                             vectors, so no pixel changes
the capture clock gate enable of column 0 stuck at 1        the capture register then loads every cycle, and the row flags
(``ccal_tile.sv``)                                          decide what is used, so the output is the same
=========================================================== ================================================================

The top's four survivors change no output under any input that the specification allows, for the reasons below.
The sign-off command's proof did not settle them within its time limit, and we have no formal proof of our own, so they rest on these arguments.

=========================================================== ================================================================
Survivor                                                    Why no output changes
=========================================================== ================================================================
the sequencer's idle decode in ``take_cal`` with            The decode then also matches ``CAL_WAIT``, so only a
``state[0]`` stuck at 0 (``ccal_sequencer.sv``)             ``cal_start`` that reaches the core while a calibration waits to
                                                            start could differ. The register file sends a start only while
                                                            its ``busy`` view is low, and that view is high from the first
                                                            start (``cal_pending``) until the status copy shows the core
                                                            back in correction. After a ring reset the first copy arrives
                                                            before byte 4 of the first frame.
the serializer's reset term in ``emit`` stuck at 1, tile 2  Without it a serializer can emit one pixel in the first cycle of
(``ccal_tile_serializer.sv``)                               its ``reset``. ``held`` is 0 after that edge and ``load`` keeps
                                                            it at 0 until the reset ends, so no later cycle differs. That
                                                            pixel reaches the merge 2 cycles after the core reset began,
                                                            while the merge is still held in reset for a reset of the
                                                            specification's minimum length. Only a shorter ``rst_n`` pulse
                                                            could show it.
bit 1 of the request ``number`` inverted on ``send``        The number then steps 0, 3, 2, 1 instead of 0, 1, 2, 3. Both
(``ccal_config_sync.sv``)                                   start at the reset value 0, repeat every four requests and flip
                                                            bit 0 at every request. The number is used only through bit 0,
                                                            the toggle that the core synchronizes, and through the
                                                            comparison of its echo with itself (``reflected`` in the
                                                            register file), and a one-to-one relabelling changes neither.
control: ``block_active`` stuck at 0 in ``busy_next`` of    That tile's ``status_busy`` falls during an accumulation block,
tile 5 (``ccal_tile_command.sv``)                           but the top's busy flag is the OR of all eight tiles, which run
                                                            every block in lockstep, so it stays high. Inside the tile the
                                                            busy state only makes a command ignored, and the top sends none
                                                            while its busy flag is high.
=========================================================== ================================================================

Coverage
--------

Line and branch coverage, measured by ``signoff run --only coverage``, is 100% and 100% for the tile, at 40 columns (``ccal_tile``) and at 48 (``ccal48_tile``).
In release 1.1 the top reached 100% of its 628 lines and 100% of its 306 branches.
At 40 and 48 columns the top reaches 100% of its lines and branches (628 and 308 points at 40 columns, 636 and 310 at 48), measured with the bench before the two-pass read-back, which only adds to it.
One point is left out there, the default item of the sequencer's state case, which the sign-off configuration excludes because the state register never holds one of the four unused codes.
With the ``abandoned_block`` cases and the sequencer's ``CLEAR`` wait removed, the top at 40 columns covers 628 of 628 lines and 306 of 306 branches.
