Interface
=========

The block (``ccal_top``) corrects the raw codes of 320 column ADCs and streams the corrected pixels, eight to a beat.
It contains eight identical hardened tiles (``ccal_tile``), each serving ``COLUMNS`` columns.
``COLUMNS`` is 40, chosen from the first synthesis within the accepted 40 to 56, and every figure below is written for it.
This page gives what is seen at the ports and in the registers, with the outcome wherever two requests meet.
The behaviour behind it is in the specification.
The 48-column derivative (``ccal48_top``) is the same block with ``COLUMNS`` = 48, and its differences are listed in the last section.

Clocks and resets
-----------------

=============== ======== ===================================================================
Signal          Period   Notes
=============== ======== ===================================================================
``clk``         1.0 ns   Core clock. Every tile and the core side of the top.
``ring_clk``    10 ns    Register ring. Asynchronous to ``clk``.
``rst_n``       --       Core reset, active low. Asserted asynchronously, released through a synchronizer on ``clk``.
``ring_rst_n``  --       Ring reset, active low. Asserted asynchronously, released through a synchronizer on ``ring_clk``.
=============== ======== ===================================================================

Each reset must be held low for at least 4 ``ring_clk`` periods (40 ns) with both clocks running.
This covers the two-stage synchronizer that carries each reset into the other domain and the clearing of both ends of every handshake.
The resets may be asserted in any order and at any time, alone or together.

======================= ===================================================================================
Reset                   Effect
======================= ===================================================================================
``rst_n`` alone         All ``clk`` logic, the tiles and the core end of every crossing return to their reset state.
                        Weights return to nominal. The core keeps no settings of its own (each start request carries
                        ``SETTLE``, ``TEST_PAIRS`` and ``TIMEOUT``), so after release nothing starts by itself and
                        the next run uses the ring registers as they stand.
                        While the synchronized ``rst_n`` is low, the ring node answers every write to a core
                        register (``0x01``, ``0x11``) with the error bit and does not act on it.
``ring_rst_n`` alone    The ring node and the ring end of every crossing return to their reset state, and the ring
                        output is idle (``ring_out_frame`` low). The registers return to their defaults, and the core
                        clears ``DROPS``, ``ALIGN_ERRORS``, the signature and the fetched weight. A running
                        calibration is abandoned with the weights as they stand (``cal_abort`` set), and a running
                        self-test finishes its current pair of drains and stops. A self-test whose start is still
                        waiting runs one pair. Weights are not reset. A pending weight access ends, and a write
                        not yet sent to the tiles is not performed. The host repeats it.
both                    As for ``rst_n`` and ``ring_rst_n`` together.
======================= ===================================================================================

No port accepts a transfer while the logic behind it is in reset.
``pix_valid`` is low and every tile refuses rows (without counting them) while ``rst_n`` or its synchronized copy is asserted.
``swap_ctl`` comes from the tiles and is zero from the fourth rising ``clk`` edge after ``rst_n`` falls, and before that it can still show a word sent before the reset.
``ring_out_frame`` is low while ``ring_rst_n`` or its synchronized copy is asserted, and ring input is ignored.
A packet that was cut by a reset is lost; the host repeats it.

Block ports
-----------

Input and output budgets count from the mean clock arrival at the registers of the block.

====================== ===== ========= ====== ========================================================
Port                   Dir   Width     Edge   Notes
====================== ===== ========= ====== ========================================================
``clk``                in    1         south  middle of the edge
``rst_n``              in    1         south
``raw_code``           in    3840      north  ``raw_code[480t+12c+11 : 480t+12c]`` is column ``c`` of tile ``t``, above that column. 350 ps in
``raw_valid``          in    8         north  ``raw_valid[t]``, one per tile, above the tile's middle. 350 ps in
``swap_ctl``           out   64        north  ``swap_ctl[8t+7 : 8t]``, above tile ``t``. 400 ps out
``pix_data``           out   112       south  ``pix_data[14t+13 : 14t]`` is column ``k`` of tile ``t`` in beat ``k``. 500 ps out
``pix_valid``          out   1         south  500 ps out
``pix_ready``          in    1         south  500 ps in
``ring_clk``           in    1         west
``ring_rst_n``         in    1         west
``ring_in_data``       in    8         west   4 ns in, on ``ring_clk``
``ring_in_frame``      in    1         west   4 ns in
``ring_out_data``      out   8         west   4 ns out
``ring_out_frame``     out   1         west   4 ns out
``scan_en``            in    1         south  shift enable, also the test enable of every clock gate
``test_mode``          in    1         south  high in scan shift and capture: reset synchronizers are bypassed
``scan_in``            in    17        south  chains 0 to 15 on ``clk`` (through the tiles), chain 16 on ``ring_clk``
``scan_out``           out   17        south
====================== ===== ========= ====== ========================================================

