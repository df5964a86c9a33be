# Lane unit test

ROOT := $(abspath ../..)
-include $(ROOT)/tools/tools.mk

OUT ?= $(ROOT)/build/lane
SEED ?= 1
ROWS ?= 1400
SOURCES = $(ROOT)/rtl/mxu_pkg.sv $(sort $(wildcard $(ROOT)/rtl/mxu_lane*.sv)) $(ROOT)/tests/lane/lane_tb.sv

.PHONY: test selftest check-simulator

# run random and directed rows against the model
test: check-simulator
	python3 gen_vectors.py --out $(OUT)/vectors --seed $(SEED) --rows $(ROWS)
	$(call simulate,lane_tb,$(SOURCES),+vectors=$(OUT)/vectors)

# show that one wrong expected bit fails the run
selftest: check-simulator
	python3 gen_vectors.py --out $(OUT)/corrupt --seed $(SEED) --rows 100 --corrupt 7
	if $(call simulate,lane_tb,$(SOURCES),+vectors=$(OUT)/corrupt); then \
	  echo "selftest: a corrupted result passed"; exit 1; \
	else \
	  echo "selftest: the corrupted result was caught"; \
	fi

check-simulator:
	@test -n '$(value simulate)' || { echo "no simulate command: tools/tools.mk must define it"; exit 1; }
