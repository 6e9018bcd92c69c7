# ORFS synthesis of ccal_top, with the eight tiles as black boxes

export PLATFORM = asap7
export DESIGN_NAME = $(TOP_NAME)
export DESIGN_NICKNAME = $(TOP_NAME)

# VERILOG_FILES, SDC_FILE and TILE_VIEWS come from top.mk
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Tiles as black boxes, from the tile flow's views
export SYNTH_BLACKBOXES = $(TILE_NAME)
export ADDITIONAL_LEFS = $(TILE_VIEWS)/$(TILE_NAME).lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/$(TILE_NAME)_slow.lib

# Mapping at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_REPEATABLE_BUILD = 1

# Hierarchy kept
# Flattened, synthesis merges the eight tiles' identical command registers into one flop that drives
# the whole strip, so every module keeps its boundary, however small.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
