Top level
=========

The top level (``ccal_top``) joins eight tiles into one block.
It runs the register ring, calibrates the tiles, drives the row self-test and merges the eight tile pixel streams into one 112-bit stream.
The tiles sit in a row along the north edge as ``g_tile[t].u_tile`` (t = 0 west to 7 east), and the top's own logic lies in a strip below them.
Everything that decides something sits at the centre of the strip, beside the clock and pixel pins.
Under each tile there is only a register stage for the commands and one stage of the weight read chain.
This page describes the behaviour seen at the block ports and in the ring registers.
The port, command and register contract is on the Interface page, and the tile's own timing is on the Tile page.
The 48-column derivative (``ccal48_top``) adds a register stage at the centre, and the last section gives what changes with it.

=================== ==================== ============ ============================================================
Unit                Module               Place        Job
=================== ==================== ============ ============================================================
ring node           ``ccal_ring_node``   centre       byte bus, hop count, responses
register file       ``ccal_registers``   centre       settings, sticky flags, refusals, view of the core
request crossing    ``ccal_config_sync`` centre       requests from ``ring_clk`` to ``clk``
status crossing     ``ccal_status_sync`` centre       core status from ``clk`` to ``ring_clk``
sequencer           ``ccal_sequencer``   centre       modes, calibration steps, command register
self-test source    ``ccal_selftest``    centre       pair count, ``ctl_phase`` and ``ctl_toggle``
weight window       ``ccal_window``      centre       weight fetch and write through the command bus
merge               ``ccal_merge``       centre       alignment check, skid FIFO, output stage, ``ctl_advance``
skid FIFO           ``ccal_fifo``        centre       8 beats of 112 bits
signature register  ``ccal_signature``   centre       112-bit MISR
command stage       ``ccal_broadcast``   under a tile one register stage of the command bus
read chain stage    ``ccal_read_chain``  under a tile one register of the 16-bit weight read bus
reset synchronizers ``ccal_reset_sync``  centre       reset release in each clock domain
reset crossings     ``ccal_sync``        centre       each reset in the other clock domain
=================== ==================== ============ ============================================================

Clock gates are the ``ccal_clock_gate`` wrapper, with ``scan_en`` as test enable.
The top gates the FIFO entries, the two entries of the output stage (one gate), the signature, both ends of the status crossing and the core end of the request crossing, 13 gates in all.
A gate sees the clock ahead of its registers, by the depth of the tree behind it, so no gate's enable depends on the tile flags, on ``pix_ready`` or on its sampled copy.
The FIFO entry under the write pointer is clocked while a beat can come (``stream`` with no discard in progress), the output stage while a beat can come or the FIFO holds one, and the signature throughout a self-test.
The flags and the sampled ``pix_ready`` then select new data or the old value at their D pins.
Their registers therefore hold the same values in every cycle as with the flags in the enables.

Clocks and resets
-----------------

The core logic runs on ``clk`` and the ring node, the register file and the ring end of both crossings run on ``ring_clk``.
Each reset pin is brought into each domain by its own synchronizer.

======================= =================== ============== ==========================================================
Internal reset          Synchronizer        Clock          Use
======================= =================== ============== ==========================================================
core reset              ``ccal_reset_sync`` ``clk``        every ``clk`` register and, through the command bus, the tiles
ring reset              ``ccal_reset_sync`` ``ring_clk``   ring node and register file
core reset in ring      ``ccal_sync``       ``ring_clk``   ring end of both crossings, ``STATUS.core_reset``
ring reset in core      ``ccal_sync``       ``clk``        core end of both crossings, end of a running operation
======================= =================== ============== ==========================================================

``ccal_reset_sync`` asserts at once when its pin falls and releases at the second rising edge after the pin rises.
``test_mode`` high bypasses it, so the reset then follows the pin for scan.
Its two flops are the only ones in the top with an asynchronous reset, because no ASAP7 scan flop has one.
Every other register resets synchronously from one of the four signals above.
``ccal_sync`` is a plain two-flop synchronizer, so the reset of the other domain asserts and releases two edges after the pin in either direction.
The ring end of each crossing is reset by the ring reset or the core reset in ring, and the core end by the core reset or the ring reset in core.
So both ends of every handshake are held while either reset is asserted.

The tiles take their ``reset`` through the command bus, and it reaches the tile pins 2 ``clk`` cycles after the core reset.
``pix_valid`` is the valid flag of the output stage entry on show, gated by the core reset, so it falls as soon as ``rst_n`` falls.
``ring_out_frame`` is gated by the ring reset in the same way.

After ``rst_n`` rises, the core reset releases at the second rising ``clk`` edge, or the third when ``rst_n`` rises close to an edge.
The tiles capture rows sampled from the third edge after that release.
A row sampled earlier is not captured and not counted.
After ``ring_rst_n`` rises, the ring reset releases at the second rising ``ring_clk`` edge, and the ring node takes a frame whose first byte is sampled at the next edge or later.
A frame that is already running when the ring reset ends is neither forwarded nor acted on.

Minimum length
~~~~~~~~~~~~~~

Each reset must be low for at least 4 ``ring_clk`` periods (40 ns) with both clocks running.
The synchronizer that carries ``rst_n`` into the ring domain must sample it low at least once, or the ring end keeps a transfer count that the core end has lost.
A pulse of 4 periods is sampled low by at least two ``ring_clk`` edges even with one edge lost to metastability.
The core end is then held for at least 40 ``clk`` cycles, well beyond the 4 cycles that the tiles need.

Effect of each reset
~~~~~~~~~~~~~~~~~~~~

