Tile
====

A tile (``ccal_tile``) corrects the raw codes of ``COLUMNS`` columns (40) and sends the corrected row out one pixel per cycle.
Every column has its own slice: a 12-bit capture register, four 16-bit weights, a carry-save compressor, a 20-bit adder with rounding and clamping, a 19-bit calibration accumulator and a 14-bit holding register.
One serializer at the middle of the south edge hands the held row out in column order.
The ports are listed in the interface page and are not repeated here.

We describe the tile by clock edges.
An input is sampled at a rising edge of ``clk``, and "edge n" is the edge at which the tile samples it.
An output value "after edge n" is the value from just after edge n until edge n + 1.
Every input except ``clk`` and the scan ports goes into a register at the edge that samples it, and every output comes straight from a register.

Correction
----------

A row sampled at edge n passes four registers.

======= ===================================================================================
Edge    What happens
======= ===================================================================================
n       ``raw_code`` and ``raw_valid`` are sampled and the capture register loads
n + 1   the compress register loads the carry-save sum and carry, ``status_row`` is high
        after this edge, and the accumulators are written if a block is running
n + 2   the holding register loads the 40 pixels, or the row is dropped and
        ``status_drop`` is high after this edge
n + 3   column 0 is on ``pixel`` with ``pixel_valid`` and ``pixel_start`` high
n + 3+k column k, for k = 1 to 39
======= ===================================================================================

So a row that finds the serializer free leaves the tile pins 4 cycles after it reached them (the limit is 5), provided ``ctl_advance`` is high.

Arithmetic
~~~~~~~~~~

A code b[11:0] selects the weights of its four MSBs, and the binary bits b[7:0] keep their fixed weights 1 to 128.
Weights are unsigned Q12.4 numbers.
The adder forms the 20-bit two's complement sum (Q15.4)

    y = b[7:0] + b8 W8 + b9 W9 + b10 W10 + b11 W11

and the pixel is y rounded half up to Q12.2 and clamped to 0 to 16383.
In units of 1/16 LSB this is ``pixel = clamp((16 y + 2) >> 2)``.

For example, raw code 0x901 with W11 = 2050.5 (0x8028) and W8 = 255.25 (0x0FF4) gives y = 1 + 2050.5 + 255.25 = 2306.75 and the pixel 9227 (0x240B).
With nominal weights code 0xFFF gives 16380, and with all weights at 0xFFFF it gives y = 16638.75, which clamps to 16383.

Reset sets every column to the nominal weights.

======== ========= ========
Weight   Value     Register
======== ========= ========
W8       256.0     0x1000
W9       512.0     0x2000
W10      1024.0    0x4000
W11      2048.0    0x8000
======== ========= ========

Rows and refusal
~~~~~~~~~~~~~~~~

Outside self-test, the row sampled at edge n is captured when ``raw_valid`` and ``ctl_accept`` are both high at edge n.
A captured row gives one ``status_row`` pulse after edge n + 1.
A row with ``raw_valid`` high and ``ctl_accept`` low is refused and gives one ``status_drop`` pulse after edge n + 2.
Nothing is captured, refused or counted for a row sampled in a reset cycle (see Reset).
Calibration rows never load the holding register, so calibration emits no pixel.

Holding register and serializer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The serializer is a column counter and a 40-to-1 multiplexer over the holding register.
It holds a row from the edge at which the row loads until the edge at which column 39 is emitted.

At each edge e a pixel is emitted when the serializer holds a row and, at edge e - 1, ``ctl_advance`` was high, ``ctl_flush`` was low and the tile was not in reset.
The pixel is the next column of the held row, starting at column 0.
After edge e, ``pixel`` shows it, ``pixel_valid`` is high, and ``pixel_start`` is high for column 0.
In every other cycle ``pixel_valid`` and ``pixel_start`` are low and ``pixel`` keeps its last value.
``ctl_advance`` high at edge e - 1 therefore allows exactly one pixel at edge e.

A correction row sampled at edge n reaches the holding register at edge e = n + 2.
It loads when one of these holds at edge e:

- the serializer holds no row,
- the serializer emits column 39 at edge e,
- ``ctl_flush`` was high at edge e - 1.

Otherwise the row is dropped and ``status_drop`` is high after edge e.
Because a row may load at the same edge at which the previous row's last pixel leaves, rows every 40 cycles with ``ctl_advance`` held high are never dropped, and the pixels leave on consecutive cycles with no gap.
For example, rows sampled at edges 1 and 41 load at edges 3 and 43, and the second row's column 0 follows column 39 of the first after edge 44.
A row sampled at edge 2 in that sequence would be dropped.

