# Commands of the team's tools, for the top Makefile. Versions and the tool that runs each step: tools/README.rst.

SYNTHESIS := gatesyn
PLACE_ROUTE := /usr/local/bin/laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_DIR := $(BUILD)/layout
RESULTS_DIR := $(LAYOUT_DIR)/results/asap7/pcie_dll/base

# the layout flow on the router, one stage a call, with its own dates ignored; always one job, since its goals
# (such as do-1_synth and do-floorplan) depend on each other only by order, and under an outer make -j the job
# server would start them together
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/$(FLOW_CONFIG) PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) OPENROAD_EXE=$(PLACE_ROUTE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/synth/synth.v)

# trial value of the top's deskew depth; empty keeps the RTL's default
LANE_DESKEW_DEPTH ?=
export LANE_DESKEW_DEPTH

$(BUILD)/stamps/synth.parameters: FORCE
	mkdir -p $(dir $@)
	echo "LANE_DESKEW_DEPTH=$(LANE_DESKEW_DEPTH)" > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# synthesis
$(BUILD)/synth/synth.v: $(BUILD)/stamps/synth.in $(BUILD)/stamps/synth.parameters
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(SYNTHESIS) tools/synth.tcl $(BUILD)/synth $(SYNTH_LIST) > $(BUILD)/synth/synth.log 2>&1 || (tail -40 $(BUILD)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(BUILD)/synth/synth.log || true

# layout stages
$(BUILD)/stamps/floorplan.done: $(BUILD)/stamps/floorplan.in
	mkdir -p $(RESULTS_DIR)
	rm -f $(RESULTS_DIR)/[2-6]_*
	cp $(BUILD)/synth/synth.v $(RESULTS_DIR)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS_DIR)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

$(BUILD)/stamps/place.done: $(BUILD)/stamps/floorplan.done $(BUILD)/stamps/place.in
	rm -f $(RESULTS_DIR)/[3-6]_*
	$(ORFS) do-place
	touch $@

$(BUILD)/stamps/cts.done: $(BUILD)/stamps/place.done $(BUILD)/stamps/cts.in
	rm -f $(RESULTS_DIR)/[4-6]_*
	$(ORFS) do-cts
	touch $@

$(BUILD)/stamps/route.done: $(BUILD)/stamps/cts.done $(BUILD)/stamps/route.in
	rm -f $(RESULTS_DIR)/[5-6]_* $(LAYOUT_DIR)/reports/asap7/pcie_dll/base/congestion*.rpt
	$(ORFS) do-route
	touch $@

$(BUILD)/stamps/finish.done: $(BUILD)/stamps/route.done
	rm -f $(RESULTS_DIR)/6_*
	$(ORFS) do-finish do-gds
	touch $@

# equivalence of the placed netlist with the RTL, in the build's real folder (the checker refuses links)
equivalence: $(BUILD)/stamps/place.done
	tools/equivalence.sh $(realpath $(BUILD))/equivalence $(abspath $(PLACED_ODB)) $(abspath $(BUILD)/synth/stages) $(SYNTH_LIST) || (tail -20 $(BUILD)/equivalence/run.log; exit 1)
	tail -3 $(BUILD)/equivalence/run.log

.PHONY: equivalence

# project checks on the placed database
PLACED_ODB := $(RESULTS_DIR)/3_place.odb
check-placed: $(BUILD)/stamps/place.done
	DATABASE=$(PLACED_ODB) SDC_FILES=constraints/func.sdc $(PLACE_ROUTE) -exit scripts/check_placed.tcl > $(BUILD)/check_placed_func.log 2>&1 || (grep -h "FAIL\|check_placed\|Error" $(BUILD)/check_placed_func.log; exit 1)
	DATABASE=$(PLACED_ODB) SDC_FILES=constraints/shift.sdc $(PLACE_ROUTE) -exit scripts/check_placed.tcl > $(BUILD)/check_placed_shift.log 2>&1 || (grep -h "FAIL\|check_placed\|Error" $(BUILD)/check_placed_shift.log; exit 1)
	grep -h "check_placed:" $(BUILD)/check_placed_func.log $(BUILD)/check_placed_shift.log

