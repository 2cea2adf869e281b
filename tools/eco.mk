# ECO 1 on release 1.0's routed database: synthesis of the patched sources, then the router's edit of the
# final database, all under build/eco1. Needs ECO_BUILD and the eco-sources rule of the top Makefile.

ECO_SYNTH := $(ECO_BUILD)/synth
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_BASE_ODB := $(RESULTS_DIR)/6_final.odb
ECO_BASE_NETLIST := $(RESULTS_DIR)/6_final.v

# synthesis of the patched sources, with release 1.0's script and settings
$(ECO_BUILD)/stamps/synth.in: $(ECO_BUILD)/src/rtl/files.f FORCE
	$(STAMP) $@ $$(find $(ECO_BUILD)/src/rtl -type f | sort) tools/synth.tcl constraints/func.sdc

# The script finds its sources from the repository root, so the list names the patched copies by full path.
# The deskew depth stays release 1.0's default.
$(ECO_SYNTH)/synth.v: $(ECO_BUILD)/stamps/synth.in
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' -e 's|^[[:space:]]*|$(abspath $(ECO_BUILD)/src)/|' $(ECO_BUILD)/src/rtl/files.f > $(ECO_SYNTH)/files.f
	LANE_DESKEW_DEPTH= $(SYNTHESIS) tools/synth.tcl $(ECO_SYNTH) $(ECO_SYNTH)/files.f > $(ECO_SYNTH)/synth.log 2>&1 || (tail -40 $(ECO_SYNTH)/synth.log; exit 1)
	grep -h "FLOW-040" $(ECO_SYNTH)/synth.log || true

eco-synth: $(ECO_SYNTH)/synth.v

.PHONY: eco-synth

# the edit list: registers whose inputs change, new registers, and the cones to copy
$(ECO_BUILD)/stamps/edits.in: $(ECO_SYNTH)/synth.v FORCE
	$(STAMP) $@ $(ECO_BASE_NETLIST) $(ECO_SYNTH)/synth.v eco/eco_cones.py

$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/stamps/edits.in
	python3 eco/eco_cones.py $(ECO_BASE_NETLIST) $(ECO_SYNTH)/synth.v $(FLOW_HOME)/platforms/asap7/lib/NLDM $@

# The router edits a copy of release 1.0's final database. Release 1.0's files are stamped inputs, not
# prerequisites, so that no rule of its own build can run from here.
$(ECO_BUILD)/stamps/layout.in: $(ECO_BUILD)/edits.tcl FORCE
	$(STAMP) $@ $(ECO_BUILD)/edits.tcl $(ECO_BASE_ODB) eco/eco1.tcl constraints/func.sdc

$(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/6_final.spef &: $(ECO_BUILD)/stamps/layout.in
	rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_LAYOUT)
	cp $(ECO_BASE_ODB) $(ECO_LAYOUT)/release.odb
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) DATABASE=$(ECO_LAYOUT)/release.odb EDITS=$(ECO_BUILD)/edits.tcl OUTPUT=$(ECO_LAYOUT) \
	  $(PLACE_ROUTE) -exit eco/eco1.tcl > $(ECO_LAYOUT)/eco.log 2>&1 || (tail -40 $(ECO_LAYOUT)/eco.log; exit 1)
	grep -h "^ECO figures\|^ECO setup repair\|^ECO removed\|^ECO moved" $(ECO_LAYOUT)/eco.log

# GDS by the stock flow's merge, with the flow's folders moved into the ECO's
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) OPENROAD_EXE=$(PLACE_ROUTE) NUM_CORES=$(THREADS) \
  WORK_HOME=$(abspath $(ECO_LAYOUT)) RESULTS_DIR=$(abspath $(ECO_LAYOUT)) OBJECTS_DIR=$(abspath $(ECO_LAYOUT))/objects \
  LOG_DIR=$(abspath $(ECO_LAYOUT))/logs REPORTS_DIR=$(abspath $(ECO_LAYOUT))/reports

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.def
	mkdir -p $(ECO_LAYOUT)/logs
	$(ECO_ORFS) do-gds

