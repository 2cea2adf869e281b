# pcie_dll: RTL to a placed database, and on to GDS and sign-off

PROJECT_DIR := $(CURDIR)
BUILD := build
THREADS ?= 8
STAMP := scripts/content_stamp.sh

RTL_FILES := $(shell sed -e 's/\#.*//' rtl/files.f)

# The layout's settings file and the sources that synthesis reads. A derivative names its own settings file,
# FLOW_EXTRA the files that file reads besides, and its source list and sources (the deep-* rules below).
FLOW_CONFIG ?= flow/config.mk
FLOW_EXTRA ?=
FLOW_SETTINGS := $(FLOW_CONFIG) $(FLOW_EXTRA)
SYNTH_LIST ?= rtl/files.f
SYNTH_SOURCES ?= rtl/files.f $(RTL_FILES)
SKEW_TABLE_FILE ?= flow/skew_table.tcl
FLOW_SCRIPTS := $(FLOW_SETTINGS) flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl

.PHONY: all synth floorplan place cts route finish FORCE

all: place

include tools/flow.mk

# content of each stage's own inputs
$(BUILD)/stamps/synth.in: FORCE
	$(STAMP) $@ $(SYNTH_SOURCES) tools/synth.tcl constraints/func.sdc
$(BUILD)/stamps/floorplan.in: $(BUILD)/synth/synth.v FORCE
	$(STAMP) $@ $(BUILD)/synth/synth.v $(FLOW_SCRIPTS) constraints/func.sdc
$(BUILD)/stamps/place.in: FORCE
	$(STAMP) $@ $(FLOW_SETTINGS) flow/scan_stitch.tcl flow/port_buffers.tcl flow/place_repair.tcl constraints/func.sdc
$(BUILD)/stamps/cts.in: FORCE
	$(STAMP) $@ $(FLOW_SETTINGS) flow/cts_pre.tcl flow/cts_post.tcl $(SKEW_TABLE_FILE) constraints/func.sdc
$(BUILD)/stamps/route.in: FORCE
	$(STAMP) $@ $(FLOW_SETTINGS) flow/global_route_pre.tcl flow/clock_eco.tcl $(SKEW_TABLE_FILE)

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/stamps/floorplan.done
place: $(BUILD)/stamps/place.done
cts: $(BUILD)/stamps/cts.done
route: $(BUILD)/stamps/route.done
finish: $(BUILD)/stamps/finish.done

# placed utilization before the tree and hold repair, which take it to the 53% target
PLACED_UTILIZATION ?= 46 54

SIGNOFF_CONFIG := signoff/pcie_dll.toml
ECO_SIGNOFF_CONFIG := signoff/pcie_dll_eco1.toml

# Continuous integration: the lock, design and bench of the releases handed over (1.2 and 2.3), the derivative's
# coverage and mutants, and beside them the derivative's flow through placement with its checks, unit tests and
# proofs. Releases 1.0 and 1.1, which release 1.2 supersedes, are outside CI (README, "Building and testing").
.PHONY: ci ci-bench ci-checks ci-flow early
ci: eco-sources deep-sources r12-sources
	$(MAKE) --no-print-directory -j 2 ci-bench ci-checks THREADS=4

# the derivative's flow, unit tests and proofs, beside the sign-off runs of ci-bench
ci-checks:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory proofs

# unit testbenches of the receive path, training, transmit framer, lanes and transmit data link
.PHONY: unit
unit:
	BUILD_DIR=$(abspath $(BUILD))/unit/rx sh tests/unit/rx/run.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/train sh tests/unit/train/run.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/tx bash tests/unit/tx/run.sh
	mkdir -p $(BUILD)/unit/lanes && sh tests/unit/lanes/run_verilator.sh $(abspath $(BUILD))/unit/lanes
	$(MAKE) -f tests/unit/dltx/Makefile BUILD=$(abspath $(BUILD))/unit/dltx

