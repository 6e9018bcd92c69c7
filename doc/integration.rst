Integration notes
=================

The block (``ccal_top``) is delivered as a hard macro of 1,202.796 x 91.530 um.
Eight tiles of 40 columns each stand in a row along its north edge, and the top logic runs in a strip along its south edge, so one block corrects the raw codes of 320 columns and streams them out eight pixels to a beat.
The chip is planned with eight of these blocks on one clock and one register ring.

The figures on this page come from release 1.3 (tile run 16 and top run 22, commit 7817c34) and from the hand-off that it wrote, unless a line names another run.

Column count
------------

At 40 columns a tile, a block serves 320 columns, so eight blocks serve 2,560 of the sensor's 3,072 columns and 512 columns are left without a block.
The requirements ask for 384 columns a block.
``COLUMNS`` is 40 because the first synthesis at the planned 48 columns gave 48,465 cells a tile against an estimate of 27,000, and 40 is the lowest value that the architects accept (specification, section "Size").
The chip must therefore use another arrangement than eight of these blocks.
These arrangements stay within the accepted 40 to 56 columns a tile (a multiple of 8, since eight columns share a weight enable):

============================================ ================= ==================================================================
Arrangement                                  Columns           What it takes
============================================ ================= ==================================================================
ten blocks of eight 40-column tiles          3,200 (128 spare) this hand-off as it is, two more positions on the ring, and
                                                               a quarter more area and power than eight blocks
eight blocks of eight 48-column tiles        3,072             the planned tile of about 48,500 cells on a larger outline, with
                                                               a new RTL freeze, floorplans and sign-off of both levels, and a
                                                               row drain of 48 cycles
seven blocks of eight 56-column tiles        3,136 (64 spare)  a tile of about 1,000 cells a column on a larger outline, with the
                                                               same rebuild, a row drain of 56 cycles
eight blocks of ten 40-column tiles          3,200 (128 spare) a longer strip and a new top floorplan and sign-off, the beat grows
                                                               to ten pixels (140 bits)
============================================ ================= ==================================================================

No arrangement has been chosen.

Placement
---------

The block is placed unturned, with its north edge against the bond-landing strip.
Inside, signals use M1 to M7, and the abstract blocks M1 to M7 over the whole outline.
M8 and M9 carry only the block's supply straps, which are its supply pins.
The abstract leaves M8 and M9 open between those straps so that the chip's grid can land on them, and the chip must not route signals over the block on either layer.

Every signal pin is a 0.024 um wide shape at the die edge, 0.24 um deep on the north edge and 0.2 um on the others.

================================================ ===== ====== ===== ==============================================================
Ports                                            Pins  Edge   Layer Place (um, from the south-west corner)
================================================ ===== ====== ===== ==============================================================
``raw_code``                                     3,840 north  M5    x 1.200 to 1,201.536, each above the tile column it feeds
``raw_valid``                                    8     north  M5    one above the middle of each tile, x 72.000 to 1,128.384
``swap_ctl``                                     64    north  M5    eight above each tile, x 72.288 to 1,130.736
``clk``                                          1     south  M5    x 601.392
``pix_valid``, ``pix_data[55:0]``                57    south  M5    west of ``clk``, x 590.256 to 601.008
``pix_ready``, ``pix_data[111:56]``              57    south  M5    east of ``clk``, x 601.776 to 612.528
``rst_n``, ``test_mode``                         2     south  M5    x 590.064 and 589.872
``scan_en``                                      1     south  M5    x 612.720
``scan_in``                                      17    south  M5    x 82.896 to 687.888, under the tile pins they reach
``scan_out``                                     17    south  M5    x 537.168 to 1,142.160, likewise
``ring_clk``, ``ring_rst_n``, ``ring_in_data``,  20    west   M4    y 3.360 to 10.656
``ring_in_frame``, ``ring_out_data``,
``ring_out_frame``
``VDD``, ``VSS``                                 2     top    M8    east-west straps of 2.0 um, one of each net every 6 um, and one
                                                                    pair of 0.8 um over the north band
