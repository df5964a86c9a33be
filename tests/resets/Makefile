# Core reset unit tests on the whole cluster

ROOT := $(abspath ../..)
-include $(ROOT)/tools/tools.mk

OUT ?= $(ROOT)/build/resets
HERE = $(ROOT)/tests/resets
PACKAGE = $(ROOT)/rtl/mxu_pkg.sv
DESIGN = $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))'))
MODELS = $(wildcard $(ROOT)/tb/models/*.sv)
SOURCES = $(filter-out $(PACKAGE),$(DESIGN)) $(MODELS) $(HERE)/resets_tb.sv

.PHONY: test lanes4 lanes5 check-simulator

test: lanes4 lanes5

# the released package, LANES = 4
lanes4: check-simulator
	@echo "resets: LANES = 4"
	@$(call simulate,resets_tb,$(PACKAGE) $(SOURCES),$(PLUSARGS)) || { echo "resets: FAIL with LANES = 4"; exit 1; }
	@echo "resets: PASS with LANES = 4"

# a copy of the package with LANES = 5
lanes5: check-simulator
	@mkdir -p $(OUT)/lanes5
	sed 's/localparam int LANES = 4;/localparam int LANES = 5;/' $(PACKAGE) > $(OUT)/lanes5/mxu_pkg.sv
	@grep -q 'localparam int LANES = 5;' $(OUT)/lanes5/mxu_pkg.sv || { echo "resets: FAIL, LANES not found in the package"; exit 1; }
	@echo "resets: LANES = 5"
	@$(call simulate,resets_tb,$(OUT)/lanes5/mxu_pkg.sv $(SOURCES),$(PLUSARGS)) || { echo "resets: FAIL with LANES = 5"; exit 1; }
	@echo "resets: PASS with LANES = 5"

check-simulator:
	@test -n '$(value simulate)' || { echo "no simulate command: tools/tools.mk must define it"; exit 1; }