Both resets return every register of the ring to its reset value, except the settings after ``rst_n`` alone.

=========================== ================================================================================
Reset                       Effect at the top
=========================== ================================================================================
``rst_n`` alone             Every ``clk`` register and the core end of both crossings are reset, and the tiles
                            return their weights to nominal. The ring end of both crossings is reset as well,
                            so the sticky flags, ``DROPS``, ``ALIGN_ERRORS``, the signature, the fetched weight
                            and ``WIN_STATUS.pending`` read 0. ``SETTLE``, ``TEST_PAIRS``, ``TIMEOUT`` and
                            ``WIN_ADDR`` keep their values. While the core reset in ring is asserted, writes
                            to ``CONTROL`` and ``WIN_DATA`` are refused with the error flag.
``ring_rst_n`` alone        The ring node, the register file and both crossings are reset. The core also clears
                            ``DROPS``, ``ALIGN_ERRORS``, the signature and the fetched weight, and it ends a
                            pending weight access, so a write not yet sent to the tiles is lost. A calibration
                            that has not finished its steps is abandoned and ends with ``cal_abort``. A self-test
                            finishes its current pair of drains and ends with ``test_done``. Weights are not reset.
both                        As ``rst_n``, with the settings at their reset values.
=========================== ================================================================================

The core keeps no settings between runs.
A start request carries ``SETTLE``, ``TEST_PAIRS`` and ``TIMEOUT`` with it, and the sequencer keeps them for that run.
After ``rst_n`` alone the core therefore holds nothing that could differ from the ring registers, and after ``ring_rst_n`` alone the next run uses the defaults.
A request that was on its way to the core when a reset arrived is not performed.
A write whose byte 4 falls within 3 ``ring_clk`` cycles after ``rst_n`` falls can be answered without the error flag and still be lost, because the core reset in ring takes that long to assert.

The end of an operation that a ring reset cuts short is reported after the reset.
The sequencer leaves an operation only while the ring reset in core is released, so ``cal_abort`` or ``test_done`` appears in ``STATUS`` once the ring reset ends.

Tiles and the command bus
-------------------------

Commands
~~~~~~~~

The sequencer drives one command register at the centre.
Its fields go to a command stage under each tile, and from there straight to the tile pins.
Every tile therefore sees every field in the same cycle, one cycle after the command register, and the tiles stay in lockstep.
We call the cycle in which a value is in the command register cycle c, so the tile pins show it in cycle c + 1.

====================== ============================== ====================================================================
Command register field Tile port                      Driven by
====================== ============================== ====================================================================
reset                  ``reset``                      core reset
mode                   ``ctl_mode``                   sequencer state
accept                 ``ctl_accept``                 sequencer state and the merge's alignment recovery
op, bit                ``ctl_op``, ``ctl_bit``        sequencer, or the weight window in a cycle the sequencer leaves free
tile                   ``ctl_select``                 weight window, decoded under each tile as ``tile == t``
column, wdata          ``ctl_column``, ``ctl_wdata``  weight window
swap                   ``ctl_swap``                   sequencer
phase, toggle          ``ctl_phase``, ``ctl_toggle``  self-test source
advance, flush         ``ctl_advance``, ``ctl_flush`` merge
====================== ============================== ====================================================================

A tile ignores a weight access to a column of 40 or more, so such a fetch returns 0 and such a write changes nothing.

Tile status
~~~~~~~~~~~

The tile outputs run straight to the centre, where the status register combines them over all tiles.

================ ==================================================================================
Flag             Set when, at the tile pins one cycle earlier
================ ==================================================================================
tiles empty      every tile shows ``status_empty``
busy             any tile shows ``status_busy``
row              any tile shows ``status_row``
row in all       every tile shows ``status_row``
drop             any tile shows ``status_drop``
skew             some tiles but not all show ``status_row``, or some but not all show ``status_drop``
================ ==================================================================================

The status register therefore shows in cycle c + 1 what the tile pins showed in cycle c.
Pixels and their flags go straight into the merge, whose registers are the top's side of that boundary.

Weight read chain
~~~~~~~~~~~~~~~~~

A read stage under each tile registers the OR of the tile's ``weight_rdata`` and the stage further from the centre.
The west chain runs from tile 0 to tile 3 and the east chain from tile 7 to tile 4, and the weight window ORs the ends of both.
Only the selected tile drives a nonzero value, so the OR delivers its weight 1 to 4 cycles later, depending on its place.

North ports and scan
~~~~~~~~~~~~~~~~~~~~

``raw_code``, ``raw_valid`` and ``swap_ctl`` connect straight to the tiles in the RTL, and the flow adds the port buffers.
``scan_in[i]`` for i = 0 to 7 runs through chain i of tiles 0, 1, 2 and 3 in turn to ``scan_out[i]``.
``scan_in[i]`` for i = 8 to 15 runs through chain i - 8 of tiles 4 to 7.
Chain 16 is for the ``ring_clk`` flops, and ``scan_out[16]`` is tied low until the top's own flops are stitched after placement.

Readout merge
-------------

Beats
~~~~~

The merge looks at the eight tiles' ``pixel_valid``, ``pixel_start`` and ``pixel`` in every cycle.
The flags agree when all eight ``pixel_valid`` are equal and all eight ``pixel_start`` are equal.
A beat arrives when the flags agree and ``pixel_valid`` is high, and its data is ``pixel`` of tile t in bits 14t + 13 to 14t.
A tile emits column k of its row as the k-th pixel, so beat k of a row holds block column 40t + k in lane t.