``VDD``, ``VSS``                                 2     top    M9    north-south straps of 2.0 um, one of each net every 6 um
================================================ ===== ====== ===== ==============================================================

Source: the abstract of the hand-off of release 1.3.

Clocks
------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each other.
Each enters at its pin, and the block builds its own tree from there.
The capture strip and the output interface block are balanced to the specification's 600 ps of insertion at SS, and the block's registers must reach the same figure or less.
The table gives the flat clock arrival at every register of the eight tiles and the top (51,301 flops, the 64 lock-up latches left out).

====== ============= ============== ========= ======================== ===============
Corner Earliest (ps) Insertion (ps) Skew (ps) Top registers' mean (ps) Neighbours (ps)
====== ============= ============== ========= ======================== ===============
SS     448.4         512.5          64.1      477.6                    600.0
TT     348.6         405.9          57.4      374.2                    470.1
FF     290.8         346.3          55.4      315.8                    396.7
====== ============= ============== ========= ======================== ===============

Source: ``make check-clock-tree`` on release 1.3, the same in both modes, and the top registers' mean (``clock_arrival_clk_func_CORNER_ns``) from the sign-off run of top run 22.
The limits are 600 ps of insertion and 100 ps of skew at every corner.
The neighbours' latency at TT and FF is 600 ps scaled by the ratio of the top registers' mean to the SS mean, on the assumption that the neighbours' trees scale like the block's own.

``ring_clk`` reaches its 300 registers at 335.4 to 454.9 ps at SS (218.7 to 295.0 ps at FF), and has no insertion limit. Its skew, 119.5 ps at SS, is the clock skew that the sign-off command reports for the top without judging it.

The port budgets of the sign-off constraints count from the block's own mean arrival, so they do not see the neighbours' later clock.
The pixel outputs are the ones that this affects.
The hold of ``pix_data`` and ``pix_valid`` assumes that the output interface block samples them no later than the neighbours' latency of the table, that its own hold time is inside the minimum budget of 0 ps, and that the wire across the die adds no delay.
On those terms the pixel outputs meet hold at FF by 15.7 ps with the clock pin driven by ``BUFx4_ASAP7_75t_R`` (``pix_data[17]``, ``make check-neighbour-top``, on the tile's views) and by 10.8 ps with the pin undriven (the flat session of ``make check-handoff``, ``pix_data[17]`` from ``u_merge/stage_data[1][17]``).
On release run 01 ``pix_data[88]`` missed it by 0.9 ps there.
``swap_ctl`` meets hold at FF by 15.4 ps in the model and 12.4 ps in the same flat session, from ``swap_ctl[0]`` of tile 2 to ``swap_ctl[16]``.
The block's ECO holds ``swap_ctl`` to 30 ps and the pixel outputs to 15 ps on the tile's views, since flat timing read them 17 and 5 ps worse than those views on top run 12.
Where an output's setup leaves no room for a buffer ahead of its port buffer, the ECO delays the short branch of its hold path alone.
The second ECO round of top run 22 added no buffer to the outputs facing the neighbours, so none on a short branch.
The first round's figure (none of its 122 buffers on a short branch) is from release run 09 (release 1.2's top, top run 21) and was not re-read for top run 22.
The chip should keep its own margin on these figures, since the wire across the die and the output interface block's hold time are not in them.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and released through a synchronizer in their own clock.
Each must be held low for at least 4 ``ring_clk`` periods (40 ns) with both clocks running.
They may be asserted in any order and at any time, alone or together, and no port accepts a transfer while the logic behind it is in reset (Interface, section "Clocks and resets").

Register ring
-------------

