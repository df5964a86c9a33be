# Whole-cluster MBIST start and reset tests

ROOT := $(abspath ../..)
-include $(ROOT)/tools/tools.mk

OUT ?= $(ROOT)/build/mbistwait
HERE = $(ROOT)/tests/mbistwait
DESIGN = $(shell python3 -c 'import json; print(" ".join("$(ROOT)/" + f for f in json.load(open("$(ROOT)/design.json"))["files"]))')
MODELS = $(ROOT)/tests/tile/icg_model.sv $(ROOT)/tests/topctl/fakeram_model.sv
SOURCES = +incdir+$(ROOT)/tests/topctl $(DESIGN) $(MODELS) $(HERE)/mbistwait_tb.sv
SOURCES_5 = $(subst $(ROOT)/rtl/mxu_pkg.sv,$(OUT)/mxu_pkg_lanes5.sv,$(SOURCES))

.PHONY: test wait reset edge wait-5 reset-5 edge-5 selftest check-simulator

test: wait reset edge wait-5 reset-5 edge-5

# requests that meet an armed descriptor, a waiting job and full buffers
wait: check-simulator
	$(call simulate,mbistwait_tb,$(SOURCES),+case=wait)

# core resets at every phase before a capture of a failed run
reset: check-simulator
	$(call simulate,mbistwait_tb,$(SOURCES),+case=reset +stuck)

# START written at every clk cycle around the update of the start bit
edge: check-simulator
	$(call simulate,mbistwait_tb,$(SOURCES),+case=edge)

wait-5: check-simulator $(OUT)/mxu_pkg_lanes5.sv
	$(call simulate,mbistwait_tb,$(SOURCES_5),+case=wait)

reset-5: check-simulator $(OUT)/mxu_pkg_lanes5.sv
	$(call simulate,mbistwait_tb,$(SOURCES_5),+case=reset +stuck)

edge-5: check-simulator $(OUT)/mxu_pkg_lanes5.sv
	$(call simulate,mbistwait_tb,$(SOURCES_5),+case=edge)

# the same package with five lanes
$(OUT)/mxu_pkg_lanes5.sv: $(ROOT)/rtl/mxu_pkg.sv
	mkdir -p $(OUT)
	sed 's/localparam int LANES = 4;/localparam int LANES = 5;/' $< > $@
	grep -q 'LANES = 5;' $@

# show that a stuck cell the sweep does not expect fails the run
selftest: check-simulator
	if $(call simulate,mbistwait_tb,$(SOURCES),+case=reset); then \
	  echo "mbistwait-selftest: a run without its expected fail flag passed"; exit 1; \
	else \
	  echo "mbistwait-selftest: the missing fail flag was caught"; \
	fi

check-simulator:
	@test -n '$(value simulate)' || { echo "no simulate command: tools/tools.mk must define it"; exit 1; }