In correction the merge stores each beat.
When the FIFO is empty and the output stage has a free entry, the beat goes straight into that entry.
Otherwise it goes into the FIFO, and the stage loads the FIFO's oldest beat whenever it has a free entry.

Output stage
~~~~~~~~~~~~

The output interface block sits across the die and drives ``pix_ready`` late in the cycle, so ``pix_ready`` goes into one register beside its pin and nowhere else.
The merge therefore learns whether a beat was taken at an edge only in the cycle after it, and it decides everything from its registers and that sampled copy.
To keep one beat per cycle anyway, the stage has two entries, and a beat can arrive in one while the other is on show.

===================== ====== ===================================================================
Register              Bits   Content
===================== ====== ===================================================================
entry 0, entry 1      2x112  a beat each, behind the stage's clock gate, not reset
entry valid           2      the entry holds a beat, as of the last edge
sampled ``pix_ready`` 1      ``pix_ready`` at the last edge, not reset
shown valid           1      ``pix_valid`` in the last cycle
shown entry           1      the entry on show in the last cycle
===================== ====== ===================================================================

The sampled ``pix_ready`` has no reset, so that no gate stands between the pin and its D pin, and the shown valid flag, which is reset, masks it.

In every cycle the merge works out the stage as it stands after the last edge.

1. The beat shown in the last cycle was taken when the sampled ``pix_ready`` and the shown valid flag are both high.
2. If it was taken, its entry is free, and the entry on show is the other one. Otherwise the shown entry stays on show.
3. ``pix_data`` is the entry on show, and ``pix_valid`` is its valid flag while the core reset is released. This is a two-input multiplexer behind the registers.
4. A new beat or the FIFO's oldest beat goes into the entry on show if that one is free, and into the other entry otherwise. With both entries full, nothing leaves the FIFO and a new beat goes into it.

A beat on show is never replaced, so ``pix_data`` and ``pix_valid`` hold until it is taken.
With ``pix_ready`` high the entries take turns: the beat that arrives in cycle n goes into the free entry at edge n + 1, the beat on show is taken at the same edge, and the new beat is on show in cycle n + 1.
After a stall, a taken entry is refilled from the FIFO in the next cycle while the other entry is on show, so the stage still delivers one beat per cycle.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A row sampled with ``raw_valid`` at edge n shows column 0 at the tile pins after edge n + 3, and the merge puts it on ``pix_data`` after edge n + 4.
So the first beat leaves 5 cycles after the cycle in which ``raw_valid`` was high, when the stream is idle.
With ``pix_ready`` high the 40 beats follow on consecutive cycles.
For example, rows with ``raw_valid`` high in cycles 10 and 50 show ``pix_valid`` from cycle 15 to cycle 94 without a gap.

Advance and the skid FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

The tiles emit a pixel only for a cycle of ``ctl_advance``, and an advance set in the command register in cycle c brings its beat to the merge in cycle c + 3.
When ``pix_ready`` falls, the beats of the advances already sent still arrive, and the FIFO and the output stage take them.

Let H(n) be the number of beats held in cycle n, in the FIFO and the output stage together, after the take of the last edge (0 to 10).
The merge sets the advance in the command register for cycle n + 1 when H(n) plus the number of cycles n - 4 to n in which the command register held an advance is at most 9.
A take makes room only in the cycle after it, so a beat that arrives must find a free place among the 10 even when the beat on show leaves at the end of that cycle.
An advance set for cycle c was allowed with H(c - 1) plus the advances of cycles c - 5 to c - 1 at most 9.
Its beat arrives in cycle c + 3, and by then at most the beats of the advances of cycles c - 4 to c - 1 have joined H, so it finds at most 9 beats held and a free place.
The rule counts one more cycle than the round trip, so nothing is lost even if a tile takes one cycle longer than specified.
With ``pix_ready`` high, H stays at 1 and the advance stays high, so the rule costs no throughput.
With ``pix_ready`` low, H grows to at most 10 and then the advance stays low until ``pix_ready`` returns.
When the merge holds nothing, as in calibration and self-test, the advance is always set.

Alignment errors
~~~~~~~~~~~~~~~~

The bond-landing strip presents a row to all eight tiles in the same cycle, and the merge checks that every tile took it in that cycle.
Two checks run in every cycle in correction and while a start waits:

- the pixel flags at the merge inputs disagree (see Beats), or
- the status register shows skew, that is, the tiles reported a captured or a refused row in different cycles.

Either one starts a recovery, unless one is already running.
The checks stop in the cycle in which the command register first shows mode 1 or 2.
After the return they run again from the cycle in which it shows correction with ``ctl_accept`` high.

The pixel check alone misses a skew while the stream is stalled.
Take a row that seven tiles sample at edge n and tile 2 at edge n + 1 while ``pix_ready`` is low.
Every tile loads it into its serializer before the advance resumes, so all eight emit it together and its flags agree.
Had tile 2 sampled the codes of the next cycle instead, its lane would be wrong and nothing would show it.
The status check sees the seven ``status_row`` pulses alone after edge n + 2, before any pixel of that row can reach the merge.

A recovery must not cut a correct row that the tiles are already draining, because the receiver counts 40 beats a row.
A skewed row can only load into a serializer behind the row before it, so the merge lets that row finish first.
To know what it is owed, the merge counts the beats that are still to come of the last row that every tile loaded.
A row counts as loaded when the status register shows ``status_row`` from every tile and, in the next cycle, no drop.
This is the cycle in which the row's first beat can reach the merge at the earliest.
The count is then set to 40, less one if that first beat arrives in the same cycle, and it falls by one with every beat taken.
Rows that the status register reports while a recovery runs or while the checks do not run are not counted.