check-floorplan: $(BUILD)/stamps/place.done
	DATABASE=$(PLACED_ODB) CONFIG=$(FLOW_CONFIG) UTILIZATION="$(PLACED_UTILIZATION)" $(PLACE_ROUTE) -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 || (grep -h "FAIL\|check_floorplan\|Error" $(BUILD)/check_floorplan.log; exit 1)
	grep -h "utilization\|check_floorplan:" $(BUILD)/check_floorplan.log

# DEF views of the layout, for sign-off's early run and for pictures
$(BUILD)/placed.def: $(BUILD)/stamps/place.done
	DATABASE=$(PLACED_ODB) DEF=$@ $(PLACE_ROUTE) -exit scripts/write_def.tcl > $(BUILD)/write_def.log 2>&1 || (tail $(BUILD)/write_def.log; exit 1)

.PHONY: check-placed check-floorplan

# project checks on the final database: targets that sign-off does not measure, the scan shift through every
# chain, and the four-state reset check on the RTL and the final netlist
# FINISHED, RESULTS_DIR, BUILD and RTL_LIST point them at another final database (the ECO's)
FINISHED ?= $(BUILD)/stamps/finish.done
RTL_LIST ?= rtl/files.f
FINAL_ODB = $(RESULTS_DIR)/6_final.odb
$(BUILD)/final.spef: $(FINISHED)
	DATABASE=$(FINAL_ODB) SPEF=$@ $(PLACE_ROUTE) -exit scripts/write_spef.tcl > $(BUILD)/write_spef.log 2>&1 || (tail $(BUILD)/write_spef.log; exit 1)

check-targets: $(BUILD)/final.spef
	DATABASE=$(FINAL_ODB) SPEF_SLOW=$(BUILD)/final.spef SPEF_FAST=$(BUILD)/final.spef SKEW_TABLE=$(SKEW_TABLE_FILE) REPORT=$(BUILD)/targets.txt $(PLACE_ROUTE) -exit scripts/check_targets.tcl > $(BUILD)/check_targets.log 2>&1 || (grep -h "FAIL\|Error" $(BUILD)/check_targets.log; exit 1)
	cat $(BUILD)/targets.txt

scan-sim: $(FINISHED)
	tools/scan_sim.sh $(BUILD)/scan_sim $(FINAL_ODB)

reset-sim: $(FINISHED)
	tools/reset_sim.sh $(BUILD)/reset_sim $(RTL_LIST) $(RESULTS_DIR)/6_final.v

.PHONY: check-targets scan-sim reset-sim

# test faults of the project's own checks: SCRIPT damages the built database DATABASE in place
plant-fault:
	DATABASE=$(DATABASE) $(PLACE_ROUTE) -exit $(SCRIPT) > $(BUILD)/plant_fault.log 2>&1 || (tail -20 $(BUILD)/plant_fault.log; exit 1)
	grep -h "^Fault:" $(BUILD)/plant_fault.log

.PHONY: plant-fault

# views of the routed block for chip integration
VIEWS_DIR := $(BUILD)/views
VIEW_HEADER := Generated by make views from the routed layout; do not edit.
BLOCK_VIEWS := $(addprefix $(VIEWS_DIR)/,pcie_dll.lef pcie_dll.v pcie_dll_pg.v pins.rst)

$(VIEWS_DIR)/pcie_dll.odb $(VIEWS_DIR)/pcie_dll.def $(VIEWS_DIR)/pcie_dll.gds &: $(BUILD)/stamps/views.in
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_ODB) $(VIEWS_DIR)/pcie_dll.odb
	cp $(RESULTS_DIR)/6_final.def $(VIEWS_DIR)/pcie_dll.def
	cp $(RESULTS_DIR)/6_final.gds $(VIEWS_DIR)/pcie_dll.gds

$(BLOCK_VIEWS) &: $(BUILD)/stamps/views.in
	mkdir -p $(VIEWS_DIR)
	DATABASE=$(FINAL_ODB) VIEWS=$(VIEWS_DIR) HEADER="$(VIEW_HEADER)" $(PLACE_ROUTE) -exit scripts/write_block_views.tcl > $(VIEWS_DIR)/block_views.log 2>&1 || (tail $(VIEWS_DIR)/block_views.log; exit 1)

