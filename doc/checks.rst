Project checks
==============

Sign-off judges each level on its own, so the targets that span both levels, or that it does not measure at all, are covered by our own scripts in ``scripts/checks``.
Every check is a make target, runs from the project root and writes only under ``build/checks``.
A check that cannot run fails: a missing tool or input, an input that does not parse, a crash or a time-out never counts as a pass.
Each script prints a ``PASS`` or ``FAIL`` line for every item it judges and exits non-zero when any item fails.

================== ================================================ ========================================= =================================================
Target             Measures                                         Limit                                     Input
================== ================================================ ========================================= =================================================
check-xprop        control outputs after reset from an unknown      none unknown                              RTL, benches in ``tests/xprop``
                   start, tile alone and top with eight tiles
check-power-window the workload run's power window, tile and top    every tile in the self-test, toggling and RTL, benches, monitors in
                                                                    full over the window, which ends before   ``tests/power_window``
                                                                    the run's last pair
check-slvt         share of SLVT cells in each level and the block  at most 35%                               final databases of both levels
check-instances    placed instances of the block                    reported against the plan of 231,000      final databases of both levels
check-outline      tile outline and starting utilization, tile row  2:1 core, 58% at the start, channels       tile floorplan database, final databases
                   and channels in the top                          of at most 10 um
check-ir-sum       top drop at each tile plus the tile's own drop   2.4% of 0.7 V (16.8 mV) on each rail      sign-off's IR voltage files of both levels
check-clock-tree   clock arrival at every register, flat, and at    600 ps insertion, 100 ps skew; the tile   sign-off's final netlists and parasitics
                   each tile's ``clk`` pin                          pins are reported
check-flat-timing  setup at SS and hold at FF, flat                 no negative slack                         sign-off's final netlists and parasitics
check-scan-shift   a pattern shifted through every chain            every chain delivers it after its length  sign-off's final netlists
================== ================================================ ========================================= =================================================

Each check judges the released block, or the 48-column derivative with ``BLOCK=ccal48``, whose files have the same names with ``ccal48`` (``build/ccal48_tile``, ``build/signoff/ccal48_top``) and whose checks write under ``build/checks48``.
The layout checks read ``build/ccal_tile/6_final.odb`` and ``build/ccal_top/6_final.odb``.
``CHECK_STAGE=3_place`` points them at the placed databases while the later stages are missing.
The flat checks, the IR sum and the scan shift read the results that sign-off leaves for each level in ``build/signoff/ccal_tile`` and ``build/signoff/ccal_top``: ``layout/final.v``, ``parasitics/SS.spef`` (and ``TT``, ``FF``) and ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``.
So they run after a full sign-off run of both levels, and ``CHECK_SIGNOFF`` points them at another set of results.
In ``make signoff`` the checks of the final databases run beside the top's sign-off run, and the others run side by side once both sign-off runs have ended, each with its output and status in ``build/signoff_steps``.
Every tool runs on at most 3 threads.

Four-state reset
----------------

``check-xprop`` simulates the RTL in Icarus with every input unknown at time zero.
The kit's clock gate model is read in place, and since the kit ships RVT models only, ``tests/xprop/ICGx1_ASAP7_75t_L.v`` maps the LVT gate that the wrapper uses onto the RVT model.