A recovery runs in these steps.

1. ``ALIGN_ERRORS`` counts one, saturating at 0xFFFF, and ``ctl_accept`` is low from the next command register cycle.
2. If skew started the recovery and the count is not 0 at the end of that cycle, the merge goes on taking beats until the count reaches 0.
   A disagreement of the pixel flags ends this wait at once.
3. The command register then carries ``ctl_flush`` for one cycle, and every tile pixel that reaches the merge from that cycle on is discarded.
4. The recovery ends in the first cycle, at least 4 cycles after ``ctl_accept`` fell, in which pixels are discarded and the status register shows every tile empty.
   ``ctl_accept`` rises again in the next command register cycle.

The rows around a recovery end as follows.

=============================================================== ==============================================================
Row                                                             Outcome
=============================================================== ==============================================================
a row whose beats have all reached the merge                    leaves normally from the FIFO and the output stage
the row that the count covers, whether it has started or not    leaves whole before the flush
the skewed row                                                  nothing of it leaves. It is flushed, or dropped in the tiles
                                                                where the serializer was busy and counted in ``DROPS``
a row captured after the skewed row, before ``ctl_accept``      lost in the same way
falls at the tile pins
a row that arrives while ``ctl_accept`` is low                  refused by every tile and counted in ``DROPS``
=============================================================== ==============================================================

For example, with ``pix_ready`` low and the last beats of row A in the FIFO, row B is sampled at edge n by seven tiles and at edge n + 1 by tile 2.
The status register shows skew after edge n + 2, and the count is 0 because every beat of A has reached the merge.
``ctl_flush`` is in the command register after edge n + 3 and at the tile pins after edge n + 4, so the serializers, which loaded B at edges n + 2 and n + 3, are emptied at edge n + 6.
A leaves whole once ``pix_ready`` returns, nothing of B leaves, and ``ALIGN_ERRORS`` counts one.
Had A still had beats in the serializers, A would have left whole, the flush would have followed its last beat, and B would have been dropped or discarded.

A skewed row that every tile refuses also counts an alignment error, because the tiles saw its ``raw_valid`` in different cycles.
Nothing of it entered the tiles, so that recovery only flushes and waits.

Mode changes
------------

The sequencer leaves correction only at a row boundary, with the tiles and the merge empty.

1. The start request is taken and ``busy`` rises.
   ``ctl_accept`` is low from the next command register cycle, so every tile refuses new rows, and each refused row counts in ``DROPS``.
2. The tiles drain as far as ``pix_ready`` lets the merge take their beats.
3. The sequencer waits for the first cycle, at least 4 cycles after ``ctl_accept`` fell in the command register, in which the status register shows every tile empty, the FIFO and the output stage are empty after the take of the last edge, no alignment recovery runs or ends, and the weight window is idle.
   In the return of an abandoned calibration, a weight access that still waits for the command bus while a tile is busy does not count against the window: it goes out after the return, once the tiles have ended their block.
   The command register shows the new mode from the next cycle.

The 4 cycles cover the command stage, the tile's pin register and the status register, so a row sampled in the last cycle of ``ctl_accept`` has already cleared ``status_empty`` when the status is first trusted.
Both this wait and the end of a recovery count the 4 cycles from the command register cycle after the start request, or after the cycle in which the recovery started, which is where ``ctl_accept`` falls.
The count starts there even when ``ctl_accept`` was already low, as for a start during a recovery or a recovery while a start waits.
A tile reports empty one cycle after its last pixel has left, and the status register adds one more, so no pixel can still be on its way when the status register shows every tile empty.
Correction resumes the same way, and ``ctl_accept`` rises in the same command register cycle as the mode returns to 0.
``busy`` falls in that cycle, and the sticky flag of the operation is set at the same time.

Calibration
-----------

The calibration runs in mode 1 with ``ctl_accept`` high, and it measures the bits 8 to 11 in turn.
``ctl_bit`` carries j for the whole step of bit 8 + j, except in a cycle that carries a weight window access.

===== ================================================================================================
Step  For j = 0 to 3
===== ================================================================================================
1     Swap word ``1 << 2j``, the positive half of capacitor 8 + j. Wait for ``SETTLE`` rows.
2     ``acc_clear``, and ``acc_add`` in the next cycle. Wait for the end of the block.
3     Swap word ``1 << (2j + 1)``, the negative half. Wait for ``SETTLE`` rows.
4     ``acc_sub``. Wait for the end of the block.
5     ``weight_update``. Wait for its end.
===== ================================================================================================

After bit 11 the swap word returns to 0, the sequencer waits ``SETTLE`` rows once more so that the first corrected rows are settled, and it then returns to correction and sets ``cal_done``.

A row counts towards ``SETTLE`` when ``status_row`` from any tile reaches the status register at least 5 cycles after the swap word changed in the command register.
These are exactly the rows sampled after ``swap_ctl`` changed at the pins.
More rows can pass before the following command reaches the tiles, and they are not accumulated either.
With ``SETTLE`` = 0 the step only waits those 5 cycles.

A command goes out only when the tiles are idle.
After ``acc_add``, ``acc_sub`` or ``weight_update`` is in the command register in cycle c, the sequencer ignores the busy status until cycle c + 4 and then waits until it shows no tile busy.
The weight window uses the same rule, and the sequencer's command wins when both want the same cycle.

Time-out and abort
~~~~~~~~~~~~~~~~~~