``ctl_flush`` high at edge e - 1 empties the holding register and the serializer at edge e, and no pixel is emitted at edge e.
It does not touch rows in the capture or compress registers.
A row that reaches the holding register at edge e itself loads as if the serializer were empty, and its column 0 can leave at edge e + 1.

Status outputs
~~~~~~~~~~~~~~

================ ==============================================================================================
Output           Meaning
================ ==============================================================================================
``status_row``   one cycle high after edge n + 1 for each row captured at edge n (never in self-test)
``status_drop``  one cycle high after edge n + 2 for each row sampled at edge n that was refused or dropped,
                 self-test included
``status_busy``  high while an accumulation block or a weight update runs (see Calibration)
``status_empty`` high after edge e + 1 when, after edge e, the capture and compress registers held no row
                 and the serializer held no row, that is, no row was sampled at edge e or e - 1
                 (outside reset) and none was waiting to be emitted
``swap_ctl``     ``ctl_swap`` as sampled at edge e, shown after edge e; 0 after an edge that ends a reset cycle
================ ==============================================================================================

A refused row and a dropped row are both reported at edge n + 2 of their own row, so two rows never need a pulse in the same cycle.
A calibration row counts as held while it is in the capture or compress register.

Calibration
-----------

Calibration uses four commands on ``ctl_op`` and one accumulator per column.
A command is sampled at edge n like any other input.
It is ignored when ``reset`` is high at edge n or ``status_busy`` is high after edge n.
The top never sends a command while the tile is busy, weight reads included.

================== =======================================================================================
Command            Effect of a command sampled at edge n
================== =======================================================================================
``acc_clear``      every accumulator is 0 after edge n + 1
``acc_add``        ``status_busy`` rises after edge n + 1, and the next 32 rows captured at edges n + 1 or later
                   each add ``raw - 2048`` to their column's accumulator
``acc_sub``        as ``acc_add``, subtracting
``weight_update``  in calibration: ``status_busy`` is high after edge n + 1, the new ``W(8+j)`` of every column is
                   written at edge n + 2, and ``status_busy`` falls after edge n + 2
``weight_write``   in a selected tile, ``W(8+j)`` of ``ctl_column`` takes ``ctl_wdata`` at edge n + 2
``weight_read``    in a selected tile, ``weight_rdata`` shows ``W(8+j)`` of ``ctl_column`` after edge n + 1 for one
                   cycle, as the weight stood after edge n
================== =======================================================================================

Here j is ``ctl_bit`` at edge n.
``weight_rdata`` is 0 in every other cycle.
A write or read of a column from 40 to 63 changes nothing and reads 0.
Because a write lands at edge n + 2, a read sampled at edge n + 1 still returns the old value, and one sampled at n + 2 returns the new one.

Accumulation blocks
~~~~~~~~~~~~~~~~~~~

The accumulator is a 19-bit two's complement number.
A row captured at edge m during a block adds (or subtracts) ``raw - 2048`` at edge m + 1.
The block ends with its 32nd row, so ``status_busy`` falls after edge m32 + 1, where m32 is the edge that captured that row.
It also ends when ``ctl_mode`` shows correction or self-test at an edge e, which is how the top ends a block that an abandoned calibration left; the top shows correction then even while a weight access waits for that block.
``status_busy`` then falls after edge e + 1, and a row captured at edge e still counts.
A refused row, a row in a reset cycle and a self-test pattern row do not count.
The rows need not be consecutive.
An ``acc_add`` or ``acc_sub`` sampled together with correction or self-test mode still starts a block, which the rule above ends at the next edge that samples that mode.

With m = 1.5 and o = 3 LSB, the add block takes 32 conversions of 4.5 (codes alternating 2052 and 2053), the subtract block 32 of 1.5 (codes alternating 2049 and 2050), and the accumulator ends at 96.

Weight update
~~~~~~~~~~~~~

A ``weight_update`` of bit k = 8 + j runs through the column's own compressor and adder in place of a row.
The code is forced to all ones below bit k and zero from bit k up, so the sum already holds 255 and W8 to W(k-1).
The sixth addend of the compressor is round(acc / 4), rounded half up and sign-extended to 20 bits.
The new weight is

    W(8+j) = clamp(255 + W8 + ... + W(7+j) + round(acc / 4) / 16)

in Q12.4, clamped to 0 to 0xFFFF, with no rounding to Q12.2.
With an arithmetic shift, ``round(acc / 4) = (acc + 2) >> 2``.
The compressor and adder see the weights as they stood after edge n and the accumulator as it stood after edge n.