The blocks are chained on one ring.
The host drives ``ring_in_data`` and ``ring_in_frame`` of the first block, each block's ring outputs go to the next block's ring inputs, and the host reads the last block's outputs.
Blocks are addressed by position.
A request carries a hop count equal to the position of the target block in the chain (0 for the first), and each block decrements a nonzero hop count as it passes the packet on.
Each block adds one ``ring_clk`` cycle, and identical blocks need no strap.
The ring ports have 4 ns budgets in and out at 10 ns, and a hop from one block straight into the next meets setup by 8.46 ns and hold by 0.64 ns at SS in the parent check below.

Scan
----

The block has 17 scan chains.
In shift, ``scan_en`` and ``test_mode`` are high, both resets are held released, and both clocks run at 10 ns.
``scan_en`` selects the shift path of every scan flop and is also the test enable of every clock gate, and ``test_mode`` bypasses the reset synchronizers, in shift and in capture.
In functional mode both are held low.

======= ============ ======================================================================= ====================
Chains  Clock        Path                                                                    Length
======= ============ ======================================================================= ====================
0 to 7  ``clk``      ``scan_in[i]``, chain i of tiles 0 to 3, top flops, ``scan_out[i]``     3,205 to 3,210 flops
8 to 15 ``clk``      ``scan_in[i]``, top flops, chain i - 8 of tiles 4 to 7, ``scan_out[i]`` 3,205 to 3,210 flops
16      ``ring_clk`` ``scan_in[16]``, the ring flops, ``scan_out[16]``                       298 flops
======= ============ ======================================================================= ====================

Source: ``make check-scan-shift`` on release 1.3.
Chains 0 to 15 pass 4 lock-up latches each, one at every tile boundary, which add no shift cycle.
The scan ports have 100 ps budgets in and out.

Supply
------

Supply enters from bumps at 50 um pitch over the whole block, 24 along the strip and 2 across it, centred on the block with VDD at the south-west bump and the nets alternating in both directions.
The bump centres lie at x = 26.398 + 50 k um (k = 0 to 23) and y = 20.765 and 70.765 um.
Each bump feeds every M9 strap of its net under its 16 um pad, and M9 feeds the M8 mesh, which lands on the tiles' M7 straps and on the top's M5 straps.
The block's drop was analysed with ideal sources at these feed points, 288 on each net, which ``flow/ccal_top/pdn.tcl`` writes to ``signoff/ccal_top_bumps.toml``.
Fewer bumps, or supply fed from the edge of the block, will exceed the figures below.

The self-test power is the sign-off power check's figure for the workload run of each level, at TT in functional mode, averaged over the self-test window that the run prints.
A tile's window runs from the first self-test beat to the first edge of the run's last pair, and the top's from the start write's reply to two pairs short of the run, when every tile is in the self-test with its pipeline full (``make check-power-window``).

=============================== ========= ==============================================================
Figure                          Value     Source
=============================== ========= ==============================================================
tile                            45.69 mW  tile run 16, 53.5 to 3,170.5 ns of the tile bench's workload
top's own cells                 5.46 mW   top run 22, 3,763.7 to 4,883.7 ns of the top bench's workload
block, 8 tiles and the top      370.95 mW release 1.3
1.25 times the block            463.68 mW
current at 0.7 V, 1.25 times    662 mA    27.6 mA a bump, 24 bumps a rail
=============================== ========= ==============================================================

Release 1.0 averaged each level over its whole workload run instead, which gave 41.53 mW a tile and 336.82 mW for the block.

The requirement allows a static drop of 3% per rail (21 mV) at 1.25 times the self-test power, in every tile and the top.
The drops of the two levels add up, and the limits give the tile 0.7% and the top 1.7% at 1.0 times the power.

==== ===================== ============================ ============== =============== =============
Rail Tile, from its pins   Top, bumps to the worst tile Sum, 1.0 times Sum, 1.25 times Left of 21 mV
==== ===================== ============================ ============== =============== =============
VDD  4.26 mV (0.61%)       8.82 mV (tile 0, 1.26%)      13.08 mV       16.35 mV        4.7 mV
VSS  3.73 mV (0.53%)       11.34 mV (tile 7, 1.62%)     15.07 mV       18.84 mV        2.2 mV
==== ===================== ============================ ============== =============== =============