$(VIEWS_DIR)/pcie_dll_%.lib $(VIEWS_DIR)/pcie_dll_%.spef: $(BUILD)/stamps/views.in
	mkdir -p $(VIEWS_DIR)
	CORNER=$* DATABASE=$(FINAL_ODB) SPEF=$(VIEWS_DIR)/pcie_dll_$*.spef LIBERTY=$(VIEWS_DIR)/pcie_dll_$*.lib HEADER="$(VIEW_HEADER)" $(PLACE_ROUTE) -exit scripts/write_timing_view.tcl > $(VIEWS_DIR)/timing_$*.log 2>&1 || (tail $(VIEWS_DIR)/timing_$*.log; exit 1)

$(VIEWS_DIR)/pcie_dll_%.sdc: $(VIEWS_DIR)/pcie_dll_slow.spef $(VIEWS_DIR)/pcie_dll_fast.spef
	MODE=$* DATABASE=$(FINAL_ODB) SPEF_SLOW=$(VIEWS_DIR)/pcie_dll_slow.spef SPEF_FAST=$(VIEWS_DIR)/pcie_dll_fast.spef SDC=$@ HEADER="$(VIEW_HEADER)" $(PLACE_ROUTE) -exit scripts/write_mode_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || (tail $(VIEWS_DIR)/sdc_$*.log; exit 1)

# the Liberty views against flat timing of the routed block, the abstract against the database, and the
# plain SDC of each mode against the source constraints, with both corners loaded and with each alone
check-views:
	status=0; \
	for corner in slow fast; do \
	  DATABASE=$(FINAL_ODB) VIEWS=$(VIEWS_DIR) LEF=$(VIEWS_DIR)/pcie_dll.lef CORNER=$$corner $(PLACE_ROUTE) -exit scripts/check_views.tcl > $(BUILD)/check_views_$$corner.log 2>&1 || status=1; \
	done; \
	for mode in func shift; do \
	  for corners in both slow fast; do \
	    loaded=$$corners; [ $$corners = both ] && loaded="slow fast"; \
	    MODE=$$mode CORNERS="$$loaded" DATABASE=$(FINAL_ODB) SPEF_SLOW=$(VIEWS_DIR)/pcie_dll_slow.spef SPEF_FAST=$(VIEWS_DIR)/pcie_dll_fast.spef SDC=$(VIEWS_DIR)/pcie_dll_$$mode.sdc $(PLACE_ROUTE) -exit scripts/check_mode_sdc.tcl > $(BUILD)/check_mode_sdc_$${mode}_$$corners.log 2>&1 || status=1; \
	  done; \
	done; \
	grep -h "FAIL\|Error\|check_views:\|check_mode_sdc:" $(BUILD)/check_views_slow.log $(BUILD)/check_views_fast.log $(foreach m,func shift,$(foreach c,both slow fast,$(BUILD)/check_mode_sdc_$(m)_$(c).log)); \
	exit $$status

.PHONY: check-views

# the skew table against the routed tree, as a document
SKEW_TABLE_DOC ?= doc/skew_table.rst
skew-table: $(VIEWS_DIR)/pcie_dll_slow.spef $(VIEWS_DIR)/pcie_dll_fast.spef
	DATABASE=$(FINAL_ODB) SPEF_SLOW=$(VIEWS_DIR)/pcie_dll_slow.spef SPEF_FAST=$(VIEWS_DIR)/pcie_dll_fast.spef SKEW_TABLE=$(SKEW_TABLE_FILE) \
	  DOC=$(SKEW_TABLE_DOC) LAYOUT="$(LAYOUT_NAME)" HEADER="Generated by make skew-table from $(SKEW_TABLE_FILE) and the routed tree; do not edit." \
	  $(PLACE_ROUTE) -exit scripts/skew_table_doc.tcl > $(BUILD)/skew_table.log 2>&1 || (tail $(BUILD)/skew_table.log; exit 1)

.PHONY: skew-table
