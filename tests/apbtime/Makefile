# APB access length on the whole cluster

ROOT := $(abspath ../..)
-include $(ROOT)/tools/tools.mk

HERE = $(ROOT)/tests/apbtime
DESIGN = $(shell python3 -c 'import json; print(" ".join("$(ROOT)/" + f for f in json.load(open("$(ROOT)/design.json"))["files"]))')
MODELS = $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tests/topctl/fakeram_model.sv
SOURCES = $(DESIGN) $(MODELS) $(HERE)/apbtime_tb.sv
BOUND ?= 5

.PHONY: test selftest check-simulator

test: check-simulator
	$(call simulate,apbtime_tb,$(SOURCES),+bound=$(BOUND))

# show that a bound one cycle short fails the run
selftest: check-simulator
	if $(call simulate,apbtime_tb,$(SOURCES),+bound=$$(($(BOUND) - 1))); then \
	  echo "apbtime-selftest: a bound of $$(($(BOUND) - 1)) cycles passed"; exit 1; \
	else \
	  echo "apbtime-selftest: the bound of $$(($(BOUND) - 1)) cycles was caught"; \
	fi

check-simulator:
	@test -n '$(value simulate)' || { echo "no simulate command: tools/tools.mk must define it"; exit 1; }
