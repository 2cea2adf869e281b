# Unit testbench of the transmit data link (run from anywhere; BUILD is a scratch folder)
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/unit/dltx
TLPS  ?= 5000

FILES := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/tests/unit/dltx/files.f))

.PHONY: run lint violation

run: $(BUILD)/Vtb_dltx
	$(BUILD)/Vtb_dltx +tlps=$(TLPS)

$(BUILD)/Vtb_dltx: $(FILES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND --assert --top-module tb_dltx \
	  -Mdir $(BUILD) -o Vtb_dltx $(FILES)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module pcie_dltx \
	  $(filter-out %tb_dltx.sv,$(FILES))

# The interface assertion on tl_tx_valid must fire when the valid drops inside a TLP.
violation: $(BUILD)/Vtb_dltx
	! $(BUILD)/Vtb_dltx +tlps=100 +drop_valid > $(BUILD)/violation.log 2>&1
	grep -q "tl_tx_valid fell inside a TLP" $(BUILD)/violation.log
