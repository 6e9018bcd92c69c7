include = ["signoff/ccal48_top.limits.toml", "signoff/ccal48_top_bumps.toml"]
design = "designs/ccal48_top.json"
patience = 4

[vars]
tile_views = "build/ccal48_tile/views"
tile_build = "build/ccal48_tile"
top_build = "build/ccal48_top"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

[[macro]]
name = "ccal48_tile"
lef = "$tile_views/ccal48_tile.lef"
gds = "$tile_build/6_final.gds"
lib = { slow = "$tile_views/ccal48_tile_slow.lib", typical = "$tile_views/ccal48_tile_typ.lib", fast = "$tile_views/ccal48_tile_fast.lib" }

# Scan pins: the project's budgets, derived in the constraints page
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

# The specification's budgets hold in scan shift too
[[timing.port]]
name = "raw_*"
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2
modes = ["scan_shift"]

[[timing.port]]
name = "swap_*"
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
modes = ["scan_shift"]

[[timing.port]]
name = "pix_*"
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
modes = ["scan_shift"]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
modes = ["scan_shift"]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
modes = ["scan_shift"]

[[mode]]
name = "func"
sdc = ["constraints/ccal48_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ccal48_top_scan_shift.sdc"]

# Scan flops and the top's own chains are put in by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "ccal48_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched after placement, with lock-up latches ahead of the tiles' scan inputs, which a tile reads only with scan_en high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches at every tile boundary of a scan chain, where it leaves a tile for the next tile or the top's flops and where it enters tile 4 from the top's flops; they hold the shift data for half a cycle against the skew between the trees"

# Clock-domain crossings, each of the structure that the top-level specification gives
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted at once and released through a reset synchronizer in its own clock and a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.number", "u_status_sync.request", "u_status_sync.seen"]
to = ["u_config_sync.u_toggle_sync.first_stage", "u_status_sync.u_request_sync.first_stage", "u_status_sync.u_acknowledge_sync.first_stage"]
reason = "toggles of the request and status handshakes, each taken by a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_bits", "u_config_sync.number", "u_registers.settle", "u_registers.test_pairs", "u_registers.timeout", "u_registers.window_address", "u_registers.window_data"]
to = ["u_config_sync.request"]
reason = "request word, held by the ring end for at least 7 ring_clk cycles and taken by the core end behind the clock gate that the synchronized request toggle opens"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.snapshot"]
to = ["u_status_sync.copy"]
reason = "status snapshot, held by the core end until the ring end acknowledges it, and copied by the ring end behind the clock gate that the synchronized status toggle opens"

[power]
workload = "test=workload"
# the self-test alone: from the edge at which its pipeline is full to the start of its last pair, as the bench prints them
from_ns = "selftest_start_ns"
to_ns = "selftest_end_ns"

# Faults for the project's own checks of the targets that signoff does not measure
[[fault]]
name = "xprop_unreset_row_flag"
build = "python3 tests/faults/xprop_unreset_row_flag.py"
command = "make check-xprop-tile BLOCK=ccal48"
says = "unknown control outputs"

[[fault]]
name = "power_window_late_end"
build = "python3 tests/faults/power_window_late_end.py"
command = "make check-power-window-top BLOCK=ccal48"
says = "inside the last pair"

[[fault]]
name = "slvt_swap_to_slvt"
build = "DB=build/ccal48_tile/6_final.odb openroad -no_init -no_splash -threads 3 -exit tests/faults/slvt_swap_to_slvt.tcl"
command = "make check-slvt BLOCK=ccal48"
says = "SLVT share over 35"
needs = ["build/ccal48_tile/6_final.odb", "build/ccal48_top/6_final.odb"]

[[fault]]
name = "instances_cut_database"
build = "DB=build/ccal48_top/6_final.odb python3 tests/faults/instances_cut_database.py"
command = "make check-instances BLOCK=ccal48"
says = "does not read"
needs = ["build/ccal48_tile/6_final.odb", "build/ccal48_top/6_final.odb"]

[[fault]]
name = "outline_wide_channel"
build = "DB=build/ccal48_top/6_final.odb openroad -no_init -no_splash -threads 3 -exit tests/faults/outline_wide_channel.tcl"
command = "make check-outline BLOCK=ccal48"
says = "FAIL channels between tiles"
needs = ["build/ccal48_tile/2_floorplan.odb", "build/ccal48_tile/6_final.odb", "build/ccal48_top/6_final.odb"]

# Hand-off SDC, made for the tile alone in func at SS to save time
[[fault]]
name = "handoff_sdc_sources_signoff"
build = "BLOCK=ccal48 TILE_NAME=ccal48_tile HANDOFF_DIR=build/handoff48 python3 tests/faults/handoff_sdc_sources_signoff.py"
command = "make check-handoff-sdc BLOCK=ccal48 HANDOFF_SDC_LEVELS=ccal48_tile HANDOFF_SDC_MODES=func HANDOFF_SDC_CORNERS=SS"
says = "does not read in a bare timer"
needs = ["build/ccal48_tile/6_final.odb", "build/ccal48_tile/6_final.v", "build/ccal48_tile/6_final.spef"]

# The sequencer's state register holds 12 of its 16 codes
[[coverage.exclude]]
module = "ccal_sequencer"
text = ["default: state_next = IDLE"]
reason = "the state register resets to IDLE and its next state is always one of the 12 declared codes, so the default item of the state case, which returns codes 12 to 15 to IDLE, is never reached"
