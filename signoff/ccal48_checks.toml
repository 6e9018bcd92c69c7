# Faults of the project's own checks of the 48-column derivative
# Their checks read both levels' sign-off results, copied by make check-fault-inputs BLOCK=ccal48 once both
# runs have ended, so they are kept out of the top's configuration, whose run comes before the copies exist.
include = ["signoff/ccal48_top.toml"]

# Flat timing and scan shift, on copies of both levels' sign-off results
[[fault]]
name = "flat_timing_enable_free"
build = "RUN_DIR=build/checks48/fault_inputs/ccal48_top python3 tests/faults/flat_timing_enable_free.py"
command = "make check-flat-timing BLOCK=ccal48 FLAT_CORNERS=SS FLAT_MODES=func CHECK_SIGNOFF=build/checks48/fault_inputs"
says = "FAIL SE not held at 0 in func"
needs = ["build/checks48/fault_inputs/ccal48_tile/layout/final.v", "build/checks48/fault_inputs/ccal48_top/layout/final.v", "build/checks48/fault_inputs/ccal48_tile/parasitics/*.spef", "build/checks48/fault_inputs/ccal48_top/parasitics/*.spef", "build/checks48/fault_inputs/ccal48_top/timing/*/*/effective.sdc"]

[[fault]]
name = "flat_timing_loaded_pixel"
build = "RUN_DIR=build/checks48/fault_inputs/ccal48_tile python3 tests/faults/flat_timing_loaded_pixel.py"
command = "make check-flat-timing BLOCK=ccal48 FLAT_CORNERS=SS FLAT_MODES=scan_shift CHECK_SIGNOFF=build/checks48/fault_inputs"
says = "FAIL setup at SS in scan_shift"
needs = ["build/checks48/fault_inputs/ccal48_tile/layout/final.v", "build/checks48/fault_inputs/ccal48_top/layout/final.v", "build/checks48/fault_inputs/ccal48_tile/parasitics/*.spef", "build/checks48/fault_inputs/ccal48_top/parasitics/*.spef", "build/checks48/fault_inputs/ccal48_top/timing/*/*/effective.sdc"]

[[fault]]
name = "flat_timing_renamed_net"
build = "RUN_DIR=build/checks48/fault_inputs/ccal48_top python3 tests/faults/flat_timing_renamed_net.py"
command = "make check-flat-timing BLOCK=ccal48 FLAT_CORNERS=SS FLAT_MODES=func CHECK_SIGNOFF=build/checks48/fault_inputs"
says = "nets or pins that the netlist lacks"
needs = ["build/checks48/fault_inputs/ccal48_tile/layout/final.v", "build/checks48/fault_inputs/ccal48_top/layout/final.v", "build/checks48/fault_inputs/ccal48_tile/parasitics/*.spef", "build/checks48/fault_inputs/ccal48_top/parasitics/*.spef", "build/checks48/fault_inputs/ccal48_top/timing/*/*/effective.sdc"]

[[fault]]
name = "scan_shift_enable_tied"
build = "RUN_DIR=build/checks48/fault_inputs/ccal48_tile python3 tests/faults/scan_shift_enable_tied.py"
command = "make check-scan-shift BLOCK=ccal48 CHECK_SIGNOFF=build/checks48/fault_inputs"
says = "chains shift wrongly"
needs = ["build/checks48/fault_inputs/ccal48_tile/layout/final.v", "build/checks48/fault_inputs/ccal48_top/layout/final.v"]

[[fault]]
name = "scan_shift_latch_loose"
build = "RUN_DIR=build/checks48/fault_inputs/ccal48_top python3 tests/faults/scan_shift_latch_loose.py"
command = "make check-scan-shift BLOCK=ccal48 CHECK_SIGNOFF=build/checks48/fault_inputs"
says = "the chain ends here"
needs = ["build/checks48/fault_inputs/ccal48_tile/layout/final.v", "build/checks48/fault_inputs/ccal48_top/layout/final.v"]

[[fault]]
name = "scan_shift_latch_clock_high"
build = "RUN_DIR=build/checks48/fault_inputs/ccal48_top python3 tests/faults/scan_shift_latch_clock_high.py"
command = "make check-scan-shift BLOCK=ccal48 CHECK_SIGNOFF=build/checks48/fault_inputs"
says = "chains shift wrongly: [9]"
needs = ["build/checks48/fault_inputs/ccal48_tile/layout/final.v", "build/checks48/fault_inputs/ccal48_top/layout/final.v"]

# Clock tree and IR sum, on copies of both levels' sign-off results
[[fault]]
name = "clock_tree_loaded_leaf"
build = "RUN_DIR=build/checks48/fault_inputs/ccal48_tile python3 tests/faults/clock_tree_loaded_leaf.py"
command = "make check-clock-tree BLOCK=ccal48 FLAT_CORNERS=SS FLAT_MODES=func CHECK_SIGNOFF=build/checks48/fault_inputs"
says = "FAIL clk at SS in func"
needs = ["build/checks48/fault_inputs/ccal48_tile/layout/final.v", "build/checks48/fault_inputs/ccal48_top/layout/final.v", "build/checks48/fault_inputs/ccal48_tile/parasitics/*.spef", "build/checks48/fault_inputs/ccal48_top/parasitics/*.spef", "build/checks48/fault_inputs/ccal48_top/timing/*/*/effective.sdc"]

[[fault]]
name = "ir_sum_tile_drop"
build = "IR_DIR=build/checks48/fault_inputs/ccal48_top/ir python3 tests/faults/ir_sum_tile_drop.py"
command = "make check-ir-sum BLOCK=ccal48 CHECK_SIGNOFF=build/checks48/fault_inputs"
says = "tile and rail sums over"
needs = ["build/checks48/fault_inputs/ccal48_tile/ir/*.voltage.csv", "build/checks48/fault_inputs/ccal48_top/ir/*.voltage.csv"]