Swap control
~~~~~~~~~~~~

``swap_ctl[8t+2j]`` swaps the positive half and ``swap_ctl[8t+2j+1]`` the negative half of MSB capacitor ``8+j`` (``j`` = 0 to 3) in the columns of tile ``t``.
At most one bit of a tile's swap word is high, and all eight tiles carry the same word.
While a capacitor half is swapped, the analog die returns ``raw - 2048 = m + o`` (positive half) or ``o - m`` (negative half) in LSB.
Here ``o`` is the comparator offset and ``m`` is capacitor ``k`` minus the sum of all lower capacitors without the terminating unit, so an ideal capacitor gives ``m = +1``.

Pixel stream
~~~~~~~~~~~~

A beat is transferred on a rising ``clk`` edge with ``pix_valid`` and ``pix_ready`` both high.
``pix_valid`` and ``pix_data`` do not change while ``pix_valid`` is high and ``pix_ready`` is low.
A row leaves as exactly 40 beats, in column order, and rows never interleave.
With ``pix_ready`` held high, the 40 beats of a row leave on 40 consecutive cycles.
``pix_valid`` never waits for ``pix_ready``, so a beat is offered whether or not the receiver is ready.
After a stall the beats held in the block leave on consecutive cycles again as soon as ``pix_ready`` is high, so a row with stalls totalling s cycles takes 40 + s cycles.
The first beat of a row leaves 5 cycles after the row's ``raw_valid`` edge at the block pins (4 in the tile, 1 in the merge) when the stream is idle.
The pixel is the corrected value rounded half up to Q12.2 and clamped to 0 to 16383.

``pix_ready`` drives one register inside the block and no logic, so the whole 500 ps input budget ends at that register.
``pix_data`` and ``pix_valid`` come from registers through a two-input multiplexer, whose select is decided from registers alone.

Tile ports
----------

Every tile port except ``clk`` is registered inside the tile.

====================== ===== ====== ====== ========================================================
Port                   Dir   Width  Edge   Notes
====================== ===== ====== ====== ========================================================
``clk``                in    1      south  middle of the edge
``reset``              in    1      south  synchronous, active high, from the top
``raw_code``           in    480    north  ``raw_code[12c+11 : 12c]`` above column ``c``
``raw_valid``          in    1      north  middle of the edge
``swap_ctl``           out   8      north  ``ctl_swap`` registered
``ctl_mode``           in    2      south  0 correct, 1 calibrate, 2 self-test
``ctl_accept``         in    1      south  rows are captured only while high
``ctl_op``             in    3      south  one-cycle command (table below)
``ctl_bit``            in    2      south  MSB index ``j`` (weight ``W(8+j)``) for the command
``ctl_select``         in    1      south  this tile is addressed by a weight write or read
``ctl_column``         in    6      south  column of a weight write or read
``ctl_wdata``          in    16     south  weight write data
``ctl_swap``           in    8      south  swap word for ``swap_ctl``
``ctl_phase``          in    1      south  self-test code phase (row and drain parity)
``ctl_toggle``         in    1      south  self-test: every weight loads its complement
``ctl_advance``        in    1      south  serializer advances by one pixel
``ctl_flush``          in    1      south  holding register and serializer are emptied
``pixel``              out   14     south  middle of the edge
``pixel_valid``        out   1      south
``pixel_start``        out   1      south  first pixel (column 0) of a row
``status_empty``       out   1      south  no row in capture, compress, add, holding register or serializer
``status_busy``        out   1      south  an accumulation block or a weight update is running
``status_row``         out   1      south  one pulse per captured row with ``raw_valid``
``status_drop``        out   1      south  one pulse per row that was refused or dropped
``weight_rdata``       out   16     south  read weight of a selected tile, else 0
``scan_en``            in    1      south
``scan_in``            in    8      south
``scan_out``           out   8      south
====================== ===== ====== ====== ========================================================

Tile commands
~~~~~~~~~~~~~

========== =================== =======================================================================
``ctl_op`` Name                Action
========== =================== =======================================================================
0          none
1          ``acc_clear``       every accumulator is set to 0
2          ``acc_add``         the next 32 captured rows with ``raw_valid`` add ``raw - 2048`` to each column's accumulator
3          ``acc_sub``         as ``acc_add``, subtracting
4          ``weight_update``   every column sets ``W(8+j)`` to ``255 + W8 + ... + W(7+j) + round(acc / 4)``, clamped to 0 to 0xFFFF (Q12.4)
5          ``weight_write``    in a selected tile, ``W(8+j)`` of ``ctl_column`` takes ``ctl_wdata``
6          ``weight_read``     in a selected tile, ``weight_rdata`` shows ``W(8+j)`` of ``ctl_column`` 2 cycles after the command reaches the pins, for one cycle
========== =================== =======================================================================