For example, acc = 96 gives W8 = 4080 + 24 = 4104 (0x1008, 256.5).
With that W8 and acc = -50 the update of W9 gives round(-12.5) = -12 and W9 = 4080 + 4104 - 12 = 8172 (0x1FEC).
A column that returns code 0 in the add block and 0xFFF in the subtract block ends with acc = -131040, and W8 = 4080 - 32760 clamps to 0.

``weight_update`` is performed only when ``ctl_mode`` is 1 (calibration) at edge n, because it uses the compress stage of the row sampled at edge n and only a calibration row can give it up.
In other modes it is ignored and ``status_busy`` stays low.

Self-test
---------

In self-test (``ctl_mode`` 2 at edge n) the capture register loads a pattern row at every edge, whatever ``raw_code``, ``raw_valid`` and ``ctl_accept`` are.
Column c gets 0xAAA when (c mod 2) XOR ``ctl_phase`` is 1, and 0x555 otherwise, with ``ctl_phase`` as sampled at the same edge n.
Pattern rows give no ``status_row`` and no ``status_drop``.
A row that arrives with ``raw_valid`` during a self-test is refused, whatever ``ctl_accept`` is, and gives one ``status_drop`` pulse after edge n + 2, so the rows that the sensor loses to a self-test are counted.

While ``ctl_toggle`` is high every weight register loads its own complement once per cycle.
``ctl_toggle`` high at edge t complements every weight at edge t + 2.
The tile keeps a flag that records whether the weights are complemented at present, and each pattern row carries "true weights" through the compress and add stages when its weights were uncomplemented after edge n.

A pattern row reaches the holding register at edge n + 2 under the load rule of correction, with one more condition: it loads only when it was computed with true weights.
A pattern row that does not load is discarded without ``status_drop``.
Its pixels are computed and emitted exactly as those of a correction row.
For example, with nominal weights a column holding 0x555 emits 5460 (1365.0) and one holding 0xAAA emits 10920 (2730.0).

With ``ctl_toggle`` high on every cycle, true rows alternate with complemented ones.
A drain takes 40 cycles, an even number, so once a drain has started on a true row every later drain starts at once.
Only the first hand-over after the toggling begins may wait one cycle for a true row.
For example, with the first pattern row and the first ``ctl_toggle`` both at edge 1, rows 1 and 2 are true, and from row 3 on every odd row is complemented.
Row 1 loads at edge 3 and emits at edges 4 to 43.
Row 41 is complemented and is discarded, so no pixel leaves at edge 44, and row 42 loads at edge 44 and emits from edge 45.
Row 82 then loads at edge 84 with no gap.
The top chooses ``ctl_phase`` from the row and drain parity, stops toggling only with the weights true, and counts pairs of drains.
The capture register holds a pattern row in every cycle of self-test, so ``status_empty`` stays low until ``ctl_mode`` leaves 2.
Pattern rows that are already in the pipeline when the mode changes finish under the rules above.

Reset
-----

``reset`` is synchronous and active high, sampled like every other input.
A cycle that follows an edge at which ``reset`` was high is a reset cycle.
The top holds ``reset`` for at least 4 cycles, and the tile needs 2.

================================= =================================================================================
Item                              Effect
================================= =================================================================================
row or command sampled at edge n  ignored when ``reset`` is high at edge n (not captured, refused or counted)
rows in flight, held row          discarded at the edge that ends a reset cycle
accumulation block, update        ended at the edge that ends a reset cycle, accumulators keep their value,
                                  and a weight written by an update in flight is overwritten by the nominal value
weights                           loaded with the nominal values at the second edge after each edge with ``reset``
                                  high, so they are nominal in the first cycle after reset
complement flag                   cleared with the weights
outputs                           after the edge that ends a reset cycle: ``pixel`` 0, ``pixel_valid``,
                                  ``pixel_start``, ``status_row``, ``status_drop`` and ``status_busy`` low,
                                  ``status_empty`` high, ``weight_rdata`` 0, ``swap_ctl`` 0
================================= =================================================================================

A row or command sampled at the first edge with ``reset`` low is taken normally.
Accumulators, the capture and compress registers, the holding register and the column counter are not reset, because nothing reads them before a row or ``acc_clear`` has written them.

Implementation
--------------

The counts below are for 40 columns.
The RTL figures are counted from the RTL with ``COLUMNS`` = 40 and five groups of 8 columns, and the netlist figures are counted in the synthesized netlist of the tile (``1_synth.v``) by instance name.

=========================================== ===== =======
Item                                        RTL   Netlist
=========================================== ===== =======
capture register, one column                12    12
weights, one column                         64    64
compress register, one column               40    37
accumulator and block direction, one column 20    20
holding register, one column                14    14
flops of the 40 column slices               6,000 5,880
port, stage and status registers            23    23
command decode                              194   194
serializer                                  23    23
read-back register                          16    16
flops of the tile                           6,256 6,136
clock gates, 8 a column                     320   320
multiplexers ahead of the capture flops     480   480
=========================================== ===== =======

