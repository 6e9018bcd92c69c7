# Column calibration block of the 48-column derivative, top level (ccal48_top) with eight hardened ccal48_tile.
# Limits from the requirements of the column ADC calibration and correction block.
kind = "block"
kit = "asap7"

# Planned size 15,000 cells of the top's own logic; the ceiling is twice that estimate.
cells = 30000

[limits]
# Requirement 8: 3% per rail at 1.25x the self-test power, shared between levels.
# The top's share, bumps to tile supply pins and its own cells, is 1.7% at 1.0x power;
# the tile's is 0.7% (2.4% together, 3.0% at 1.25x).
ir_drop_pct = 1.7

[routing]
# Requirement 7: the top routes signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

# Requirement 1: core clock 1.0 GHz, uncertainty 10 ps hold and 30 ps setup.
[[timing.clock]]
name = "clk"
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]
modes = ["func"]

# Requirement 1: register ring clock 100 MHz, asynchronous to clk.
[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
modes = ["func"]

# Requirement 1: scan shift at 100 MHz on every clock.
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
modes = ["scan_shift"]

# Requirement 3: raw codes and valid from the adjacent strip, 350 ps in.
[[timing.port]]
name = "raw_*"
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2
modes = ["func"]

# Requirement 3: swap controls, 400 ps out.
[[timing.port]]
name = "swap_*"
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
modes = ["func"]

# Requirement 3: pixel stream to the output interface block across the die, 500 ps.
[[timing.port]]
name = "pix_*"
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
modes = ["func"]

# Requirement 3: register ring ports, 4 ns.
[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
modes = ["func"]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
modes = ["func"]

# Columns per tile: the derivative is built at the planned 48, so a block serves 384 columns.
[[goal]]
figure = "bench_tile_columns"
min = 48
max = 48

# Throughput: a row drains in one beat per column of a tile (48 beats at 48 columns).
[[goal]]
figure = "row_drain_excess_cycles"
value = "bench_row_drain_cycles - bench_tile_columns"
max = 0

# Throughput: the drain fits the 64-cycle row period of the fastest sensor mode.
[[goal]]
figure = "bench_row_drain_cycles"
max = 64

# Requirement 6: the block outline fixed at the derivative's RTL freeze, 1,322.730 x 99.090 um,
# eight tiles at a 165.888 um pitch over the top strip.
[[goal]]
figure = "die_area_um2"
min = 131068
max = 131071