``status_busy`` rises in the cycle after an ``acc_add``, ``acc_sub`` or ``weight_update`` reaches the tile registers and falls when the block or the update is complete.
A command that arrives while ``status_busy`` is high is ignored; the top never sends one.
``round(acc / 4)`` rounds half up, and ``acc`` is the 19-bit two's complement accumulator.

Register ring
-------------

The ring carries packets of 6 bytes on ``ring_in_data`` with ``ring_in_frame`` high for each byte, on consecutive ``ring_clk`` cycles.
Between packets ``ring_in_frame`` is low for at least one cycle.

====== ============ ====================================================================
Byte   Name         Contents
====== ============ ====================================================================
0      hop          blocks still to pass before the target
1      control      bit 7 response, bit 0 write; other bits 0
2      address      register address
3      data high    ``data[15:8]``
4      data low     ``data[7:0]``
5      status       0 in a request; in a response bit 0 is the error flag
====== ============ ====================================================================

Each block passes every byte to ``ring_out_data`` and ``ring_out_frame`` exactly one ``ring_clk`` cycle later.
A request (control bit 7 low) with hop 0 is taken: the block performs it and sends a response in its place, with control bit 7 set, the same address, the read data (or the written data) and the status byte.
A request with a nonzero hop passes with the hop decremented by one.
The hop byte leaves before the control byte arrives, so a nonzero hop is decremented in a response too; the responses that blocks create carry hop 0 and therefore pass every block unchanged.
So the host addresses the block at position ``n`` of the chain with hop ``n``, and eight identical blocks need no strap.
A write takes effect when byte 4 has been received, so a frame of 5 bytes writes.
A frame shorter than 5 bytes is passed on and has no effect, and bytes after the sixth are passed unchanged.

Registers
~~~~~~~~~

Registers are 16 bits wide.
A read of an unmapped address returns 0 with the error flag, and a write to one or to a read-only register is ignored with the error flag.

======= ================ ====== ========= ==================================================================
Address Name             Access Reset     Fields
======= ================ ====== ========= ==================================================================
0x00    ``ID``           R      0xCC28    ``[15:8]`` 0xCC, ``[7:0]`` columns per tile (0x28 = 40)
0x01    ``CONTROL``      W      --        bit 0 ``cal_start``, bit 1 ``test_start``, bit 2 ``test_stop``, bit 3 ``clear``; reads 0
0x02    ``SETTLE``       RW     0x0004    ``[7:0]`` rows skipped after each change of the swap word
0x03    ``TEST_PAIRS``   RW     0x0010    self-test length in pairs of drains; 0 runs until ``test_stop``
0x04    ``TIMEOUT``      RW     0x1000    calibration time-out in units of 256 ``clk`` cycles without a captured row; 0 disables it
0x05    ``STATUS``       R      0x0000    bit 0 ``busy``, bit 1 ``cal_done``, bit 2 ``test_done``, bit 3 ``cal_abort``,
                                          bit 4 ``refused``, bit 5 ``calibrating``, bit 6 ``testing``, bit 7 ``core_reset``
0x06    ``DROPS``        R      0         rows refused or dropped, saturating at 0xFFFF
0x07    ``ALIGN_ERRORS`` R      0         rows suppressed by the merge for misalignment, saturating
0x08    ``SIG0``         R      0         ``signature[15:0]``; 0x09 to 0x0E hold ``signature[31:16]`` up to ``[111:96]``
0x10    ``WIN_ADDR``     RW     0         ``[1:0]`` weight ``j`` (``W(8+j)``), ``[7:2]`` column, ``[10:8]`` tile; a write starts a fetch
0x11    ``WIN_DATA``     RW     0         read: the last fetched weight; write: writes the weight at ``WIN_ADDR``
0x12    ``WIN_STATUS``   R      0         bit 0 ``pending`` (a fetch or write has not completed)
======= ================ ====== ========= ==================================================================

``cal_done``, ``test_done``, ``cal_abort`` and ``refused`` are sticky and are cleared by a write of ``CONTROL.clear``.
``busy`` is high from a start until the block is back in correction with its pipeline empty.
``core_reset`` shows the synchronized ``rst_n`` in the ring domain.
A write of ``WIN_ADDR`` or ``WIN_DATA`` while ``pending`` is high is ignored with the error flag.

When requests meet
------------------

