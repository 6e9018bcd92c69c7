# ORFS synthesis of the tile, after which the Tcl stages beside this file take over

export DESIGN_NAME = $(TILE_NAME)
export DESIGN_NICKNAME = $(TILE_NAME)
export PLATFORM = asap7

TILE_RTL ?= rtl/ccal_tile_pkg.sv $(filter-out rtl/ccal_tile_pkg.sv,$(sort $(wildcard rtl/ccal_tile*.sv))) rtl/ccal_clock_gate.sv
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE = constraints/ccal_tile_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Libraries
# LVT comes first, so flops, tie cells and clock buffers come from it. SLVT is limited to 35% of cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Mapping
# The stock full-adder map (FAx1, HAxp5) gives slow adder trees, so ABC maps the arithmetic itself.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ORFS's synthesis script, with the mapper's delay margin of the block (TILE_ABC_RELAX)
export SYNTH_SCRIPT = flow/ccal_tile/synth.tcl