Source: sign-off runs of release 1.3 (tile run 16 and top run 22), summed by ``make check-ir-sum`` (limit 16.8 mV at 1.0 times).
The drop scales with the power, so 2.2 mV on VSS and 4.7 mV on VDD remain at 1.25 times the self-test power for any drop that the chip counts against the same 3%, such as that of the package and the bumps.
The IR maps of the hand-off show where the drop lies in each level.

Timing views
------------

The Liberty models are written by OpenSTA's model writer (``write_timing_model``) from the routed database of the top with its extracted parasitics, the tiles' own models of the same corner, the functional constraints and propagated clocks, one corner a session.
The clock ports are left undriven, because the writer would fold a driving cell's delay into every arc.

The writer builds every arc from one analysis, so a model carries no early paths.
Each output has a single clock-to-output table, and it comes from the late paths: on release run 02 the FF table of ``pix_data[88]`` gave 577.9 ps at 10 fF, where the flat block reached that port at 595.4 ps on its slowest path and at 432.4 ps on its fastest.
A hold check on the model therefore sees the slowest path, 146 ps later than the one that sets the port's hold.
The inputs' hold constraints do come from early data paths, but without the constraints' 0.95 / 1.05 derates and without the 10 ps hold uncertainty, and on release run 02 the tile's own FF view, which the top's model is built on, gave ``raw_code[242]`` 66.6 ps at the tile pin where the flat block gave 83.9 ps.
So on top run 22 the models read hold better than the flat block on every port group but the ring outputs, by 31 to 34 ps on the inputs at FF and 52 to 67 ps at SS, by 35 ps (FF) and 72 ps (SS) on the pixel outputs and by 3 to 11 ps on ``swap_ctl``, and a margin that covers the worst port of a group need not cover every port.
On the ring outputs the models read hold worse than the flat block, by 11.6 ps at SS and 8.2 ps at FF (release run 02 read them 27.7 ps better at SS); why the model's ``ring_out_data[0]`` arrives 585.4 ps after the clock at SS in the parent while its Liberty table starts at 645.9 ps was not traced.
The handed-over parasitics give the same delays as the sign-off runs (on release 1.3 the ``*D_NET`` sections of both levels' SPEF equal those that sign-off extracts at SS), so the gap comes from the modelling alone.

The chip should time hold against the block flat, on the handed-over netlists and SPEF (``ccal_top.v``, ``ccal_tile.v``, ``ccal_top.spef`` and the tile's SPEF read once for each instance), as the flat session of ``make check-handoff`` does.
A parent that times hold from the models must keep at least the margins below, and still confirm the pixel outputs and ``swap_ctl`` flat, since their flat hold at FF is small.

=========================== ============= =============
Port group                  Hold margin   Hold margin
                            at SS (ps)    at FF (ps)
=========================== ============= =============
``raw_code``, ``raw_valid`` 61            33
``pix_ready``               67            34
``pix_data``, ``pix_valid`` 73            36
``swap_ctl``                12            3
ring inputs                 53            33
ring outputs                0             0
=========================== ============= =============

Source: the gaps between model and flat block in the table below, top run 22, rounded up; the ring outputs need none, since there the models read worse.
For setup the models read up to 36.1 ps better on the 1 GHz ports (``pix_data`` and ``pix_valid`` at SS, 16.5 ps at FF), so a parent should keep 37 ps at SS and 17 ps at FF.

The clocks must be propagated.
With an ideal clock the timer takes the model's clock tree path off the arcs and times the block's registers at the ideal edge, which turned the 1 GHz ports into misses of up to 490 ps on top run 11.

The clock tree path that each model gives on ``clk`` is not the block's insertion, and it is not meant for balancing.
The writer picks the registers with the earliest and latest clock arrival, counting the tiles' own trees from their views, and writes the network latency up to each one's clock pin, without the derates.
Where that register lies in a tile, the figure stops at the tile's ``clk`` pin and leaves out the tile's internal latency.
On release run 02, whose registers were traced, the minimum at SS was 406.3 ps (rise, a top flop in ``g_tile[1].u_broadcast``), and the maximum 500.1 ps on rise (``u_status_sync``, a top flop) but 270.8 ps on fall (tile 5's ``clk`` pin, whose view adds 258.0 ps inside).
So the minimum exceeds the maximum wherever the latest register is a tile's, as it did at FF (270.9 against 184.2 ps on rise).
The models of top run 22 give ``clk`` at SS a minimum of 234.7 ps on rise and 249.1 ps on fall and a maximum of 507.4 ps on rise and 275.5 ps on fall, at TT 335.1 / 207.0 and 213.1 / 231.2 ps, and at FF 281.0 / 298.3 and 187.4 / 205.6 ps.
The registers behind them were not traced on this run; the figures near 200 to 250 ps fit a tile's ``clk`` pin and the maximum of 507.4 ps on rise at SS fits a top flop, as on release run 02, which is a reading of the pattern, not a trace.
The figures of 417.7 and 261.2 ps that earlier versions of these notes quoted came from a model of top run 11, whose database no longer exists, and were not traced.
Balance the chip's tree to the flat figures in "Clocks".

``make check-handoff`` reads the abstract and the models of the hand-off into a parent of two blocks side by side (``tests/cases/handoff_parent.v``), one clock to both and the ring running from the west block into the east one.
It checks that the abstract and each model name the same pins, and times every port group against the specification's budgets from ``tests/cases/handoff_budgets.sdc``, with the neighbours at the latencies of the table in "Clocks" and the ring neighbours at the block's own mean ``ring_clk`` arrival.
It fails on a port that misses its budget and on a model or abstract that does not read.
It was seen to fail on bad inputs: with the raw-code budget raised to 600 ps in a copy of the budgets (``raw_code`` setup -66.4 ps at SS on top run 11), with the SS model cut short (a Liberty syntax error), and with ``scan_en`` taken out of a copy of the abstract.
At SS and FF it then times the same ports on the flat routed block, with every tile and the top from the sign-off netlists and parasitics and the clock ports undriven, and prints both.

============================ ===== ========== ========= ========== ========== ========= ==========
Ports                        Check SS model   SS flat   Difference FF model   FF flat   Difference
============================ ===== ========== ========= ========== ========== ========= ==========
``raw_code``                 setup 166.9      158.1     8.8        383.0      373.1     9.9
``raw_code``                 hold  295.8      235.6     60.2       152.6      121.2     31.4
``raw_valid``                setup 46.9       41.6      5.3        305.7      296.8     8.9
``raw_valid``                hold  280.1      220.3     59.8       152.8      119.8     33.0
``swap_ctl``                 setup 380.0      357.4     22.6       483.8      470.2     13.6
``swap_ctl``                 hold  61.6       50.5      11.1       15.4       12.4      3.0
``pix_ready``                setup 110.0      113.0     -3.0       277.2      274.2     3.0
``pix_ready``                hold  306.9      240.4     66.5       156.6      122.7     33.9
``pix_data``, ``pix_valid``  setup 142.4      106.3     36.1       303.8      287.3     16.5
``pix_data``, ``pix_valid``  hold  142.0      69.8      72.2       46.0       10.8      35.2
ring inputs                  setup 5,050.2    5,013.9   36.3       5,410.0    5,381.2   28.8
ring inputs                  hold  415.1      362.9     52.2       262.7      230.4     32.3
ring outputs                 setup 5,365.1    5,317.0   48.1       5,657.8    5,630.1   27.7
ring outputs                 hold  174.1      185.7     -11.6      87.7       95.9      -8.2
============================ ===== ========== ========= ========== ========== ========= ==========

Worst slack in ps of each group, both blocks of the parent against the flat block. Source: ``make check-handoff`` on the hand-off of release 1.3.

The models read better than the flat block everywhere except at ``pix_ready`` setup at SS (by 3.0 ps) and the ring outputs' hold (by 11.6 ps at SS and 8.2 ps at FF).
On the 1 GHz ports setup is up to 36 ps better, input hold 31 to 67 ps better, and the pixel outputs' hold 72 ps better at SS and 35 ps at FF (release run 02: 67 and 33 ps; release run 01: 83 and 44 ps), for the reasons given above.

The parent check passes every port group at SS, TT and FF on the models, and the flat block passes every group at SS and FF; the check judges both.
On top run 11 the models had failed at SS (``raw_valid`` and ``pix_ready`` setup) and FF (``pix_data`` hold), and on top run 12 at FF (``swap_ctl`` hold, -3.2 ps in the model and -6.3 ps flat).

Hand-off files
--------------

``make handoff`` writes the hand-off to ``build/handoff/`` from the final databases of both levels (``build/ccal_tile`` and ``build/ccal_top``, or ``TILE_BUILD`` and ``TOP_BUILD``) and from their sign-off runs under ``build/signoff``.
``make signoff`` runs it as its last step.
It builds a level only when its final results are missing, and it runs the flat clock-tree check only when that check's logs are missing or older than the sign-off runs.

===================================== ============= ========================================================================
File                                  Size          Contents
===================================== ============= ========================================================================
``ccal_top.gds``                      134.9 MB      the block, with the tile's own layout under every tile instance
``ccal_top.lef``                      0.66 MB       the abstract described in "Placement"
``ccal_top_slow.lib``,                2.4 MB each   timing models at SS (0.63 V, 100 C), TT and FF
``ccal_top_typ.lib``,
``ccal_top_fast.lib``
``ccal_top.v``, ``ccal_tile.v``       24.1, 6.0 MB  netlists of both levels, the top's with its fill and tap cells
``ccal_top.spef``, ``ccal_tile.spef`` 38.4, 83.0 MB parasitics of both levels, the tile's to be read once for each instance
``ccal_top_MODE_CORNER.sdc``,         3 to 6 kB     constraints of each level in ``func`` and ``scan_shift`` at SS, TT
``ccal_tile_MODE_CORNER.sdc``         each          and FF, in plain SDC (12 files, see "Constraints" below)
``power.txt``                         1 kB          the self-test power of "Supply", with the runs that it comes from
``ir/ccal_top_vdd.png``,              35 to 51 kB   static drop of each rail at each level, blue for none to red for the
``ir/ccal_top_vss.png``,                            level's worst
``ir/ccal_tile_vdd.png``,
``ir/ccal_tile_vss.png``
``clock_tree/CORNER_MODE.log``        2 kB each     flat insertion and skew at SS, TT and FF in both modes, with the spread
                                                    of each tile and the top
``SHA256SUMS``                        3 kB          checksums of the files above
===================================== ============= ========================================================================

The GDS is copied from the top's stream once a KLayout check has found the tile's layout, layer by layer, in the tile's cell under all eight instances.
On release 1.3 it is the same file, by its SHA-256, as the one that the top's sign-off runs judged (``build/ccal_top/6_final.gds``).
On release run 09 the target took about 2 minutes, of which 1.3 went to the three models, and the 12 constraint files added 1.5 minutes, three sessions at a time.
The clock-tree check, when it has to run, adds about 20 minutes, and ``make check-handoff`` took about 10.
These times are from release run 09 (release 1.2's top, top run 21) and were not re-read for top run 22.

Constraints
~~~~~~~~~~~

The SDC files of the hand-off read in a timer that has nothing of ours but these files.
Our own constraints count every port budget from the clock arrival at the register nearest the mean arrival, which the sign-off command's ``at_mean_arrival`` (in ``/opt/signoff/sdc.tcl``) picks in the session and passes as ``-reference_pin``, and the top's files hold a Tcl switch for the timing views.
``flow/handoff_sdc.tcl`` reads each of them in sta on the hand-off's own netlist and SPEF at one corner, with the tile's view of the same corner under the top, as sign-off reads them.
It then runs the file a second time with every SDC command recorded instead of applied, so that the loops and the switch are resolved, and writes it out line by line with its comments, clocks, exceptions, case analysis, drivers, loads and derates.
The first line of each file names the script, the project file and the corner.

Every port budget is written as a plain delay against the ideal clock edge.
OpenSTA takes the reference register's late arrival for ``-max`` and its early arrival for ``-min``, for inputs and outputs alike, so an input delay is the budget plus that arrival and an output delay is the budget less it.
For example, the tile's reference register sees ``clk`` at 268.839 ps late and 226.279 ps early at SS, so the raw codes' 350 ps becomes ``-max 618.839`` and ``-min 226.279``, and the swap controls' 450 ps becomes ``-max 181.161`` and ``-min -226.279``.
The delays are right only with the block's own trees propagated and only at their own corner, which is why each file sets ``set_propagated_clock [all_clocks]`` and why there is one file for each level, mode and corner.
The clock ports are driven by ``BUFx4_ASAP7_75t_R`` as in sign-off, while the Liberty models leave them undriven.

============= ====== ============ ======================================================= ========= ==========
Level         Corner Clock        Reference register                                      Late (ps) Early (ps)
============= ====== ============ ======================================================= ========= ==========
``ccal_tile`` SS     ``clk``      ``g_column[15].u_column.g_weight[3].weight[2]$_DFF_P_`` 268.839   226.279
``ccal_tile`` TT     ``clk``      ``g_column[22].u_column.accumulator[12]$_SDFF_PP0_``    197.163   167.005
``ccal_tile`` FF     ``clk``      ``g_column[19].u_column.g_weight[2].weight[4]$_DFF_P_`` 158.015   134.379
``ccal_top``  SS     ``clk``      ``u_merge/u_fifo/g_entry[6].entry[35]$_DFFE_PP_``       511.827   441.840
``ccal_top``  TT     ``clk``      ``u_merge/u_fifo/g_entry[4].entry[110]$_DFFE_PP_``      400.533   346.631
``ccal_top``  FF     ``clk``      ``u_sequencer/drops[14]$_SDFFE_PP0P_``                  336.409   294.135
``ccal_top``  SS     ``ring_clk`` ``u_ring_node/ring_out_data[3]$_DFF_P_``                429.960   378.677
``ccal_top``  TT     ``ring_clk`` ``u_ring_node/ring_out_data[3]$_DFF_P_``                340.426   300.618
``ccal_top``  FF     ``ring_clk`` ``u_ring_node/ring_out_data[3]$_DFF_P_``                289.028   255.699
============= ====== ============ ======================================================= ========= ==========

Source: the hand-off of release 1.3, the same registers in both modes.
The tile's registers (tile run 16) are those that sign-off picked.
On top run 22 sign-off picked other ``clk`` registers (``u_merge/u_fifo/g_entry[5].entry[83]$_DFFE_PP_`` at SS, ``u_sequencer/timer[3]$_SDFFE_PP0P_`` at TT, ``u_merge/u_fifo/g_entry[4].entry[99]$_DFFE_PP_`` at FF), but the midpoint of the hand-off's ``clk`` register lies within 0.8 ps of the mean ``clk`` arrival that sign-off reports at every corner (476.8 against 477.6 ps at SS, 373.6 against 374.2 at TT, 315.3 against 315.8 at FF), and both pick the same ``ring_clk`` register.
The top's SS parasitics that sign-off extracts have the same ``*D_NET`` sections as the handed-over SPEF on top run 22, so the different pick does not come from the parasitics; what makes it differ was not traced.
``make check-handoff`` reads every file into a bare sta session and holds its slack at every port to that of our own constraints (Project checks, section "Hand-off check").