# timing of the result in both modes at both corners, on its extraction
$(ECO_LAYOUT)/timing_%.log: $(ECO_LAYOUT)/6_final.odb eco/eco1_timing.tcl
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) MODE=$* DATABASE=$(ECO_LAYOUT)/6_final.odb SPEF=$(ECO_LAYOUT)/6_final.spef \
	  EDITS=$(ECO_BUILD)/edits.tcl $(PLACE_ROUTE) -exit eco/eco1_timing.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@
	grep -h "^ECO timing" $@

eco-layout: $(addprefix $(ECO_LAYOUT)/6_final.,odb def v gds)
eco-timing: $(ECO_LAYOUT)/timing_func.log $(ECO_LAYOUT)/timing_shift.log

.PHONY: eco-layout eco-timing

# the patched bench in the simulator: its file list with the patched RTL (eco.f) or with release 1.0's (release.f)
ECO_SRC := $(ECO_BUILD)/src
ECO_BENCH_HEAD = echo "+incdir+$(ECO_SRC)/tb"; ls $(ECO_SRC)/tb/models/*.sv
ECO_BENCH_TAIL = echo $(ECO_SRC)/tb/partner/pcie_ref_pkg.sv $(ECO_SRC)/tb/pcie_tb_pkg.sv $(ECO_SRC)/tb/partner/pcie_partner.sv $(ECO_SRC)/tb/pcie_dll_tb.sv | tr ' ' '\n'
ECO_SIM = $(SIMULATOR) sim --top pcie_dll_tb --timescale 1ps/1ps --seed 1

$(ECO_BUILD)/bench/eco.f $(ECO_BUILD)/bench/release.f &: $(ECO_SRC)/rtl/files.f
	mkdir -p $(ECO_BUILD)/bench
	( $(ECO_BENCH_HEAD); cat $(ECO_BUILD)/rtl.f; $(ECO_BENCH_TAIL) ) > $(ECO_BUILD)/bench/eco.f
	( $(ECO_BENCH_HEAD); sed -e 's/#.*//' -e '/^ *$$/d' rtl/files.f; $(ECO_BENCH_TAIL) ) > $(ECO_BUILD)/bench/release.f

# NAK-to-replay at the lane FIFOs, from the bench's probes, which the sign-off bench may not use since they
# reach inside the design
eco-nak-points: $(ECO_BUILD)/bench/eco.f
	$(ECO_SIM) -f $< +define+PCIE_DLL_TB_PROBES +test=nak_points > $(ECO_BUILD)/bench/nak_points.log 2>&1 \
	  || (grep -h "ERROR" $(ECO_BUILD)/bench/nak_points.log | head -20; exit 1)
	grep -h "worst loop\|BENCH" $(ECO_BUILD)/bench/nak_points.log

# The credit test by every way into DL_Init passes on the patched RTL and fails on release 1.0's.
ECO_CREDIT_WAYS := disable partner pclk_reset cfg_reset
eco-credit-ways: $(ECO_BUILD)/bench/eco.f $(ECO_BUILD)/bench/release.f
	status=0; \
	for way in $(ECO_CREDIT_WAYS); do \
	  $(ECO_SIM) -f $(ECO_BUILD)/bench/eco.f +test=credits_link_down +link_down=$$way +rx_behind=3 > $(ECO_BUILD)/bench/credits_$$way.log 2>&1 \
	    && echo "$$way: passes on the patched RTL" || { echo "$$way: FAILS on the patched RTL"; status=1; }; \
	  $(ECO_SIM) -f $(ECO_BUILD)/bench/release.f +test=credits_link_down +link_down=$$way > $(ECO_BUILD)/bench/credits_$${way}_release.log 2>&1 \
	    && { echo "$$way: PASSES on release 1.0, so the test misses the fault"; status=1; } \
	    || { echo "$$way: fails on release 1.0:"; grep -h -m2 "ERROR" $(ECO_BUILD)/bench/credits_$${way}_release.log; }; \
	done; \
	exit $$status

.PHONY: eco-nak-points eco-credit-ways