From the first swap word to the end of the last ``SETTLE`` wait, the sequencer counts ``clk`` cycles since the last ``status_row`` from any tile in the status register.
When the count reaches 256 times ``TIMEOUT``, the calibration is abandoned.
``TIMEOUT`` = 0 disables the count.
A ring reset also abandons a calibration, from its start request until its last ``SETTLE`` wait has ended.
An abandoned calibration sets the swap word to 0 at once, returns to correction through the mode change above and sets ``cal_abort`` instead of ``cal_done``.
The weights keep the values they had, so bits that finished carry new weights and the others keep theirs.
A tile can still be in an accumulation block then, and it ends that block once its mode pins show correction.
A fetch that waits for that block does not hold up the return (step 3 of the mode change): it goes out in correction once the block has ended.
That fetch, the next weight fetch or write and the next start therefore never wait for rows.

Self-test
---------

A self-test compacts the tiles' output for a known input into a signature.
During it every tile takes a pattern row in every cycle, and every weight register loads its own complement in every cycle.
``pix_valid`` stays low for the whole run.

Sequence
~~~~~~~~

After the mode change the run is counted at the tile pins from cycle 0, the first cycle in which ``ctl_mode`` shows 2.
A drain takes C cycles, where C is ``COLUMNS`` (40), an even number.
The run lasts N pairs of drains, so the tiles take 2CN pattern rows and the weights are complemented 2CN times.

=================== ======== ========== ========== ================================== ============
Tile pin cycle i    ctl_mode ctl_accept ctl_toggle ctl_phase                          ctl_advance
=================== ======== ========== ========== ================================== ============
before 0            0        0          0          0                                  by the merge
0                   2        0          0          0                                  1
1 to 2CN - 1        2        0          1          (i mod 2) XOR (floor(i / C) mod 2) 1
2CN                 0        0          1          0                                  1
2CN + 1 until empty 0        0          0          0                                  1
after               0        1          0          0                                  by the merge
=================== ======== ========== ========== ================================== ============

``ctl_toggle`` starts one cycle after the first pattern row, so that every drain starts on a row of the same parity.
We work the tile's rules (Tile page, Self-test) through, with row i the pattern row that the tiles sample at edge i, at the end of pin cycle i.

- ``ctl_toggle`` sampled at edge t complements the weights at edge t + 2, so they are complemented at edges 3 to 2CN + 2 and end uncomplemented.
- After edge i the weights are complemented exactly when i is odd and between 3 and 2CN + 1.
  Rows 0, 1 and 2 and every even row are therefore computed with true weights, and the odd rows from row 3 on are not.
- Row 0 finds the serializer empty and loads at edge 2, and its column C - 1 leaves at edge C + 2.
  Row C is even and reaches the holding register at that same edge, so it loads with no gap, and so on for every drain.
- Every other row is discarded, the odd ones for their weights and the even ones because the serializer is busy.
- Row Cd has the phase (Cd mod 2) XOR (d mod 2) = d mod 2, so drain d shows 0xAAA in column c when c + d is odd.

Drain d therefore loads row Cd at edge Cd + 2 and emits its column k at edge Cd + 3 + k, so beat k reaches the merge in cycle Cd + 4 + k.

===== =========== ============== ========================= ==================
Drain Pattern row Loads at edge  Beats at the merge, cycle Even columns show
===== =========== ============== ========================= ==================
0     0           2              4 to C + 3                0x555
1     C           C + 2          C + 4 to 2C + 3           0xAAA
d     Cd          Cd + 2         Cd + 4 to Cd + C + 3      0x555 for even d
2N-1  2CN - C     2CN - C + 2    2CN - C + 4 to 2CN + 3    0xAAA
===== =========== ============== ========================= ==================

So every pair of drains shows each column once with 0x555 and once with 0xAAA, always with uncomplemented weights, and drains start exactly C cycles apart.
For example, with N = 1 ``ctl_mode`` shows 2 in cycles 0 to 79 and ``ctl_toggle`` is high in cycles 1 to 80.
The drains load rows 0 and 40 at edges 2 and 42, their beats reach the merge in cycles 4 to 43 and 44 to 83, and the weights are complemented at edges 3 to 82.
Every other pattern row is discarded, and ``ctl_mode`` is back at 0 from cycle 80, before the second drain ends.
The sequencer waits for that drain as in a mode change.

N is ``TEST_PAIRS`` as it stood at the start request, with 0 meaning no limit.
A ``test_stop`` and a ring reset are both acted on at the end of the pair during which the core receives them, so N is then the number of the pair in progress.
A stop or a ring reset that arrives while the start is still waiting gives N = 1.
The self-test has no time-out, because it waits for no row and its own counter ends it.
``test_done`` is set when the top is back in correction.

The pattern replaces the raw codes in every tile, so a row that arrives at the block pins during a self-test is refused.
The tiles report it with ``status_drop`` and it counts in ``DROPS`` like any other refused row.

Signature
~~~~~~~~~

The signature register is a 112-bit MISR with the primitive polynomial

    p(x) = x^112 + x^110 + x^69 + x^67 + 1

It is cleared to 0 in the cycle in which the command register first shows mode 2.
In every following cycle up to the return to correction, each beat that arrives at the merge updates it, and other cycles leave it alone.
The beat enters with the bits of each pixel sorted by parity.
With D the beat (``D[14t + b]`` is bit b of the pixel of tile t), the injected word E is

    E[14t + j] = D[14t + 2j]  and  E[14t + 7 + j] = D[14t + 2j + 1],  for t = 0 to 7 and j = 0 to 6