For the tile, ``reset`` is held for 2 rising edges, the minimum that the tile needs, with every command and row input still unknown.
At release the top's idle commands are applied (``ctl_mode`` 0, ``ctl_op`` 0, ``ctl_accept`` and ``ctl_advance`` high, every other strobe low), while ``raw_code``, ``ctl_column``, ``ctl_bit``, ``ctl_wdata`` and ``ctl_phase`` stay unknown.
For the top, both resets are held for 40 ns (4 ``ring_clk`` periods with both clocks running, the specification's minimum), and at release ``raw_valid`` and ``ring_in_frame`` go low and ``pix_ready`` high, while ``raw_code``, ``ring_in_data`` and ``scan_in`` stay unknown.
``scan_en`` and ``test_mode`` are static test pins and are tied low together with the resets.

The outputs are then sampled at every falling ``clk`` edge, 300 times for the tile and 400 times for the top:

================ ===============================================================================================
Level            Control outputs that must be 0 or 1
================ ===============================================================================================
``ccal_tile``    ``pixel_valid``, ``pixel_start``, ``status_empty``, ``status_busy``, ``status_row``, ``status_drop``,
                 ``swap_ctl``, ``weight_rdata``
``ccal_top``     ``pix_valid``, ``ring_out_frame``, ``swap_ctl``
================ ===============================================================================================

Note that Icarus takes the ``else`` branch of an ``if`` whose condition is unknown, so an unknown that reaches only a branch condition can be hidden.
The check finds every unknown that reaches an output through assignments and operators.
``check-xprop-tile`` and ``check-xprop-top`` run the two levels alone.

Power window
------------

The power check of each level averages over the window that its workload run prints (``selftest_start_ns`` and ``selftest_end_ns``), and requirement 8 asks for the self-test's own power.
``check-power-window`` builds each level's bench with its RTL in Verilator, binds a monitor of every tile's ``ctl_mode``, ``ctl_toggle`` and ``pixel_valid`` into it, and runs the workload.
It fails unless the window lies inside one self-test run of every tile, opens no earlier than the edge that gives the first beat, keeps every tile toggling throughout, and closes no later than the first edge of the run's last pair.
The bench cannot see inside the top, so the top's window counts from the start write's reply, and this check is what shows that the tiles are in the self-test by then.

======= =========================== =========================== ============================
Level   Window                      Self-test edges, first beat Last pair from
======= =========================== =========================== ============================
tile    53.5 to 3,170.5 ns          50.5 to 3,249.5 ns, 53.5    3,170.5 ns
top     3,763.7 to 4,883.7 ns       3,749.5 to 5,028.5 ns,      4,949.5 ns
                                    3,752.5
======= =========================== =========================== ============================

The check takes about 10 minutes, most of it compiling the top bench.
With the fault ``power_window_late_end``, whose top window ends a whole run after the start write's reply as release 1.0's did, it fails with ``FAIL ccal_top: the window ends at 5043.7 ns, inside the last pair, which starts at 4949.5 ns``.

SLVT share
----------

``check-slvt`` counts the standard cells of each database by threshold, from the master name (``_L``, ``_R``, ``_SL``).
Fill, decap, taps and the tile macros are not counted, and a cell of no known threshold fails the check.
The share is judged for the tile, for the top's own cells and for the block (eight tiles and the top), each against 35%.

Placed instances
----------------

``check-instances`` adds the top's own instances to eight times the tile's.
Fill and decap cells (LEF class ``CORE SPACER``) are left out, while taps, buffers, inverters and clock cells are counted, each in its own row of the table:

=================== ==================================================================================
Row                 Cells
=================== ==================================================================================
flops               sequential cells other than clock gates
clock gates         ICG cells that carry a clock to a register
clock tree          buffers and inverters found backwards from a register or clock gate clock pin
buffers, inverters  every other buffer and inverter, port buffers and repair buffers included
other logic         every other standard cell, tie cells included
taps                well taps and end caps
=================== ==================================================================================

The plan is 27,000 instances a tile and 15,000 in the top, 231,000 in all.
It is an estimate, so the check reports the count and its ratio to the plan, and fails only when a database is missing or does not read.

Outline
-------

``check-outline`` holds the databases to the floorplan items of the specification.

============================================ =========================================================== =====================
Item                                         Measured as                                                 Pass
============================================ =========================================================== =====================
tile utilization at the start                cell area without taps over the core, floorplan database    58% +- 1
tile core aspect                             core width over core height                                 2.0 +- 0.2
tile die inside the top's footprint          tile die against the size of ``ccal_tile`` in the top       not larger
one row of tiles along the north edge        equal y, unturned, inside the die, at most 5 um from the    all 8 tiles
                                             north edge with the strip below them
channels                                     gap between neighbours in index order                       0 to 10 um
============================================ =========================================================== =====================

The die size of the top and the tile's present utilization are printed with them.

IR sum
------

The limit of 3% at 1.25 times the self-test power is 2.4% at the power that sign-off analyses, and the drops of the two levels add up.
``check-ir-sum`` reads sign-off's voltage files of both levels.
In the top's file, ``analyze_power_grid`` gives one voltage for each tile instance, on its ``VDD`` or ``VSS`` terminal, and we take that as the top's drop at the tile.
In the tile's file we take the worst drop of any cell, from the tile's own pins.
For each of the 8 tiles and each rail, the sum must stay within 16.8 mV (2.4% of 0.7 V, the typical corner).
VDD drops are counted down from 0.7 V and VSS bounce up from 0 V.
The report lists the sum for every tile and the five worst cells of each level.

Flat clock tree
---------------

``check-clock-tree`` links the top's final netlist with the tile's in sta and reads the top's SPEF and the tile's SPEF once for each copy, with ``-path g_tile[t].u_tile``.
It runs one session for each of SS, TT and FF in each mode, with the mode's top-level constraints and every clock propagated.
The arrival at every register clock pin is taken midway between the early and the late arrival, so the 5% OCV derate of the constraints cancels out.
Insertion delay is the latest arrival and skew the spread between the earliest and the latest register.
For ``clk`` they must stay within 600 ps and 100 ps at every corner and in both modes.
``ring_clk`` is reported without a limit, because the insertion limit is set by the neighbours on ``clk``.
Each session writes the arrival of every register to ``build/checks/clock_tree/clock_arrival_CORNER_MODE.tsv`` and prints the spread of each tile copy and of the top.

The kit's clock gate has a falling arc whose condition disables its default arc, so OpenSTA passes no rising edge through a gate whose ``SE`` is held at 1.
In scan shift every gate is held open that way, so the sessions read the kit's SEQ Liberty from a copy without that condition in ``build/checks``.

Flat timing
-----------

``check-flat-timing`` loads the same flat block and reports setup at SS and hold at FF in both modes, with WNS, TNS and the ten worst paths through a tile pin.
Full path reports are written next to the logs.
Any negative slack fails the check.

In func the ``SI`` pins of the scan flops are false paths, the one exception that the check adds to the mode's constraints.
The kit's ``SDFHx1`` checks setup and hold on ``SI`` whatever the level of ``SE``, so without it func times every scan hop at 1 GHz.
The lock-up latches ahead of the tile chains open in the low half of the clock, and their paths to the first ``SI`` of a tile chain were the worst in func (-29.0 and -25.3 ps at SS), although a flop takes ``D`` while ``scan_en`` is low.
Since this is a false path inside one clock, the script first reads the ``SE`` pin of every scan flop from OpenSTA's constant propagation under the case analysis of ``ccal_top_func.sdc``.
Only flops whose ``SE`` is at constant 0 get the exception.
Any other scan flop keeps its ``SI`` timed and fails the check, with its name and the value found, so the exception never covers a flop whose enable does not come from ``scan_en``.
Scan shift has no exception and times the same hops at 10 ns.

Scan shift
----------

``check-scan-shift`` first traces the chains in the final netlist, from ``scan_in[i]`` through buffers, inverters, lock-up latches and the ``SI`` pins of the scan flops to ``scan_out[i]``.
The tile has 8 chains, and the top 17, of which 0 to 15 pass through the tiles' chains.
A lock-up latch must be open while the clock is low (``DLL``), so it adds no shift cycle, and a latch open while the clock is high fails the trace.
A chain that ends, forks or leaves at another ``scan_out`` fails, and so does a scan flop or latch that is met twice or a scan flop that is on no chain.
An unstitched netlist (``SI`` tied to ``D``) therefore fails at the first chain with the words "the chains are not stitched".

The netlist is then simulated in Icarus with ``scan_en`` and ``test_mode`` high, both resets released and both clocks at 10 ns.
Every chain takes 8 zeros and a 24-bit marker that holds every pair of values, and the marker must leave the chain exactly its length later, inverted where the chain has an odd number of inversions.
The kit's models are RVT only, so the check writes a copy of them for each threshold in ``build/checks/scan``.
The copies give the flops a 20 ps clock-to-output delay, because with zero delays a flop behind a deeper clock buffer would take its neighbour's new value in the same edge.

Neighbour timing at the top
---------------------------

``make check-neighbour-timing`` times the ports that face the capture strip and the output interface block against their clock at 600 ps, as the constraints page describes in its section "Neighbour timing".
It writes its reports to ``build/ccal_tile/neighbour`` or ``build/ccal_top/neighbour``, and it prints the worst path of each kind, so a second miss behind the worst one shows only in the reports.
In ``make signoff`` the routed top is timed by ``make check-neighbour-top``, which runs::

   make check-neighbour-timing TIMING_LEVEL=ccal_top TIMING_DB=build/ccal_top/6_final.odb SPEF=build/ccal_top/6_final.spef

A routed database is timed only on its extracted parasitics, and without ``SPEF`` the script stops with ``FLW-0067``.
A placed database, such as the default ``build/ccal_tile/3_place.odb``, is timed on placement estimates, which the target asks for with ``ESTIMATE=placement`` when no ``SPEF`` is given.
The script refuses estimates for a routed database even when they are asked for.
At the top the script reads the tile's view of the session's corner from ``TILE_VIEWS`` (``build/ccal_tile/views`` unless a run names another), ``ccal_tile_slow.lib`` at SS and ``ccal_tile_fast.lib`` at FF, one corner a session.
Without the view the tiles were black boxes, and the raw codes and swap controls, which pass the top through one buffer on their way into and out of the tiles, were not timed, with no message.
The block's mean insertion, to which the neighbours' latency at FF is scaled, is that of the top's own registers, because ``mean_clock_arrival`` leaves macros out, the tiles included.
The target builds the database only when it is missing, because the top's rules would otherwise start a rebuild for any changed source.

Hand-off check
--------------

``make check-handoff`` reads the hand-off's abstract and Liberty models into a parent of two blocks and times every port group against the specification's budgets at SS, TT and FF; the integration notes, section "Timing views", describe it.
It fails on a port group that misses its budget in the models and on an abstract or model that does not read.
At SS and FF it then times the same ports on the flat routed block, prints each group with ``pass`` or ``FAIL`` beside the models, and fails on a flat miss as well.
Until cbe68f9 the flat session did not set the status: on release run 01 it printed ``FAIL pix_data, pix_valid hold -0.9 ps`` at FF and the step passed.
The judged session was run on release run 01's hand-off at FF alone (``HANDOFF_FLAT_CORNERS=FF``) and failed there, which is its fault test on a real input::

   flat at FF compared with the model
   FAIL 1 port checks of the flat block miss their budget at FF

The flat session has no entry in ``tests/faults``, since it needs a whole hand-off; that is a gap of this page's fault table.

The check then runs ``make check-handoff-sdc``, which holds each of the 12 hand-off SDC files (integration notes, section "Constraints") to our own constraints, on the hand-off's netlist and SPEF at the file's corner.
Each file gets two sta sessions.
The first reads the project's file with ``/opt/signoff/sdc.tcl``, as sign-off does, and writes the setup and hold slack of every port to a table.
The second is a bare session in which ``source`` raises an error.
It fails on any error or warning while the file is read, on a line that is not a plain SDC command and on a first line that does not say the file is generated.
It then times the same ports and fails when a slack differs from the table by more than 0.1 ps, or when a port is constrained in one session only.
A missing file or table, a crash or a log without a ``PASS`` line fails as well.
The pairs run three at a time on one thread each, and ``HANDOFF_SDC_LEVELS``, ``HANDOFF_SDC_MODES`` and ``HANDOFF_SDC_CORNERS`` select fewer files.

============= ============== ===== ===== ===== =====
Level         Mode           Ports SS    TT    FF
============= ============== ===== ===== ===== =====
``ccal_tile`` ``func``       587   0.001 0.001 0.001
``ccal_tile`` ``scan_shift`` 587   0.001 0.001 0.001
``ccal_top``  ``func``       4,084 0.001 0.001 0.001
``ccal_top``  ``scan_shift`` 4,084 0.001 0.001 0.001
============= ============== ===== ===== ===== =====

Largest difference in ps between the two sessions at any port, setup or hold. Source: ``make check-handoff`` on the hand-offs of release runs 02 and 05, which gave the same figures.

Every file agrees with our own constraints to the rounding of the written delays.
The 12 pairs took 4.7 minutes on three cores, and writing the files before them 2.2 minutes.
The check was seen to fail on three damaged copies of ``ccal_tile_func_SS.sdc``.
With the early and late arrivals swapped, all 1,170 slacks of the tile's ports move by 40.7 ps, the spread between the two.
With the reference arrival added to the output delays as well as the input delays, 105 slacks move by up to 508.9 ps.
With ``source /opt/signoff/sdc.tcl`` put back ahead of the port budgets (the fault ``handoff_sdc_sources_signoff``), the bare session stops at that line::

   ccal_tile_func_SS.sdc against the project constraints, log build/handoff/check/sdc/ccal_tile_func_SS.log
   FAIL ccal_tile_func_SS.sdc does not read in a bare timer: Error: ccal_tile_func_SS.sdc, 39 source is not available to a hand-off SDC (source /opt/signoff/sdc.tcl)
   FAIL ccal_tile_func_SS.sdc

Testing the checks
------------------

Each check has a fault in ``tests/faults`` that damages a copy of its input, and the status below says on which inputs each was seen to fail.

================================ ==================== =====================================================================
Fault                            Check                Damage
================================ ==================== =====================================================================
``xprop_unreset_row_flag``       check-xprop-tile     the serializer's row flag loses its reset
``power_window_late_end``        check-power-window   the top bench's window closed a whole run after the start write's
                                                      reply
``slvt_swap_to_slvt``            check-slvt           every other cell of the tile swapped to SLVT
``instances_cut_database``       check-instances      the top's database cut to half its length
``outline_wide_channel``         check-outline        tile 3 moved 20 um east in the top
``ir_sum_tile_drop``             check-ir-sum         the top's VDD at tile 3 lowered to 0.680 V
``clock_tree_loaded_leaf``       check-clock-tree     100 times the capacitance on the tile's largest clock net
``flat_timing_loaded_pixel``     check-flat-timing    5 pF on the tile's ``pixel[0]``
``flat_timing_enable_free``      check-flat-timing    ``SE`` of the top's first scan flop moved onto the flop's own output
``flat_timing_renamed_net``      check-flat-timing    the first net of the top's parasitics renamed at every corner
``scan_shift_enable_tied``       check-scan-shift     ``SE`` of one scan flop of the tile tied low
``scan_shift_latch_loose``       check-scan-shift     ``D`` of the lock-up latch behind tile 4 on chain 9 moved onto a net
                                                      of its own
``scan_shift_latch_clock_high``  check-scan-shift     the clock of the same latch tied high
``handoff_sdc_sources_signoff``  check-handoff-sdc    the tile's hand-off SDC for ``func`` at SS made, then made to source
                                                      ``/opt/signoff/sdc.tcl`` again
================================ ==================== =====================================================================

Status
------

The figures below are from release 1.3 (tile run 16 and top run 22, commit 7817c34), with ``make check-...`` on its final databases and sign-off results.

====================== =================================================================================================
Target                 Result
====================== =================================================================================================
check-xprop            pass: the tile's 8 control outputs known at 300 samples, the top's 3 at 400 samples after reset
check-power-window     pass: tile 53.5 to 3,170.5 ns, top 3,763.7 to 4,883.7 ns (1,120 ns with every pipeline full,
                       ending 65.8 ns before the last pair)
check-slvt             pass: tile 11.5%, top 5.2%, block 11.2% of cells in SLVT (limit 35%)
check-instances        389,100 placed instances in the block, 1.68 times the plan of 231,000 (fill not counted)
check-outline          pass: tile 58.5% at the start, core 144.234 x 71.820 um (2.01), channels 4.518 um
check-ir-sum           pass: worst tile 15.07 mV on VSS (the top's 11.34 mV at tile 7's pins and the tile's own 3.73 mV)
                       and 13.08 mV on VDD (tile 0: 8.82 and 4.26 mV), against 16.8 mV
check-clock-tree       pass in both modes: all 51,301 flops of the flat block, insertion 512.5 ps and skew 64.1 ps at
                       SS, 405.9 and 57.4 ps at TT, 346.3 and 55.4 ps at FF (limits 600 and 100 ps). The 64 lock-up
                       latches are left out. ``ring_clk``: 119.5 ps of skew at SS over 300 registers, no limit.
check-flat-timing      pass: setup +5.2 ps at SS in func (``pix_data[86]``), hold +10.1 ps at FF in func and +5.3 ps
                       in scan_shift, +10.5 ps across the tile boundary (``raw_valid[5]`` into tile 5), setup +803.6
                       ps in scan_shift. The ``SE`` of all 51,597 scan flops is at 0 in func, so their ``SI`` pins
                       are excepted. Release run 04 failed here with hold -0.3 ps on ``raw_code[1680]`` into tile 3.
check-neighbour-timing the top passes (``make check-neighbour-top``): at SS inputs setup +53.5 ps, outputs setup +92.9
                       ps; at FF outputs hold +15.7 ps (``pix_data[17]``). The tile's own check is not part of the
                       release run.
check-scan-shift       pass: the tile's 8 chains of 767 or 768 flops, and on the top's final netlist its 16 block chains
                       of 3,205 to 3,210 flops through four tiles and 4 lock-up latches each, and the ring chain of 298
                       flops.
check-faults           14 of 14 faults caught, in a second run on the same results. The first, beside the other
                       checks and another design's flow, caught 12: ``power_window_late_end`` stopped when its
                       Verilator build did not finish within 900 s, and ``clock_tree_loaded_leaf`` when its SS
                       session gave no result after the kernel ended an sta session for lack of memory.
====================== =================================================================================================

The faults of ``check-xprop-tile``, ``check-slvt``, ``check-instances`` and ``check-outline`` are ``[[fault]]`` entries of the top's sign-off configuration, and top run 22 saw each of them caught.
So is the fault of ``check-handoff-sdc``, which makes the one file that it damages from the tile's final netlist and SPEF in the copy and checks only that file, so that it needs no hand-off and takes about 3 minutes with its clean run.
The faults of ``check-flat-timing``, ``check-clock-tree``, ``check-scan-shift`` and ``check-ir-sum`` damage copies of both levels' sign-off results, so they cannot be planted during the top's own sign-off run, which writes those results.
They are entries of ``signoff/ccal_checks.toml``, which includes the top's configuration and adds them, and ``make check-faults`` runs its faults check once both sign-off runs have ended.
All twelve entries were caught in one run of the faults check on the results of tile run 05 and top run 11, and all fourteen entries of the fault table above in release run 09.
The flat timing faults run one corner (SS) and one mode, the ones that they damage, to save time.

These entries read staged copies of the sign-off results, because the command's copy of the project leaves out its own output folders (``build/signoff/ccal_tile`` and ``build/signoff/ccal_top`` among them).
``make check-fault-inputs``, which ``check-faults`` runs first, copies the final netlist, the parasitics of each corner and the IR voltages of both levels into ``build/checks/fault_inputs``, and the entries list those files under ``needs``.
An entry whose copies are missing fails without the fault, as any check that cannot run does.
Each entry's build damages the copy there, and its command adds ``CHECK_SIGNOFF=build/checks/fault_inputs`` to the one in the table.

================================ ========================================== =========================================================
Fault                            Command                                    Seen
================================ ========================================== =========================================================
``flat_timing_enable_free``      ``make check-flat-timing FLAT_MODES=func`` ``SE`` item fails at SS and FF on the one flop moved
                                                                            (``g_tile[0].u_broadcast/ctl_accept``, ``SE`` unknown)
``flat_timing_loaded_pixel``     ``make check-flat-timing                   setup at SS in scan_shift fails by 6373.3 ps on tile 7's
                                 FLAT_MODES=scan_shift``                    ``pixel[0]``, while hold at FF passes
``flat_timing_renamed_net``      ``make check-flat-timing FLAT_MODES=func`` SS and FF fail on reading, since the top's SPEF names 1 net
                                                                            or pin that the netlist lacks
``scan_shift_enable_tied``       ``make check-scan-shift``                  chain 3 of the tile's 8 shifts wrongly
``scan_shift_latch_loose``       ``make check-scan-shift``                  the trace of the top's chain 9 ends at ``tile_scan_in[41]``
                                                                            after 905 flops
``scan_shift_latch_clock_high``  ``make check-scan-shift``                  the trace passes and chain 9 alone shifts out unknowns
``clock_tree_loaded_leaf``       ``make check-clock-tree FLAT_CORNERS=SS    ``clk`` fails at SS in func with insertion 738.4 ps and
                                 FLAT_MODES=func``                          skew 290.0 ps
``ir_sum_tile_drop``             ``make check-ir-sum``                      tile 3 sums to 24.26 mV on VDD
================================ ========================================== =========================================================

Given the routed top without ``SPEF``, ``check-neighbour-timing`` stops at SS and at FF with ``[ERROR FLW-0067] build/ccal_top/6_final.odb is routed and is timed only on its extracted parasitics, but no SPEF was given``.

Landing check
-------------

``make ci`` runs the landing check of both designs side by side, each in four groups: the tile's and the top's ``signoff run --only lock,design,bench,mutants``, coverage, and the tile through global placement with its audits and ``check_floorplan.tcl`` followed by the early sign-off runs of both levels.
The floorplan check's own verdict stands in its log, and ``scripts/listed_misses.py`` passes it in the landing check only when its FAIL lines are exactly those that ``scripts/listed_misses.txt`` lists for the design, so a new miss, a changed figure or a listed miss that no longer fails stops the landing.
On a copy of the release tile's log it failed on a FAIL line of another figure, on a log without the count line, on a passing log with the miss still listed, and for the derivative, for which nothing is listed.
Coverage runs for both designs: for the derivative since its RTL freeze (specification, "48-column derivative"), in the coverage group beside the other three, where the release's tile and top coverage runs take about 30 s and 5 minutes. The landing check's time with the derivative's coverage added has not been measured yet.
Both designs do not fit the 20 minutes that the check aims at: the landing check of 0693dae took 1,668 s, most of it in the derivative top bench's mutant check (1,658 s), whose twelve runs take 190 s of simulation together. A profile of the top bench put 96 to 98% of its time in the design's own evaluation, whose cost follows the number of clock edges, so the bench's own code offers little to gain.
Everything else of the derivative that the release's landing check covered runs here too.
