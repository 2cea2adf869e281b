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
# A 4.5:1 die of 385.128 x 85.59 um around 309 rows, sized for 53% after the tree and repair
# (runs/001-first-floorplan.rst and runs/009-floorplan-and-early-sinks.rst derive it).
export DIE_AREA = 0 0 385.128 85.59
export CORE_AREA = 1.08 1.08 384.048 84.51
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_R
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/port_buffers.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
# Repair aims 20% under the libraries' 320 ps slew limit: the placement-stage estimate read up to 19% under
# the extracted slew at the slow corner on the chains that timing repair builds (run 017).
export SLEW_MARGIN = 20

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# A bound on skew makes the builder balance the branches behind clock gates with the rest. Leaf clusters
# of 28 sinks keep the tree at seven levels; left free, the builder took 15 and an eighth level (50 ps).
# The builder keeps 48 to 58 ps of the bound back for what legalizing and routing add (CTS-0911). At 40 ps
# that left it no room: it built nine to eleven levels and 55 to 95 ps more insertion (runs 023 and 029).
# At 70 ps, under the 80 ps limit, it builds six or seven levels with about 20 ps of skew.
export CTS_ARGS = -max_skew 70 -sink_clustering_size 28
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export SKEW_TABLE = $(PROJECT_DIR)/flow/skew_table.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report_pre.tcl

# routing
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_pre.tcl
# The routed tree is matched to the skew table on the router's own extraction, since the early branch runs
# on whatever layers the router finds free over the SRAMs (run 020).
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/clock_eco.tcl
