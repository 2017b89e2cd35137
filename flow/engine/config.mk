# Engine partition flow settings

export PLATFORM = asap7
export DESIGN_NAME = pf_engine
export DESIGN_NICKNAME = pf_engine

ENGINE_SOURCES ?= rtl/lib/pf_pkg.sv $(filter-out rtl/lib/pf_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) $(sort $(wildcard rtl/engine/*.sv))
export VERILOG_FILES = $(ENGINE_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/pf_engine_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# SRAM macros
SRAM_MASTERS = fakeram_256x64 fakeram7_256x32 fakeram7_64x21 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Timing corners: slow for setup, fast for hold, SRAM views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: a fixed outline, checked against the cell area by the outline report of the tap stage
export DIE_AREA = 0 0 82.62 174.96
export CORE_AREA = 0.216 1.08 82.404 173.88
export MACRO_PLACEMENT_TCL = flow/engine/macro_place.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.972
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export TAPCELL_TCL = flow/engine/tapcell.tcl
export PDN_TCL = flow/engine/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.55
export PRE_IO_PLACEMENT_TCL = flow/engine/pins.tcl
export PRE_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/engine/detail_place_post.tcl

# Clock tree: BUFx12 with M5 wire estimates; the SRAM clock pins are taken off for the
# build and hung on the register tree after it. Timing repair runs in the POST hook, once
# the port delays have been read again against the built tree.
export LAYER_PARASITICS_FILE = flow/engine/parasitics.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/engine/cts_pre.tcl
export POST_CTS_TCL = flow/engine/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ENGINE_SDC = constraints/pf_engine_flow.sdc

# Repair margins, ahead of the B0 limits. The flow SDC sets 110 ps on data nets, and repair aims
# 15% below it. Hold is repaired to 15 ps at global route, because the extracted hold came out
# 5 ps below the global-route estimate, and B0 plans for a 10 ps margin.
export SLEW_MARGIN = 15
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