# Proofs of drawn mutants that survive the bench because they change no output, or none with legal TLPs: each
# must prove, and its wrong twin must fail, on the ECO's patched copy (these modules are release 1.0's), and the
# lap bit of the receive FIFO, the replay controller's clear term and the LTSSM's quiet generator in L0 on the
# derivative's copy, whose depth is 12 and whose replay controller and LTSSM releases 2.1 to 2.3 change
.PHONY: proofs
proofs: eco-sources deep-sources
	python3 tests/proofs/rx_fifo_lap_threshold.py --rtl $(DEEP_SRC)/rtl --out $(BUILD)/proofs/rx_fifo_lap_threshold
	python3 tests/proofs/rx_fifo_lap_threshold.py --bad --rtl $(DEEP_SRC)/rtl --out $(BUILD)/proofs/rx_fifo_lap_threshold_bad
	python3 tests/proofs/replay_clear_term.py --rtl $(ECO_BUILD)/src/rtl/dltx/pcie_replay_ctrl.sv \
	  --clock-gate $(ECO_BUILD)/src/rtl/lib/pcie_clock_gate.sv --out $(BUILD)/proofs/replay_clear_term
	python3 tests/proofs/replay_clear_term.py --bad --rtl $(ECO_BUILD)/src/rtl/dltx/pcie_replay_ctrl.sv \
	  --clock-gate $(ECO_BUILD)/src/rtl/lib/pcie_clock_gate.sv --out $(BUILD)/proofs/replay_clear_term_bad
	python3 tests/proofs/replay_clear_term.py --rtl $(DEEP_SRC)/rtl/dltx/pcie_replay_ctrl.sv \
	  --clock-gate $(DEEP_SRC)/rtl/lib/pcie_clock_gate.sv --out $(BUILD)/proofs/replay_clear_term_deep
	python3 tests/proofs/replay_clear_term.py --bad --rtl $(DEEP_SRC)/rtl/dltx/pcie_replay_ctrl.sv \
	  --clock-gate $(DEEP_SRC)/rtl/lib/pcie_clock_gate.sv --out $(BUILD)/proofs/replay_clear_term_deep_bad
	python3 tests/proofs/tx_arbiter_reserve.py --rtl $(ECO_BUILD)/src/rtl --out $(BUILD)/proofs/tx_arbiter_reserve
	python3 tests/proofs/tx_arbiter_reserve.py --bad --rtl $(ECO_BUILD)/src/rtl --out $(BUILD)/proofs/tx_arbiter_reserve_bad
	python3 tests/proofs/tx_open_stream.py --rtl $(ECO_BUILD)/src/rtl --out $(BUILD)/proofs/tx_open_stream
	python3 tests/proofs/tx_open_stream.py --bad --rtl $(ECO_BUILD)/src/rtl --out $(BUILD)/proofs/tx_open_stream_bad
	python3 tests/proofs/tx_open_stream_quiet.py --rtl $(ECO_BUILD)/src/rtl --out $(BUILD)/proofs/tx_open_stream_quiet
	python3 tests/proofs/tx_open_stream_quiet.py --bad --rtl $(ECO_BUILD)/src/rtl --out $(BUILD)/proofs/tx_open_stream_quiet_bad
	python3 tests/proofs/tx_open_stream_quiet.py --rtl $(DEEP_SRC)/rtl --out $(BUILD)/proofs/tx_open_stream_quiet_deep
	python3 tests/proofs/tx_open_stream_quiet.py --bad --rtl $(DEEP_SRC)/rtl --out $(BUILD)/proofs/tx_open_stream_quiet_deep_bad

# Surviving drawn mutants that a unit testbench catches: each script runs the testbench on an unchanged copy,
# which must pass, and on a mutated one, which must fail
.PHONY: mutant-tests
mutant-tests:
	sh tests/mutants/deframer_start_shift.sh $(abspath $(BUILD))/mutants/deframer_start_shift
	sh tests/mutants/ltssm_step_gate.sh $(abspath $(BUILD))/mutants/ltssm_step_gate

# Where the sign-off bench meets the LTSSM's first-cycle gate of an L0 step, measured on the RTL with probes
.PHONY: ltssm-step-timing
ltssm-step-timing: deep-sources
	bash tests/mutants/ltssm_step_timing.sh $(abspath $(BUILD))/mutants/ltssm_step_timing

