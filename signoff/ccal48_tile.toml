include = "signoff/ccal48_tile.limits.toml"
design = "designs/ccal48_tile.json"

[files]
synth = "build/ccal48_tile/1_synth.v"
odb = "build/ccal48_tile/6_final.odb"
gds = "build/ccal48_tile/6_final.gds"

# Tile port budgets: the outside part of the cycle, derived in the constraints page
[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "reset"
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "pixel*"
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "status_*"
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "weight_rdata*"
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# The specification's raw-code and swap budgets hold in scan shift too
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

[[mode]]
name = "func"
sdc = ["constraints/ccal48_tile_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ccal48_tile_scan_shift.sdc"]

# Scan flops, their enables and the chains are put in by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched after placement"

[power]
workload = "test=workload"
# the self-test alone: from the edge at which its pipeline is full to the start of its last pair, as the bench prints them
from_ns = "selftest_start_ns"
to_ns = "selftest_end_ns"
