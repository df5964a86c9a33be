# MBIST-start, done and read-data cases on the whole cluster

ROOT := $(abspath ../..)
-include $(ROOT)/tools/tools.mk

OUT ?= $(ROOT)/build/repair
HERE = $(ROOT)/tests/repair
RTL = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(ROOT)/design.json $(ROOT))
MODELS = $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tests/topctl/fakeram_model.sv
CASE ?=

.PHONY: test lanes4 lanes5

test: lanes4 lanes5

# the cluster as designed
lanes4:
	$(call simulate,repair_tb,$(RTL) $(MODELS) $(HERE)/repair_tb.sv,$(if $(CASE),+case=$(CASE)))

# the same cases with five lanes, from a copy of the package
lanes5:
	mkdir -p $(OUT)
	sed 's/localparam int LANES = 4;/localparam int LANES = 5;/' $(ROOT)/rtl/mxu_pkg.sv > $(OUT)/mxu_pkg_lanes5.sv
	grep -q 'LANES = 5;' $(OUT)/mxu_pkg_lanes5.sv
	$(call simulate,repair_tb,$(OUT)/mxu_pkg_lanes5.sv $(filter-out %/mxu_pkg.sv,$(RTL)) $(MODELS) $(HERE)/repair_tb.sv,$(if $(CASE),+case=$(CASE)))
