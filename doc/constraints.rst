Constraints
===========

The block has two clocks: ``clk`` at 1.0 GHz for the tiles and the core side of the top, and ``ring_clk`` at 100 MHz for the register ring.
They are asynchronous to each other.
Every level is signed off in two modes, functional (``func``) and scan shift (``scan_shift``), and each level and mode has its own SDC file.
Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.

============= ============== ==========================================
Level         Mode           File
============= ============== ==========================================
``ccal_tile`` ``func``       ``constraints/ccal_tile_func.sdc``
``ccal_tile`` ``scan_shift`` ``constraints/ccal_tile_scan_shift.sdc``
``ccal_top``  ``func``       ``constraints/ccal_top_func.sdc``
``ccal_top``  ``scan_shift`` ``constraints/ccal_top_scan_shift.sdc``
============= ============== ==========================================

The tile flow synthesizes and places against ``ccal_tile_func.sdc``.
Each file is complete in itself, because ORFS reads a copy of the SDC from its results folder and a sourced neighbour file would not be found there.

Clocks and modes
----------------

============ ========== ============== ========================= ==============================
Clock        ``func``   ``scan_shift`` Uncertainty (setup, hold) Source
============ ========== ============== ========================= ==============================
``clk``      1000 ps    10,000 ps      30 ps, 10 ps              port ``clk`` (both levels)
``ring_clk`` 10,000 ps  10,000 ps      30 ps, 10 ps              port ``ring_clk`` (top only)
============ ========== ============== ========================= ==============================

The mode is set by case analysis on the test controls.

=============== ========== ============== ==========================================================
Port            ``func``   ``scan_shift`` Why
=============== ========== ============== ==========================================================
``scan_en``     0          1              selects the shift path of every scan flop and opens every clock gate
``test_mode``   0          1              (top) bypasses the reset synchronizers during test
``rst_n``       free       1              (top) the tester holds both resets released while it shifts
``ring_rst_n``  free       1              (top) as ``rst_n``
=============== ========== ============== ==========================================================

Note that OpenSTA passes no rising edge through an ICG cell whose ``SE`` is held at 1, although the cell then passes the clock.
In a plain OpenSTA session the registers behind the clock gates of a tile are therefore unclocked in ``scan_shift``.
Sign-off times them, and the flow's audit sets those ``SE`` pins back to 0 for its own check, so that they are judged as enabled gates.
The functional mode times them through the gates as usual.

Every session derates cells and nets by 5% (0.95 early, 1.05 late).
Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``, the driver that the specification gives for the raw-code ports.

Exceptions
----------

The tile has one clock and no exception apart from the case analysis above.
The top has these, each with its reason written beside it in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Exception
     - Reason
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``clk`` and ``ring_clk``, both ways
     - Configuration and status cross between the clocks as held words behind a toggle that passes a two-flop synchronizer.
       A word must settle before the toggle is seen two ``clk`` edges later, so one core period bounds every crossing path.
   * - ``set_false_path -hold`` between the clocks
     - Hold has no meaning between asynchronous clocks, and the bound above stays.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_n`` and ``ring_rst_n``
     - Both resets are asserted asynchronously and released through synchronizers.
       The pins have no input delay, and the bound keeps assertion to the reset flops and to the other domain's synchronizer within one core period.
   * - ``set_false_path -hold`` from both resets
     - as for the crossings

There is no multicycle path and no false path inside one clock, so no proof or assertion is needed.
Clock groups are not used, because they would remove the bounds above.

Block port budgets
------------------

The budgets of the block are the specification's.
Each counts from the mean clock arrival at the block's registers (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``), which before the clock tree is simply ``-clock clk``.

====================================== ===== ============ ======= ======= ======
Ports                                  Dir   Clock        Max     Min     Load
====================================== ===== ============ ======= ======= ======
``raw_code``, ``raw_valid``            in    ``clk``      350     0       2
``swap_ctl``                           out   ``clk``      400     0       4
``pix_data``, ``pix_valid``            out   ``clk``      500     0       10
``pix_ready``                          in    ``clk``      500     0       10
``ring_in_data``, ``ring_in_frame``    in    ``ring_clk`` 4000    0       4
``ring_out_data``, ``ring_out_frame``  out   ``ring_clk`` 4000    0       4
``scan_in[15:0]``, ``scan_out[15:0]``  both  ``clk``      100     0       4
``scan_in[16]``, ``scan_out[16]``      both  ``ring_clk`` 100     0       4
====================================== ===== ============ ======= ======= ======

The scan budgets are ours.
Chains 0 to 15 run from the south pins at the centre through tiles that may sit 600 um away, and the tile takes 500 ps of the cycle at its own scan ports (below).
At 100 ps outside, the functional mode still closes the chains at 1 GHz, and shift at 10 ns has ample room.

Tile port budgets
-----------------

The tile's budgets are ours.
Each is the delay that the top spends outside the tile, counted like the block's from the mean clock arrival at the registers, so the tile keeps the rest of the 1000 ps period less the 30 ps of setup uncertainty.
We derive the outside part from the wire between the tile pin and the top register at the other end, add about 100 ps for the top's clock skew and placement, and round up to 50 ps.

