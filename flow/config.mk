# Layout settings of pcie_dll, by stage of the flow. The repository root is PROJECT_DIR.

export PLATFORM = asap7
export DESIGN_NAME = pcie_dll
export DESIGN_NICKNAME = pcie_dll

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = WC BC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SIGNOFF_SDC = $(PROJECT_DIR)/constraints/func.sdc

# floorplan: the outline, the rows and the pins
export DIE_AREA = 0 0 334.152 74.25
export CORE_AREA = 1.08 1.08 333.072 73.17
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export SKEW_TABLE = $(PROJECT_DIR)/flow/skew_table.tcl

# routing
export SKIP_INCREMENTAL_REPAIR = 0
export ROUTING_LAYER_ADJUSTMENT = 0.3
