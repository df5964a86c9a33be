# APB accesses at scan_mode entry on the whole cluster

ROOT := $(abspath ../..)
-include $(ROOT)/tools/tools.mk

# RTL_ROOT can name another checkout, to run the bench on its RTL
RTL_ROOT ?= $(ROOT)
OUT ?= $(ROOT)/build/scanapb
HERE = $(ROOT)/tests/scanapb
RTL = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(RTL_ROOT)/design.json $(RTL_ROOT))
MODELS = $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tests/topctl/fakeram_model.sv

.PHONY: test lanes4 lanes5 check-simulator

test: lanes4 lanes5

# the cluster as designed
lanes4: check-simulator
	$(call simulate,scanapb_tb,$(RTL) $(MODELS) $(HERE)/scanapb_tb.sv)

# the same sweep with five lanes, from a copy of the package
lanes5: check-simulator
	mkdir -p $(OUT)
	sed 's/localparam int LANES = 4;/localparam int LANES = 5;/' $(RTL_ROOT)/rtl/mxu_pkg.sv > $(OUT)/mxu_pkg_lanes5.sv
	grep -q 'LANES = 5;' $(OUT)/mxu_pkg_lanes5.sv
	$(call simulate,scanapb_tb,$(OUT)/mxu_pkg_lanes5.sv $(filter-out %/mxu_pkg.sv,$(RTL)) $(MODELS) $(HERE)/scanapb_tb.sv)

check-simulator:
	@test -n '$(value simulate)' || { echo "no simulate command: tools/tools.mk must define it"; exit 1; }
