# Column calibration tile of the 48-column derivative (ccal48_tile), hardened and placed eight times in ccal48_top.
# Limits from the requirements of the column ADC calibration and correction block.
kind = "block"
kit = "asap7"

# Planned size about 52,000 cells at 48 columns (the 40-column tile's 43,800 cells scaled by 48/40);
# the ceiling is twice that estimate.
cells = 104000

[limits]
# Requirement 8: 3% per rail at 1.25x the self-test power, shared between levels.
# The tile's share is 0.7% at 1.0x power; the top's is 1.7% (2.4% together, 3.0% at 1.25x).
ir_drop_pct = 0.7

[routing]
# Requirement 7: tiles route signals on M1 to M6; supply pins of the tile on M7.
top_layer = "M6"
top_supply_layer = "M7"

# Requirement 1: core clock 1.0 GHz, uncertainty 10 ps hold and 30 ps setup.
[[timing.clock]]
name = "clk"
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]
modes = ["func"]

# Requirement 1: scan shift at 100 MHz.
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

# Requirement 9: tile input pins to the row's first corrected pixel at the tile output pins.
[[goal]]
figure = "bench_tile_latency_cycles"
max = 5

# Requirement 6: the tile outline fixed at the derivative's RTL freeze, 161.514 x 81.540 um
# (core 159.354 x 79.380 um at 58% starting utilization).
[[goal]]
figure = "die_area_um2"
min = 13169
max = 13171
