# Top-level data path unit tests

ROOT := $(abspath ../..)
-include $(ROOT)/tools/tools.mk

OUT ?= $(ROOT)/build/topdata
SEED ?= 1
HERE = $(ROOT)/tests/topdata
MODELS = $(ROOT)/tests/tile/icg_model.sv $(ROOT)/tests/tile/fakeram_model.sv
SRAMS = $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/sram_256x64.sv $(ROOT)/rtl/mxu_scale_store.sv $(MODELS)

BF16_SOURCES = $(ROOT)/rtl/mxu_bf16.sv $(HERE)/bf16_tb.sv

.PHONY: test selftest bf16 bf16-selftest check-simulator

test: bf16

selftest: bf16-selftest

# compare the converter with the model over edge and random raw words
bf16: check-simulator
	mkdir -p $(OUT)
	python3 $(HERE)/bf16_vectors.py --out $(OUT)/bf16.txt --seed $(SEED)
	$(call simulate,bf16_tb,$(BF16_SOURCES),+vectors=$(OUT)/bf16.txt)

# show that one wrong expected bit fails the run
bf16-selftest: check-simulator
	mkdir -p $(OUT)
	python3 $(HERE)/bf16_vectors.py --out $(OUT)/bf16_corrupt.txt --seed $(SEED) --count 200 --corrupt 1000
	if $(call simulate,bf16_tb,$(BF16_SOURCES),+vectors=$(OUT)/bf16_corrupt.txt); then \
	  echo "bf16-selftest: a corrupted code passed"; exit 1; \
	else \
	  echo "bf16-selftest: the corrupted code was caught"; \
	fi

check-simulator:
	@test -n '$(value simulate)' || { echo "no simulate command: tools/tools.mk must define it"; exit 1; }
