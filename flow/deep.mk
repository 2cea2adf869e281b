# Layout settings of release 2.0, the deep-deskew derivative: release 1.0's settings (flow/config.mk) on a
# new outline, with its own skew table and spare cells. The repository root is PROJECT_DIR.
include $(PROJECT_DIR)/flow/config.mk

# Outline (doc/plan.rst, "Derivative: outline"), fixed from the measured functional cells at 53%. A first
# layout on 314 rows (run 037, sized by scaling release 1.0's growth from synthesis) had 11,877 um2 of
# functional standard cells after scan, the tree and hold repair, 53.6% of its core with the SRAMs. With
# 5,793 um2 of SRAM at 53% that needs a core of 33,340 um2: a die of 4.5:1 around 316 rows, 393.66 x 87.48 um
# with release 1.0's 1.08 um margins, and a core of 391.50 x 85.32 um (33,403 um2).
export DIE_AREA = 0 0 393.66 87.48
export CORE_AREA = 1.08 1.08 392.58 86.40

# Spare cells join after global placement, after the scan chains are stitched (flow/spares.tcl).
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/deep_place.tcl

# The derivative's own scheduled offsets, matched on its routed tree
export SKEW_TABLE = $(PROJECT_DIR)/flow/deep_skew_table.tcl