# The three runs go side by side, and each fails the target. The derivative's mutants run apart from its
# bench and coverage, so that they start at once.
ci-bench: eco-sources deep-sources r12-sources
	status=0; \
	signoff run $(R12_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_r12 -j 3 > $(BUILD)/ci_r12.log 2>&1 & r12=$$!; \
	signoff run $(DEEP_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_deep -j 3 > $(BUILD)/ci_deep.log 2>&1 & deep=$$!; \
	signoff run $(DEEP_CONFIG) --only mutants --out $(BUILD)/signoff/ci_deep_mutants -j 8 > $(BUILD)/ci_deep_mutants.log 2>&1 || status=1; \
	wait $$r12 || status=1; \
	wait $$deep || status=1; \
	cat $(BUILD)/ci_r12.log $(BUILD)/ci_deep.log $(BUILD)/ci_deep_mutants.log; \
	exit $$status

# each own check passes, or stands in signoff/pending with its reason
ci-flow:
	$(MAKE) deep-place
	scripts/pending_gate.sh deep_check_placed $(MAKE) deep-check-placed
	scripts/pending_gate.sh deep_check_floorplan $(MAKE) deep-check-floorplan
	scripts/pending_gate.sh deep_equivalence $(MAKE) deep-equivalence
	$(MAKE) deep-early

early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(BUILD)/signoff/early -j $(THREADS)

# release 1.0's flow through placement and its checks, as CI ran them before the derivative
.PHONY: release-flow-checks
release-flow-checks: place
	scripts/pending_gate.sh check_placed $(MAKE) check-placed
	scripts/pending_gate.sh check_floorplan $(MAKE) check-floorplan
	scripts/pending_gate.sh equivalence $(MAKE) equivalence
	$(MAKE) early

# Sign-off of each release: everything from the sources to GDS, the sign-off command's whole run and the
# project's own checks on the final database. make signoff judges the releases handed over, one after the other;
# each release also has a target of its own, releases 1.0 and 1.1 too. SIGNOFF_ARGS passes more options to the command, such as
# --record. Every own check runs even after a failure.
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-2.3
SIGNOFF_ARGS ?=
signoff:
	status=0; \
	$(MAKE) signoff-1.2 || status=1; \
	$(MAKE) signoff-2.3 || status=1; \
	exit $$status

signoff-1.0: finish views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	scripts/pending_gate.sh check_targets $(MAKE) check-targets || status=1; \
	scripts/pending_gate.sh check_views $(MAKE) check-views || status=1; \
	scripts/pending_gate.sh scan_sim $(MAKE) scan-sim || status=1; \
	scripts/pending_gate.sh reset_sim $(MAKE) reset-sim || status=1; \
	exit $$status

signoff-1.1: finish
	status=0; \
	$(MAKE) eco-views || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	scripts/pending_gate.sh eco1_check_targets $(MAKE) eco-check-targets || status=1; \
	scripts/pending_gate.sh eco1_check_views $(MAKE) eco-check-views || status=1; \
	scripts/pending_gate.sh eco1_scan_sim $(MAKE) eco-scan-sim || status=1; \
	scripts/pending_gate.sh eco1_reset_sim $(MAKE) eco-reset-sim || status=1; \
	scripts/pending_gate.sh eco1_nak_points $(MAKE) eco-nak-points || status=1; \
	scripts/pending_gate.sh eco1_credit_ways $(MAKE) eco-credit-ways || status=1; \
	exit $$status

signoff-1.2:
	status=0; \
	$(MAKE) r12-finish r12-views || status=1; \
	signoff run $(R12_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	scripts/pending_gate.sh r12_check_targets $(MAKE) r12-check-targets || status=1; \
	scripts/pending_gate.sh r12_check_views $(MAKE) r12-check-views || status=1; \
	scripts/pending_gate.sh r12_scan_sim $(MAKE) r12-scan-sim || status=1; \
	scripts/pending_gate.sh r12_reset_sim $(MAKE) r12-reset-sim || status=1; \
	scripts/pending_gate.sh r12_nak_points $(MAKE) r12-nak-points || status=1; \
	scripts/pending_gate.sh r12_credit_ways $(MAKE) r12-credit-ways || status=1; \
	exit $$status

signoff-2.3:
	status=0; \
	$(MAKE) deep-finish deep-views || status=1; \
	signoff run $(DEEP_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	scripts/pending_gate.sh deep_check_targets $(MAKE) deep-check-targets || status=1; \
	scripts/pending_gate.sh deep_check_views $(MAKE) deep-check-views || status=1; \
	scripts/pending_gate.sh deep_scan_sim $(MAKE) deep-scan-sim || status=1; \
	scripts/pending_gate.sh deep_reset_sim $(MAKE) deep-reset-sim || status=1; \
	scripts/pending_gate.sh deep_nak_points $(MAKE) deep-nak-points || status=1; \
	scripts/pending_gate.sh deep_credit_ways $(MAKE) deep-credit-ways || status=1; \
	exit $$status

# ECO 1 (release 1.1): release 1.0's rtl/ and tb/ with eco/*.patch applied, in a copy under build/eco1/src
ECO := eco1
ECO_BUILD := $(BUILD)/$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
TB_FILES := $(wildcard tb/*.sv tb/*.svh tb/*/*.sv)

$(ECO_BUILD)/stamps/sources.in: FORCE
	$(STAMP) $@ rtl/files.f $(RTL_FILES) $(TB_FILES) $(ECO_PATCHES)

$(ECO_BUILD)/src/rtl/files.f: $(ECO_BUILD)/stamps/sources.in
	rm -rf $(ECO_BUILD)/src.new
	mkdir -p $(ECO_BUILD)/src.new
	cp -r rtl tb $(ECO_BUILD)/src.new/
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_BUILD)/src.new < $$patch || exit 1; done
	rm -rf $(ECO_BUILD)/src
	mv $(ECO_BUILD)/src.new $(ECO_BUILD)/src
	sed -e 's/#.*//' -e '/^ *$$/d' -e 's#^#$(ECO_BUILD)/src/#' $(ECO_BUILD)/src/rtl/files.f > $(ECO_BUILD)/rtl.f

eco-sources: $(ECO_BUILD)/src/rtl/files.f

.PHONY: eco-sources

include tools/eco.mk

# ECO 1's routed layout, from release 1.0's final database
eco: $(ECO_BUILD)/stamps/eco.done

$(ECO_BUILD)/stamps/eco.done: $(addprefix $(ECO_BUILD)/layout/6_final.,odb def v gds)
	touch $@

.PHONY: eco

# the project's checks and the hand-off views on the ECO's final database, through the same rules
ECO_LAYOUT_NAME = the layout of ECO 1 (release 1.1) at commit $(shell git log -1 --format=%h -- eco rtl constraints flow tools)
ECO_VARS = BUILD=$(ECO_BUILD) RESULTS_DIR=$(ECO_BUILD)/layout FINISHED=$(ECO_BUILD)/stamps/eco.done RTL_LIST=$(ECO_BUILD)/rtl.f \
  LAYOUT_NAME="$(ECO_LAYOUT_NAME)"
ECO_TARGETS := eco-views eco-check-targets eco-check-views eco-scan-sim eco-reset-sim eco-picture eco-skew-table
$(ECO_TARGETS): eco-%: $(ECO_BUILD)/stamps/eco.done
	$(MAKE) --no-print-directory $* $(ECO_VARS)

.PHONY: $(ECO_TARGETS)

# The ECO leaves the abstract and the pins as they were, and its Liberty views stand beside release 1.0's.
eco-update-views: eco-views
	mkdir -p views/eco1
	cp $(ECO_BUILD)/views/pcie_dll_slow.lib $(ECO_BUILD)/views/pcie_dll_fast.lib views/eco1/

.PHONY: eco-update-views

# protocol models, outside CI
include model/model.mk

# floorplan picture for the documents: macros, cells coloured by unit and the clock tree, from the final layout
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PYTHON_EXE ?= python3
PICTURE ?= doc/layout.png
picture: $(FINISHED)
	DEF=$(RESULTS_DIR)/6_final.def PNG=$(PICTURE) \
	  LEFS="$(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram7_64x28.lef" \
	  $(PYTHON_EXE) scripts/floorplan_image.py

.PHONY: picture

# views of the routed block for chip integration, in build/views
VIEW_SCRIPTS := scripts/layout_views.tcl scripts/corner_views.tcl scripts/view_constraints.tcl \
  scripts/write_block_views.tcl scripts/write_timing_view.tcl scripts/write_mode_sdc.tcl
$(BUILD)/stamps/views.in: $(FINISHED) FORCE
	$(STAMP) $@ $(FINAL_ODB) $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.gds $(VIEW_SCRIPTS) constraints/func.sdc constraints/shift.sdc

VIEWS := $(addprefix $(VIEWS_DIR)/,pcie_dll.odb pcie_dll.def pcie_dll.gds pcie_dll.lef pcie_dll.v pcie_dll_pg.v \
  pins.rst pcie_dll_slow.spef pcie_dll_fast.spef pcie_dll_slow.lib pcie_dll_fast.lib pcie_dll_func.sdc pcie_dll_shift.sdc)
views: $(VIEWS)

# The abstract, the Liberty views and the pin table are kept in the repository, and sign-off's rebuilt
# check holds them equal to the views just built.
update-views: views
	mkdir -p views
	cp $(VIEWS_DIR)/pcie_dll.lef $(VIEWS_DIR)/pcie_dll_slow.lib $(VIEWS_DIR)/pcie_dll_fast.lib views/
	cp $(VIEWS_DIR)/pins.rst doc/pins.rst

.PHONY: views update-views

# the run that built the layout, and the last commit that changed its sources, for generated documents
LAYOUT_RUN ?= 033
LAYOUT_NAME = run $(LAYOUT_RUN), the layout of the sources at commit $(shell git log -1 --format=%h -- rtl constraints flow tools/synth.tcl)

# Release 2.3, the deep-deskew derivative: release 1.1's sources (release 1.0's with eco/*.patch) with
# release 2.0's deep/*.patch and the patches of releases 2.1 to 2.3 (deep/r21, deep/r22, deep/r23) applied in that
# order, in a copy under build/deep/src, laid out on its own outline from flow/deep.mk
DEEP_BUILD := $(BUILD)/deep
DEEP_R20_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard deep/*.patch))
DEEP_PATCHES := $(DEEP_R20_PATCHES) deep/r21/rtl.patch deep/r21/tb.patch deep/r22/rtl.patch deep/r22/tb.patch \
  deep/r23/rtl.patch deep/r23/tb.patch
DEEP_SRC := $(DEEP_BUILD)/src

$(DEEP_BUILD)/stamps/sources.in: FORCE
	$(STAMP) $@ rtl/files.f $(RTL_FILES) $(TB_FILES) $(DEEP_PATCHES)

$(DEEP_SRC)/rtl/files.f: $(DEEP_BUILD)/stamps/sources.in
	rm -rf $(DEEP_BUILD)/src.new
	mkdir -p $(DEEP_BUILD)/src.new
	cp -r rtl tb $(DEEP_BUILD)/src.new/
	for patch in $(DEEP_PATCHES); do patch -p1 -s -N -d $(DEEP_BUILD)/src.new < $$patch || exit 1; done
	rm -rf $(DEEP_SRC)
	mv $(DEEP_BUILD)/src.new $(DEEP_SRC)
	sed -e 's/#.*//' -e '/^ *$$/d' -e 's#^#$(DEEP_BUILD)/src/#' $(DEEP_SRC)/rtl/files.f > $(DEEP_BUILD)/rtl.f

deep-sources: $(DEEP_SRC)/rtl/files.f

.PHONY: deep-sources

# The derivative's layout and checks run the rules above with its own settings, sources and build folder.
DEEP_CONFIG := signoff/pcie_dll_deep.toml
DEEP_PLACED_UTILIZATION := 46 54
DEEP_LAYOUT_NAME = the layout of release 2.3 at commit $(shell git log -1 --format=%h -- deep rtl constraints flow tools)
DEEP_VARS = BUILD=$(DEEP_BUILD) FLOW_CONFIG=flow/deep.mk FLOW_EXTRA="flow/config.mk flow/spares.tcl flow/deep_place.tcl" \
  SKEW_TABLE_FILE=flow/deep_skew_table.tcl SYNTH_LIST=$(DEEP_BUILD)/rtl.f \
  SYNTH_SOURCES="$(DEEP_BUILD)/rtl.f $$(tr '\n' ' ' < $(DEEP_BUILD)/rtl.f)" RTL_LIST=$(DEEP_BUILD)/rtl.f \
  SIGNOFF_CONFIG=$(DEEP_CONFIG) PLACED_UTILIZATION="$(DEEP_PLACED_UTILIZATION)" LAYOUT_NAME="$(DEEP_LAYOUT_NAME)" \
  PICTURE=doc/layout_deep.png SKEW_TABLE_DOC=doc/skew_table_deep.rst
DEEP_TARGETS := deep-synth deep-floorplan deep-place deep-cts deep-route deep-finish deep-check-placed \
  deep-check-floorplan deep-equivalence deep-early deep-check-targets deep-scan-sim deep-reset-sim deep-views \
  deep-check-views deep-picture deep-skew-table
$(DEEP_TARGETS): deep-%: deep-sources
	$(MAKE) --no-print-directory $* $(DEEP_VARS)

.PHONY: $(DEEP_TARGETS)

# The ECO's bench rules on the derivative's copy: NAK-to-replay at the lane FIFOs, and the credit test by every
# way into DL_Init, which passes on the derivative and fails on release 1.0
DEEP_BENCH_VARS = ECO_BUILD=$(DEEP_BUILD) ECO_PATCHES="$(DEEP_PATCHES)"
deep-nak-points deep-credit-ways: deep-%: deep-sources
	$(MAKE) --no-print-directory eco-$* $(DEEP_BENCH_VARS)

.PHONY: deep-nak-points deep-credit-ways

# Each bench run added with the mends of releases 2.1 to 2.3 fails on the RTL of the release before and passes
# on release 2.3's
deep-fix-check: deep-sources
	status=0; \
	bash tests/fixes/before_after.sh $(abspath $(BUILD))/fixes_2.1 $(abspath tests/fixes/runs_2.1.txt) 2.0 || status=1; \
	bash tests/fixes/before_after.sh $(abspath $(BUILD))/fixes_2.2 $(abspath tests/fixes/runs_2.2.txt) 2.1 || status=1; \
	bash tests/fixes/before_after.sh $(abspath $(BUILD))/fixes_2.3 $(abspath tests/fixes/runs_2.3.txt) 2.2 || status=1; \
	exit $$status

.PHONY: deep-fix-check

# The derivative's abstract, Liberty views and pin table are kept in the repository beside release 1.x's.
deep-update-views: deep-views
	mkdir -p views/deep
	cp $(DEEP_BUILD)/views/pcie_dll.lef $(DEEP_BUILD)/views/pcie_dll_slow.lib $(DEEP_BUILD)/views/pcie_dll_fast.lib views/deep/
	cp $(DEEP_BUILD)/views/pins.rst doc/pins_deep.rst

.PHONY: deep-update-views

# Release 1.2: release 1.1's sources (release 1.0's with eco/*.patch) with the RTL mends of releases 2.0 to 2.3
# (the Recovery requests of deep/deep_rtl_deframer.patch and deep/deep_rtl_deskew.patch, then deep/r21, deep/r22
# and deep/r23), at release 1.x's deskew depth and without release 2.0's depth and status patches, laid out again with
# release 1.0's settings (flow/config.mk), outline and skew table, and as in release 1.x without spare cells. The
# testbench is release 2.3's with r12/tb.patch, which sets it to
# release 1.x's depth and adds the runs that reach on release 1.1 the defects that release 2.3's runs do not.
R12_BUILD := $(BUILD)/r12
R12_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch deep/deep_rtl_deframer.patch deep/deep_rtl_deskew.patch deep/deep_tb.patch \
  deep/r21/rtl.patch deep/r21/tb.patch deep/r22/rtl.patch deep/r22/tb.patch deep/r23/rtl.patch deep/r23/tb.patch \
  r12/tb.patch
R12_SRC := $(R12_BUILD)/src

$(R12_BUILD)/stamps/sources.in: FORCE
	$(STAMP) $@ rtl/files.f $(RTL_FILES) $(TB_FILES) $(R12_PATCHES)

$(R12_SRC)/rtl/files.f: $(R12_BUILD)/stamps/sources.in
	rm -rf $(R12_BUILD)/src.new
	mkdir -p $(R12_BUILD)/src.new
	cp -r rtl tb $(R12_BUILD)/src.new/
	for patch in $(R12_PATCHES); do patch -p1 -s -N --no-backup-if-mismatch -d $(R12_BUILD)/src.new < $$patch || exit 1; done
	rm -rf $(R12_SRC)
	mv $(R12_BUILD)/src.new $(R12_SRC)
	sed -e 's/#.*//' -e '/^ *$$/d' -e 's#^#$(R12_BUILD)/src/#' $(R12_SRC)/rtl/files.f > $(R12_BUILD)/rtl.f

r12-sources: $(R12_SRC)/rtl/files.f

.PHONY: r12-sources

# Release 1.2's layout and checks run the rules above with its own settings, sources and build folder.
R12_CONFIG := signoff/pcie_dll_r12.toml
R12_LAYOUT_NAME = the layout of release 1.2 at commit $(shell git log -1 --format=%h -- Makefile deep eco rtl constraints flow tools)
R12_VARS = BUILD=$(R12_BUILD) SYNTH_LIST=$(R12_BUILD)/rtl.f \
  SYNTH_SOURCES="$(R12_BUILD)/rtl.f $$(tr '\n' ' ' < $(R12_BUILD)/rtl.f)" RTL_LIST=$(R12_BUILD)/rtl.f \
  SIGNOFF_CONFIG=$(R12_CONFIG) LAYOUT_NAME="$(R12_LAYOUT_NAME)" \
  PICTURE=doc/layout_r12.png SKEW_TABLE_DOC=doc/skew_table_r12.rst
R12_TARGETS := r12-synth r12-floorplan r12-place r12-cts r12-route r12-finish r12-check-placed \
  r12-check-floorplan r12-equivalence r12-early r12-check-targets r12-scan-sim r12-reset-sim r12-views \
  r12-check-views r12-picture r12-skew-table
$(R12_TARGETS): r12-%: r12-sources
	$(MAKE) --no-print-directory $* $(R12_VARS)

.PHONY: $(R12_TARGETS)

# NAK-to-replay at the lane FIFOs and the credit test by every way into DL_Init, on release 1.2's copy
R12_BENCH_VARS = ECO_BUILD=$(R12_BUILD) ECO_PATCHES="$(R12_PATCHES)"
r12-nak-points r12-credit-ways: r12-%: r12-sources
	$(MAKE) --no-print-directory eco-$* $(R12_BENCH_VARS)

.PHONY: r12-nak-points r12-credit-ways

# Each defect that releases 1.0 and 1.1 keep has a bench run that fails on release 1.1's RTL and passes on
# release 1.2's
r12-fix-check: r12-sources
	NOW=1.2 bash tests/fixes/before_after.sh $(abspath $(BUILD))/fixes_1.2 $(abspath tests/fixes/runs_1.2.txt) 1.1

.PHONY: r12-fix-check

# Release 1.2's abstract, Liberty views and pin table are kept in the repository beside the other releases'.
r12-update-views: r12-views
	mkdir -p views/r12
	cp $(R12_BUILD)/views/pcie_dll.lef $(R12_BUILD)/views/pcie_dll_slow.lib $(R12_BUILD)/views/pcie_dll_fast.lib views/r12/
	cp $(R12_BUILD)/views/pins.rst doc/pins_r12.rst

.PHONY: r12-update-views