Synthesis removes three compress flops per column, because carry bits 1 and 19 are always 0 and sum bit 19 always equals bit 18.
Of the command decode, 80 flops are the one-hot column register and the write enables, one of each per column, and the rest are the pin registers, the group registers, the write data register and the block state.
In the netlist each capture multiplexer is one AND-OR cell (``AO21``, one ``AOI21``).

Each weight register has its own clock gate, 160 in all, with its test enable tied to ``scan_en``.
A command is registered at the pins, with ``ctl_column`` and ``ctl_bit`` decoded to one-hot on the way in, and its decode is registered once more into an enable for each group of 8 columns.
Each group enable drives at most 32 gate enables, which keeps the broadcast of a toggle, a write or an update inside one cycle.
The group registers of a kind are identical, so they carry a ``keep`` attribute to stop synthesis from merging them back into one.
A weight update forces the code and the sixth addend of every column in the cycle after it is sampled, so it is decoded at the pins, with ``reset`` and the next busy state, into registers for each group (the update flag and the forced MSB code), which drive 8 columns.
``acc_clear`` is decoded the same way, because it reaches all 760 accumulator flops in that cycle.
Every column keeps its own copy of the direction of an accumulation block, so that no broadcast sits in front of its accumulator adder.
The weight index register stays zero between weight commands, so the read-back multiplexer (a one-hot AND-OR over the 160 weights) does not switch while the weights toggle.
The capture, compress, accumulator and holding registers of a column have a clock gate each, enabled by a valid row, a command or the load of the holding register.
In correction at one row per 40 cycles these registers are clocked once a row.

The compressor reduces six addends to a sum and a carry in three full-adder levels: the binary bits at Q12.4 bits 4 to 11, the four selected weights, and a sixth addend.
The sixth addend is round(acc / 4) during an update.
For every other row it is the constant 2, which performs the rounding to Q12.2, so the clamp that serves the weight update also gives the pixel (its bits 15 to 2).
The low bit of round(acc / 4) goes into bit 0 of the carry word, which the compressor leaves free.
The adder is a 20-bit Sklansky prefix adder with five prefix levels, and the accumulators use the same adder at 19 bits.

The serializer uses a 6-bit counter and a multiplexer rather than a shift register, so only the counter and the 16 output flops switch on each pixel.
This matters in self-test, where the IR drop is worst.

Port timing
~~~~~~~~~~~

The inputs below go further inside the cycle in which they are sampled, and their budgets must allow for it.
Every other input drives one register.

================================================ =========================================================================
Input                                            Loads in its first cycle
================================================ =========================================================================
``raw_code``                                     one 2-to-1 multiplexer in front of each capture flop
``raw_valid``                                    the 40 capture clock gates and two row flags
``ctl_mode``, ``ctl_phase``                      the 480 capture multiplexers, and (``ctl_mode``) the capture clock gates
``ctl_accept``                                   two row flags
``ctl_column``                                   a 6-to-40 decoder in front of the column register
``ctl_bit``, ``ctl_op``                          a 2-to-4 decoder, qualified by the weight commands
``ctl_op``, ``ctl_bit``, ``ctl_mode``, ``reset`` the update and clear registers of the five groups, with the next busy state
``scan_en``                                      the test enable of every clock gate, with no register
================================================ =========================================================================

The capture multiplexers are the longest of these paths.
In an estimate from synthesis and global placement at the slow corner, with ideal clocks, the path from ``ctl_mode`` to the capture flops took about 530 ps inside the tile, so ``ctl_mode`` and ``ctl_phase`` need an input budget of no more than about 400 ps.
The same estimate met every register-to-register path with at least 130 ps of slack.

``scan_in`` is not connected and ``scan_out`` is tied low in the RTL, because the chains are stitched after placement.

Readings of the interface
~~~~~~~~~~~~~~~~~~~~~~~~~

The interface page leaves a few cases open.
The tile settles them as follows.

- ``ctl_mode`` 3 is not used by the top, and the tile treats it as calibration.
- Every command, ``weight_read`` included, is ignored while ``status_busy`` is high, so a weight fetch during calibration must wait for the end of a block.
- ``weight_update`` is ignored outside calibration mode.
- When ``ctl_toggle`` is high at the same edge as an accepted ``weight_write`` or ``weight_update``, the command wins and that cycle's complement is skipped in every column.
- A row that reaches the holding register in the cycle of a flush loads into the emptied serializer.
