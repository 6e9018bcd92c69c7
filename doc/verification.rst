Verification
============

Both levels are checked against a Python reference model (``model/ccal_model.py``), whose vectors ``model/make_cases.py`` writes into ``tests/cases/`` (``--check`` compares the committed files with a fresh run).
The benches are written from the interface and level pages, not from the RTL, and the sign-off command runs them on the RTL, draws mutants from the design and measures coverage.

Benches
-------

=============== ===================================================================================
Level           Runs (``+test=``)
=============== ===================================================================================
``ccal_tile``   correction, calibrate, extremes, drops, weights, workload, reset, random
``ccal_top``    correction, calibrate, workload, ring, alignment, alignment_under_stall, refusals,
                selftest_exits, mode_change, resets
=============== ===================================================================================

The top's analog die model returns, for each block column and swap word, codes whose 32 consecutive conversions add up to the model's sum, with a per-column wobble added or taken away by a fixed sign pattern.
The first rows after a swap change are transitional and wrong, so a calibration that accumulates one of them ends with a wrong weight.
During a calibration the top bench also fetches weights from the far end of the read chain, and each fetch must return either the nominal or the calibrated weight, never a mixture.

Mutants
-------

The figures below are from ``signoff run --only lock,design,bench,mutants`` at each level, with the landing draw.

=============== ================== ====================== ==========
Level           All (bar 85%)      Control (bar 70%)      Survivors
=============== ================== ====================== ==========
``ccal_tile``   29 of 30 (96.7%)   19 of 20 (95%)         2
``ccal_top``    26 of 30 (86.7%)   19 of 20 (95%)         5
=============== ================== ====================== ==========

The survivors are known weaknesses of the benches, and they stay listed until a sharper test catches them.

=========================================================== ================================================================
Survivor                                                    Likely reason that the benches miss it
=========================================================== ================================================================
tile: a prefix adder's group propagate of one column        the group lies where the addends never carry across it in the
stuck at 0 (``ccal_tile_prefix_adder.sv``)                  vectors, so no pixel changes
tile: the capture clock gate enable of column 0 stuck at 1  the capture register then loads every cycle, and the row flags
(``ccal_tile.sv``)                                          decide what is used, so the output is the same
top: one weight bit of one column in a tile's read-back     only a read-back of all 1,280 weights (about 70 s of simulation)
multiplexer stuck at 1 (``ccal_tile_weight_read.sv``)       would reach that bit with a 0 in it
top: the sequencer's idle decode in ``take_cal``            a calibration request only arrives in idle in the benches
top: the serializer's reset term in ``emit``                no reset is asserted while a serializer holds a beat
top: the request number of the configuration crossing       the number's second bit is only compared for a change, and an
(``ccal_config_sync.sv``)                                   inverted bit still changes
top (control): the command unit's block-active term in      the busy flag falls a cycle later at the end of a block, which
``busy_next``                                               no bench request meets
=========================================================== ================================================================

The reasons are judged from the mutated line alone, and no test has confirmed them.

Coverage
--------

Line and branch coverage, measured by ``signoff run --only coverage``, is 100% and 100% for the tile and 99.7% and 98.7% for the top.
The top's uncovered branches are four arms of the sequencer that cannot be reached (the else arms of ``command_free`` and the state machine's default), and no exclusion is written for them.