and with S the signature the update is

    S' = ({S[110:0], 0} XOR (S[111] ? P : 0)) XOR E,  where P = 2^110 + 2^69 + 2^67 + 1

that is, S times x modulo p(x), plus E.
The beats of the trailing rows after ``ctl_mode`` returns to 0 are included.
``SIG0`` to ``SIG6`` show the signature until the next self-test or reset.
A ring reset during a self-test holds the signature at 0 while the ring reset in core is asserted, and the remaining beats of the run then update it.

We sort the bits because of the pattern pixels.
With nominal weights, as after a reset, 0x555 gives the pixel 5460 (0x1554) and 0xAAA gives 10920 (0x2AA8), which is the same pixel shifted by one bit, and the beats of a drain alternate between the two in every lane.
Injected as they are, the 10920 beat is x D when D is the 5460 beat, so the two in that order give (S x + D) x + x D = S x^2.
Every drain that starts with 5460 would then only shift the signature, whatever the datapath computes, as long as it doubles.
Reversing the bit order of each lane would only move this cancellation to the drains that start with 10920.
After the sort the two pixels enter as 0x007E and 0x3F00, which are not one shift apart in either order.
Of all pixels P below 8192, only P = 8191 still cancels against 2P.

For example, after a reset and a run of N = 1, the signature goes through these values.

=================== ====================================
After               Signature
=================== ====================================
beat 0 (5460)       0x01F8_07E0_1F80_7E01_F807_E01F_807E
beat 1 (10920)      0xFFF3_FFCF_FF3F_FCFF_F3FF_CFFF_3FFC
drain 0 (40 beats)  0xF99A_E66B_99B7_FF3F_FCF0_FC3C_0F0F
the pair (80 beats) 0xDA40_A902_AB13_A3F1_702C_CF4C_C2CC
=================== ====================================

``SIG0`` then reads 0xC2CC and ``SIG6`` reads 0xDA40.

Register ring node
------------------

Bytes
~~~~~

The node registers every byte and its frame bit and sends them on one ``ring_clk`` cycle later.
Byte i of a frame is the i-th cycle with ``ring_in_frame`` high after a cycle with it low.
A request is taken when its hop byte is 0 and bit 7 of its control byte is 0.

====== ====================================== ==================================== =============================
Byte   Passed on                              Taken read                           Taken write
====== ====================================== ==================================== =============================
0      hop - 1, or 0 if hop is 0              0                                    0
1      control                                control with bit 7 set               control with bit 7 set
2      address                                address                              address
3      data high                              read data ``[15:8]``                 data high as received
4      data low                               read data ``[7:0]``                  data low as received
5      status                                 error flag in bit 0                  error flag in bit 0
6 on   unchanged                              unchanged                            unchanged
====== ====================================== ==================================== =============================

The hop byte leaves before the control byte has arrived, so the node decrements every nonzero hop.
A response leaves its block with hop 0 and therefore passes the other blocks unchanged.
A read takes its data at the ``ring_clk`` edge that samples byte 3, and both data bytes come from that one value.
A write acts at the edge that samples byte 4, so a frame that ends after byte 4 has written, and a shorter frame has no effect.

Register file
~~~~~~~~~~~~~

The register file holds ``SETTLE`` (8 bits), ``TEST_PAIRS``, ``TIMEOUT`` and ``WIN_ADDR`` (11 bits), the data of the last weight write, and the four sticky flags.
Unused bits read 0 and writes to them are ignored without an error.
A read of ``CONTROL`` returns 0 without an error.
The other registers are copies of the core's state, taken by the status crossing.
A copy is at most 8 ``ring_clk`` cycles old when a read samples it.

The register file decides every refusal itself, at the edge of byte 4, from its view of the core.
The first row of the table below that matches a write applies.
The view is the status copy plus the starts that the ring has sent and the copy does not yet reflect.
The core's ``busy`` can rise only through a start that the ring sent, so the view is never less busy than the core.
A request made just after an operation ends can still be refused, but only while ``STATUS`` still shows ``busy`` too.

=============================================== =========================== ======== ============
Write                                           Condition                   Error    ``refused``
=============================================== =========================== ======== ============
``CONTROL`` or ``WIN_DATA``                     core reset in ring          1        no
``WIN_ADDR`` or ``WIN_DATA`` (ignored)          ``pending``                 1        no
``WIN_ADDR`` (address stored, no fetch)         core reset in ring          1        no
``WIN_ADDR`` (address stored, no fetch)         ``testing``                 1        yes
``WIN_DATA`` (no weight changes)                ``busy``                    1        yes
``CONTROL.cal_start`` or ``test_start``         ``busy``                    0        yes
``CONTROL`` with both start bits                always                      0        yes
unmapped or read-only address                   always                      1        no
=============================================== =========================== ======== ============

A read of an unmapped address returns 0 with the error flag.
In a ``CONTROL`` write, ``clear`` acts first, so a refusal in the same write leaves ``refused`` set.
A ``test_stop`` is sent only while ``testing`` is shown, and otherwise it is ignored without a flag.
A start and a stop in one write are both sent, and the core takes the start first, so that run makes one pair.

``STATUS`` is formed as follows.

==== =============== =====================================================================================
Bit  Name            Value
==== =============== =====================================================================================
0    ``busy``        ``calibrating`` or ``testing``
1    ``cal_done``    sticky, set when a calibration returns to correction
2    ``test_done``   sticky, set when a self-test returns to correction
3    ``cal_abort``   sticky, set when an abandoned calibration returns to correction
4    ``refused``     sticky, set by the refusals above
5    ``calibrating`` the core is in a calibration, from its start request until it is back in correction,
                     or the ring has sent a ``cal_start`` that the copy does not yet reflect