=============================================== ==============================================================================
Requests                                        Outcome
=============================================== ==============================================================================
``cal_start`` during a self-test                refused: ``refused`` set, the self-test goes on
``test_start`` during a calibration             refused: ``refused`` set, the calibration goes on
``cal_start`` or ``test_start`` while busy,     refused: ``refused`` set
or both in one write
``test_stop`` outside a self-test               ignored, no flag
weight write (``WIN_DATA``) during a            refused: ``refused`` set and the ring error flag, no weight changes.
calibration or self-test, or while its start    This covers the time from the start request until ``busy`` falls.
is waiting
weight fetch (``WIN_ADDR`` write) during a      the address is stored, no fetch is made, ``refused`` set and the ring error flag
self-test or while its start is waiting         (during a core reset the same, without ``refused``)
weight fetch during a calibration               performed; the value is the weight as it stands
mode change against a row in the tiles          on a start request every tile stops accepting rows at once (refused rows are
                                                counted in ``DROPS``); the mode changes only when every tile reports
                                                ``status_empty`` and the merge FIFO is empty, after the status round trip
row while the serializer is still draining      dropped in every tile and counted in ``DROPS``
(correction)
row during a self-test                          refused by every tile (the pattern replaces it) and counted in ``DROPS``
``raw_valid`` differing between tiles           in correction and while a start waits, the merge suppresses the row, flushes every
                                                serializer and counts ``ALIGN_ERRORS``, also when every tile refused the row; a correct
                                                row that was already held in every tile still leaves whole before the flush
ring write against a reset of either domain     see the reset table; a write that lost its handshake is not performed
``SETTLE``, ``TEST_PAIRS`` or ``TIMEOUT``       the new value is used from the next start; a running calibration or self-test
written during a run                            keeps the values that it started with
packets back to back                            a packet takes 7 ``ring_clk`` cycles with its gap, and a configuration transfer
                                                to the core completes within 5, so every write reaches the core before the
                                                next one; no write waits
=============================================== ==============================================================================

48-column derivative
--------------------

The derivative ``ccal48_top`` is built from the same RTL with ``COLUMNS`` = 48, and its tiles are ``ccal48_tile``.
Eight blocks then serve all 3,072 sensor columns.
Its tiles reach about 46 um further from the centre of the strip, so the top registers the tile outputs once more at the centre before it uses them.
This adds one cycle to the block latency and one to the round trip of an advance, and the merge holds one more beat.
The tile's pipeline, the ring protocol, the register map, the commands and the block's port budgets are those of the 40-column block.
Where this page gives a figure that the table below does not list, it holds for both.

======================================== ==================================== ====================================
Item                                     ``ccal_top``                         ``ccal48_top``
======================================== ==================================== ====================================
cell names of the block and the tile     ``ccal_top``, ``ccal_tile``          ``ccal48_top``, ``ccal48_tile``
columns a tile, a block                  40, 320                              48, 384
``raw_code`` of the block                3,840 bits                           4,608 bits
column ``c`` of tile ``t`` at the block  ``raw_code[480t+12c+11 : 480t+12c]`` ``raw_code[576t+12c+11 : 576t+12c]``
``raw_code`` of a tile                   480 bits                             576 bits
beats a row, block column in lane ``t``  40, ``40t + k``                      48, ``48t + k``
row with stalls totalling s cycles       40 + s cycles                        48 + s cycles
first beat after the ``raw_valid`` cycle 5 cycles                             6 cycles
latency inside a tile                    4 cycles                             4 cycles
beats held in the block (FIFO and stage) 10 (8 and 2)                         11 (9 and 2)
``ID`` register                          0xCC28                               0xCC30
weight access ignored from column        40                                   48
self-test drain, pair of drains          40, 80 cycles                        48, 96 cycles
======================================== ==================================== ====================================

The first beat of a row leaves 6 cycles after the row's ``raw_valid`` edge at the block pins: 4 in the tile, 1 in the register at the centre and 1 in the output stage.
For example, rows with ``raw_valid`` high in cycles 10 and 58 show ``pix_valid`` from cycle 16 to cycle 111 without a gap.

The stream rules are unchanged.
``pix_valid`` never waits for ``pix_ready``, a beat on show holds until it is taken, and no beat is lost or repeated for any pattern of ``pix_ready``.
This includes a stall of exactly 9 cycles, the FIFO depth, and ``pix_ready`` toggling in every cycle.
After a stall the held beats leave on consecutive cycles as soon as ``pix_ready`` is high.

A mode change and a recovery still wait for every tile to report ``status_empty`` and for the merge to be empty, and the status seen at the centre is one cycle older than in the 40-column block.
The cycle counts that follow from this are given in the top level's section on the derivative.