The wire figure comes from a chain of buffers placed in OpenROAD with the platform's parasitic estimate at SS.
A repeated wire with ``BUFx12f_ASAP7_75t_L`` every 100 um costs 45 ps per 100 um on M6 and 60 ps on M4, so we plan 55 ps per 100 um.
A register costs about 110 ps from clock to output at SS into 18 fF, and about 25 ps of setup.
For the band's port buffer the tile's budgets use ``BUFx4_ASAP7_75t_R``, which takes 45 ps at SS into the 4 fF of a block pin.

============================================== ============================ ============================= ====== ==========
Ports                                          Other end                    Outside estimate              Budget Tile keeps
============================================== ============================ ============================= ====== ==========
``raw_code``, ``raw_valid`` in                 north pin through the band   block's 350, buffer as driver 350    575
``swap_ctl`` out                               north pin through the band   block's 400 and 45 buffer     450    520
``reset``, ``ctl_*`` in                        register under the tile      110 clock to output, 30 wire  250    720
``pixel*``, ``status_*``, ``weight_rdata`` out register at the strip centre 330 for 600 um, 25 setup      500    470
``scan_in`` in, ``scan_out`` out               neighbouring tile or centre  up to 600 um as above         500    470
============================================== ============================ ============================= ====== ==========

The raw-code budget is the block's own 350 ps, because the band's buffer is the driving cell of those ports and STA adds its delay.
For the swap control the buffer is downstream, so its 45 ps is added to the block's 400 ps (50 ps after rounding).
Every minimum delay is 0, so hold at a tile pin is judged against the mean arrival.
The real hold across the boundary is closed at the top, which times through the tile's Liberty model.

These budgets hold only if the top builds what they assume:

- ``reset`` and every ``ctl_*`` input come from a register under the tile, within about 50 um of the pin;
- the pixel, status and read-data wires reach a register within 600 um.

The top's floorplan stage puts a ``BUFx2_ASAP7_75t_L`` at every north-edge port, and its Vt stage gives those of ``raw_code`` and ``raw_valid`` their RVT twin, ``BUFx2_ASAP7_75t_R``.
The top's sign-off, the flat timing check and the neighbour timing check time these buffers as built, so the top need not build the stronger cell that the tile's budgets use.

Outputs are loaded with 10 fF on the south edge (the first repeater and up to 50 um of wire) and 4 fF on ``swap_ctl`` (the specification's figure).

Timing views
------------

The tile's Liberty models are written from ``ccal_tile_func.sdc`` with the Tcl variable ``timing_model_view`` set, which leaves the clock port without a driving cell.
``write_timing_model`` would otherwise fold the driver's delay into every arc, and the top would read hold from the tile about 25 ps better than flat timing shows.
Each corner is written in a session of its own, because a session with several corners gives every view the slow corner's clock to output.

Neighbour timing
----------------

The capture strip and the output interface block are balanced to the specification's 600 ps of insertion, so their registers see the clock 600 ps after the block's clock pin at SS.
``scripts/check_neighbour_timing.tcl`` times the ports that face them a second time, against a virtual clock with that latency, with the block's own clock propagated through its tree.
If the block's insertion falls short of 600 ps, data from the strip arrives late against our clock and our outputs change early for the neighbours, and the slack shows it.

At FF the neighbours' latency is 600 ps times the ratio of the block's own mean insertion at FF to that at SS.
While the block has no tree the script uses 0.64, the FF to SS ratio of a ``BUFx12f`` stage driving 30 to 60 um of M5, and it gives the clock the planned insertion of the level as an ideal latency (220 ps in a tile, 520 ps in the block).
A tile is timed with the top's planned trunk of 300 ps (SS) ahead of its clock pin.

============= ============================================ ==================
Level         Ports timed against the neighbours           Budgets
============= ============================================ ==================
``ccal_tile`` ``raw_code``, ``raw_valid``, ``swap_ctl``    as in the tile SDC
``ccal_top``  ``raw_code``, ``raw_valid``, ``swap_ctl``,   as in the top SDC
              ``pix_data``, ``pix_valid``, ``pix_ready``
============= ============================================ ==================

``make check-neighbour-timing`` runs it at SS and then at FF on the placed tile (``TIMING_DB`` and ``TIMING_LEVEL`` choose another database or level, and ``SPEF`` an extracted one).
At the top it reads the tile's view of each corner, so the tile pins are timed too.
It fails on negative slack.

The sign-off budgets count from the block's own mean arrival, so they cannot see that the output interface block samples ``pix_data`` and ``pix_valid`` some 100 ps after our registers.
The top's flow therefore adds a virtual clock for the neighbours before each hold repair, from the tree stage on, with a minimum output delay of 0 on those ports.
Since a repair session holds SS and FF at once, its latency is the FF one (600 ps scaled by our registers' FF to SS ratio), and at SS the same delay cells bring more than is needed.
The ring ports are not covered, since they are on ``ring_clk``.

On the placed tile at 40 columns, before the tree, with the planned insertion (worst port of each kind, ps):

====== ============= ============ ============== =============
Corner Inputs setup  Inputs hold  Outputs setup  Outputs hold
====== ============= ============ ============== =============
SS     266           124          387            84
FF     419           66           465            31
====== ============= ============ ============== =============

The outputs' hold at FF is the figure to watch: ``swap_ctl`` leaves 52 ps before the neighbours' clock there, and only its clock to output covers the gap.
A tile tree shorter than the planned 220 ps eats into it one for one.