6    ``testing``     the same for a self-test
7    ``core_reset``  core reset in ring
==== =============== =====================================================================================

``CONTROL.clear`` clears the four sticky flags at the edge of byte 4.
``WIN_STATUS.pending`` is high from an accepted ``WIN_ADDR`` or ``WIN_DATA`` write until the copy shows that the core has finished it.
A fetch in correction completes within 12 ``ring_clk`` cycles of its byte 4, and a fetch during calibration waits for the end of the block in progress, or, if the calibration is abandoned first, for the return to correction, where the tiles end that block.
``WIN_DATA`` reads the fetched weight from the same copy, so it is valid once ``pending`` is low.
A fetch clears it when the read goes out on the command bus, and the weight appears when the read chain delivers it.

Crossings
---------

Request crossing
~~~~~~~~~~~~~~~~

A request crosses from ``ring_clk`` to ``clk`` as a held word and a toggle.
The word holds the start, stop, fetch and write bits of the request, a 2-bit request number, and the ring's ``SETTLE``, ``TEST_PAIRS``, ``TIMEOUT``, ``WIN_ADDR`` and write data.
The register file updates it and flips the toggle at the edge of byte 4.
The core synchronizes the toggle in two flops and captures the whole word when it sees a change, at most 4 ``clk`` cycles after the edge.
The word is then held for at least 7 ``ring_clk`` cycles, because a packet with its gap takes 7 cycles, so it is stable whenever the core captures it.
No write waits for the previous one.

The core returns the request number in its status, one cycle after it has acted on the request.
That acknowledgement is what clears a start from the view.
While the core end is in reset it follows the toggle without acting, so a toggle that changes during a reset is never taken as a request.

Status crossing
~~~~~~~~~~~~~~~

The core end takes a snapshot of its status and flips a toggle, and the ring end synchronizes the toggle, copies the snapshot and returns the toggle as acknowledgement.
The core takes the next snapshot as soon as the acknowledgement arrives, so the copy is refreshed about every 3 ``ring_clk`` cycles.

================================= ====== ===================================================================
Field                             Bits   Meaning
================================= ====== ===================================================================
calibrating, testing              2      the core's operation, from the start request to the return
done, test done, abort events     3      each flips at every such end, and the ring then sets the sticky flag
request number                    2      the last request that the core has acted on
window done                       1      flips at the end of every weight fetch or write
fetched weight                    16     ``WIN_DATA``
``DROPS``                         16     rows refused or dropped, one count for each cycle in which any tile
                                         reports ``status_drop``, saturating
``ALIGN_ERRORS``                  16     alignment recoveries, saturating
signature                         112    ``SIG0`` to ``SIG6``
================================= ====== ===================================================================

While the ring end is in reset it follows the core's toggle without copying, so it takes the first snapshot at most 3 ``ring_clk`` cycles after its reset ends.
That is before byte 4 of the first frame after the reset, so every refusal is decided from a valid copy.

Size
----

Most of the top's flops hold beats, status or commands.

================ ========= ==================================================================
Group            Flops     Origin
================ ========= ==================================================================
skid FIFO        906       8 beats of 112 bits, pointers and count
command stages   352       44 bits under each of 8 tiles
status crossing  342       168-bit snapshot, 168-bit copy, toggles
read chain       128       16 bits under each of 8 tiles
output stage     229       2 beats, 2 valid flags, sampled ``pix_ready``, shown valid and entry
signature        112       MISR
request crossing 87        74-bit request word, toggle, number and echo
rest             about 340 sequencer and command register, ring node, register file, counters
================ ========= ==================================================================

The command stages hold the same values under every tile, so ``ccal_broadcast`` marks its register ``keep`` to stop synthesis from merging them.
A synthesis of the top alone, with the tiles as black boxes and the ASAP7 LVT cells at SS, gave about 5,300 cells, of which 2,390 are flops and 13 are clock gates, before the output stage replaced the output register and added 116 flops.
The flow adds the 3,912 north-edge port buffers, so the top comes to about 9,200 cells against the 15,000 planned.

Readings of the interface
-------------------------

The Interface page leaves some cases open, and the top settles them as follows.

- The hop byte is decremented whenever it is nonzero, responses included, because it leaves the node before the control byte arrives. Responses that the blocks create carry hop 0, so they pass unchanged.
- A write takes effect at byte 4, so a frame of exactly five bytes writes. Frames that end before byte 4 have no effect.
- A ``WIN_ADDR`` write while the core is in reset stores the address, makes no fetch and returns the error flag, as a fetch during a self-test does.
- A fetch while a calibration start waits is performed. Only the self-test's waiting start refuses fetches.
- A ``CONTROL`` write with both start bits refuses both starts.
- The core holds no settings between runs. Each start carries the ring's settings, which is what a reload after ``rst_n`` would give, so no reload transfer is needed.
- A ring reset clears ``DROPS``, ``ALIGN_ERRORS``, the signature and the fetched weight, so that every register reads its reset value after either reset apart from the live bits of ``STATUS``.
- The self-test has no time-out. ``TIMEOUT`` applies to calibration only.
- A mode change waits for the output stage as well as the FIFO, so ``pix_valid`` is low for the whole of a self-test.
- ``DROPS`` counts one for each cycle in which any tile reports a drop. Rows that arrive misaligned between tiles can therefore count twice.
- A row that arrives at the block pins during a self-test is refused by the tiles and counted in ``DROPS``.
- In correction and while a start waits, ``raw_valid`` differing between tiles is checked for refused rows as well as captured ones. When it suppresses a row, a correct row that every tile has already loaded still leaves whole, and the serializers are flushed after its last beat.

48-column derivative
--------------------

Register stages
~~~~~~~~~~~~~~~

In ``ccal48_top`` every tile serves 48 columns, so the strip is longer and the south pins of tiles 0 and 7 lie about 574 um from the centre instead of about 528 um.
In the 40-column block the paths from those pins into the merge's output stage and into the status register were the top's critical paths, and the extra wire would take 25 to 45 ps of their margin at SS.
The derivative therefore registers the tile outputs at the centre before any logic sees them.
The advance already has its register under each tile, the broadcast stage, at the end of its wire from the centre, so it gets no second one, which would only lengthen the round trip.

================================================================== ========================================= ======================================================
Path                                                               ``ccal_top``                              ``ccal48_top``
================================================================== ========================================= ======================================================
``pixel``, ``pixel_valid``, ``pixel_start``                        straight into the merge and the signature a centre register, then the merge and the signature
``status_empty``, ``status_busy``, ``status_row``, ``status_drop`` straight into the status register         a centre register, then the status register
``ctl_advance``                                                    the command stage under the tile          the command stage under the tile
================================================================== ========================================= ======================================================

The centre registers sit in the top level beside the merge and the sequencer, and every unit at the centre reads the tile outputs from them.
They have no reset and no clock gate and load in every cycle, since the tiles clear these outputs during their own reset, well before the core reset ends.
Pixels and status pass one register each, so the flag check, the owed count and the end of a recovery relate the two exactly as in the 40-column block.
A tile's ``reset``, its other commands and the weight read chain have no new stage.

Cycle counts
~~~~~~~~~~~~

Every rule of this page holds in the derivative with the counts of this table.
C is 48 in the derivative.

=============================================================== ============== ==============
Count                                                           ``ccal_top``   ``ccal48_top``
=============================================================== ============== ==============
tile pin cycle shown by the status register in cycle c          c - 1          c - 2
merge cycle of a pixel at the tile pins in cycle c              c              c + 1
merge cycle of the beat of an advance in the command register   c + 3          c + 4
in cycle c
block latency, ``raw_valid`` cycle to the first beat            5              6
skid FIFO depth, beats held at most                             8, 10          9, 11
cycles of advances counted by the advance rule                  5              6
advance set when H plus those advances is at most               9              10
cycles after ``ctl_accept`` falls before the status is trusted  4              5
(mode change and recovery)
cycles after a swap word change before rows count as settled    5              6
cycles after a tile command before the busy status is trusted   4              5
cycles in which a fetch collects the read chain                 10             10
drain, pair of drains                                           40, 80         48, 96
=============================================================== ============== ==============

The advance rule counts one cycle more than the round trip, as in the 40-column block.
An advance set for cycle c was allowed with H(c - 1) plus the advances of cycles c - 6 to c - 1 at most 10.
Its beat reaches the merge in cycle c + 4, and by then at most the beats of the advances of cycles c - 5 to c - 1 have joined H, so it finds at most 10 beats held and a free place among the 11.
With ``pix_ready`` high H stays at 1 and the advance stays high.
The FIFO grows by the one cycle that the round trip grows, so the room left over the round trip is the same as in the 40-column block.

The 5 cycles of the status guard cover the command stage, the tile's pin register, the centre register and the status register.
The settle count and the busy guard grow by the same cycle.
The weight read path has no new stage, so the weight of the farthest tile still reaches the centre 7 cycles after the command register and a fetch still collects for 10.

Examples
~~~~~~~~

A row sampled with ``raw_valid`` at edge n shows column 0 at the tile pins after edge n + 3, is in the centre register after edge n + 4, and is on ``pix_data`` after edge n + 5.
Rows with ``raw_valid`` high in cycles 10 and 58 show ``pix_valid`` from cycle 16 to cycle 111 without a gap.

In a self-test the tile pin table of the Self-test section holds as it stands, with C = 48.
Drain d loads row 48d at edge 48d + 2, and its beat k reaches the merge in cycle 48d + 5 + k.
With N = 1, ``ctl_mode`` shows 2 in cycles 0 to 95 and ``ctl_toggle`` is high in cycles 1 to 96.
The drains load rows 0 and 48 at edges 2 and 50, their beats reach the merge in cycles 5 to 52 and 53 to 100, and the weights are complemented at edges 3 to 98.
The signature examples of the Signature section are for 40 columns and do not apply.

In the alignment example of the Alignment errors section, the status register shows the skew after edge n + 3.
``ctl_flush`` is in the command register after edge n + 4 and at the tile pins after edge n + 5, and the serializers, which loaded B at edges n + 2 and n + 3, are emptied at edge n + 7.

Size
~~~~

A synthesis of the top alone, with the tiles as black boxes, gives the derivative's top 2,780 flops against 2,505 in the 40-column top.
The 275 more are almost all in the FIFO and the centre registers.

================= ============ ============== ====================================================
Group             ``ccal_top`` ``ccal48_top`` Origin in the derivative
================= ============ ============== ====================================================
skid FIFO         906          1,020          9 beats of 112 bits, pointers and count
centre registers  0            160            112 pixel bits, 16 flags and 32 status bits
advance history   4            5              advances of the last cycles, for the advance rule
================= ============ ============== ====================================================

The command stages keep their 44 bits under each tile (352 flops), because the advance gets no second register there, and the other groups are unchanged.
The FIFO has 9 entry clock gates, so the top has 14 gates in all.
