# Top-level data path unit tests

ROOT := $(abspath ../..)
-include $(ROOT)/tools/tools.mk

OUT ?= $(ROOT)/build/topdata
SEED ?= 1
HERE = $(ROOT)/tests/topdata
MODELS = $(ROOT)/tests/tile/icg_model.sv $(ROOT)/tests/tile/fakeram_model.sv
SRAMS = $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/sram_256x64.sv $(ROOT)/rtl/mxu_scale_store.sv $(MODELS)

BF16_SOURCES = $(ROOT)/rtl/mxu_bf16.sv $(HERE)/bf16_tb.sv
PACKAGE = $(ROOT)/rtl/mxu_pkg.sv
PACKAGE5 = $(OUT)/lanes5/mxu_pkg.sv
SEQ_UNITS = $(SRAMS) $(ROOT)/rtl/mxu_act_buf.sv $(ROOT)/rtl/mxu_seq.sv $(ROOT)/rtl/mxu_bf16.sv \
	$(ROOT)/rtl/mxu_drain.sv $(HERE)/tile_model.sv $(HERE)/seq_tb.sv
SEQ_SOURCES = $(PACKAGE) $(SEQ_UNITS)
LOAD_SOURCES = $(ROOT)/rtl/mxu_pkg.sv $(SRAMS) $(ROOT)/rtl/mxu_load.sv $(ROOT)/rtl/mxu_act_buf.sv $(HERE)/load_tb.sv

.PHONY: test selftest bf16 bf16-selftest load load-selftest seq seq-stall seq-order seq-rate seq-selftest \
	seq-order-selftest package5 check-simulator

test: bf16 load seq seq-stall seq-order seq-rate

selftest: bf16-selftest load-selftest seq-selftest seq-order-selftest

# compare the converter with the model over edge and random raw words
bf16: check-simulator
	mkdir -p $(OUT)
	python3 $(HERE)/bf16_vectors.py --out $(OUT)/bf16.txt --seed $(SEED)
	$(call simulate,bf16_tb,$(BF16_SOURCES),+vectors=$(OUT)/bf16.txt)

# route every target, pace the beats and read vectors back with their scales
load: check-simulator
	$(call simulate,load_tb,$(LOAD_SOURCES),+seed=$(SEED))

# issue passes with short rows, every format and full-rate rows, res_ready always high
seq: check-simulator
	$(call simulate,seq_tb,$(SEQ_SOURCES),+seed=$(SEED) +stall=0)

# the same jobs with res_ready low for long random stretches
seq-stall: check-simulator
	$(call simulate,seq_tb,$(SEQ_SOURCES),+seed=$(SEED) +stall=1)

# the rate jobs with res_ready low in 30% of cycles, every word in order at both lane counts
seq-order: check-simulator package5
	@status=0; \
	echo "seq-order: LANES = 4"; \
	$(call simulate,seq_tb,$(PACKAGE) $(SEQ_UNITS),+seed=$(SEED) +rate +stall=2) || status=1; \
	echo "seq-order: LANES = 5"; \
	$(call simulate,seq_tb,$(PACKAGE5) $(SEQ_UNITS),+seed=$(SEED) +rate +stall=2) || status=1; \
	exit $$status

# Measure the cycles that 8 more vectors cost at passes of LANES cycles, with res_ready always high.
# Both lane counts run before the target fails, so that a miss reports both rates.
seq-rate: check-simulator package5
	@status=0; \
	echo "seq-rate: LANES = 4"; \
	$(call simulate,seq_tb,$(PACKAGE) $(SEQ_UNITS),+seed=$(SEED) +rate +stall=0) || status=1; \
	echo "seq-rate: LANES = 5"; \
	$(call simulate,seq_tb,$(PACKAGE5) $(SEQ_UNITS),+seed=$(SEED) +rate +stall=0) || status=1; \
	exit $$status

# copy the package with LANES = 5
package5:
	mkdir -p $(dir $(PACKAGE5))
	sed 's/localparam int LANES = 4;/localparam int LANES = 5;/' $(PACKAGE) > $(PACKAGE5)
	@grep -q 'localparam int LANES = 5;' $(PACKAGE5) || { echo "package5: LANES not found in the package"; rm -f $(PACKAGE5); exit 1; }

# show that one wrong expected bit fails the run
bf16-selftest: check-simulator
	mkdir -p $(OUT)
	python3 $(HERE)/bf16_vectors.py --out $(OUT)/bf16_corrupt.txt --seed $(SEED) --count 200 --corrupt 1000
	if $(call simulate,bf16_tb,$(BF16_SOURCES),+vectors=$(OUT)/bf16_corrupt.txt); then \
	  echo "bf16-selftest: a corrupted code passed"; exit 1; \
	else \
	  echo "bf16-selftest: the corrupted code was caught"; \
	fi

# show that one wrong expected write address fails the run
load-selftest: check-simulator
	if $(call simulate,load_tb,$(LOAD_SOURCES),+seed=$(SEED) +corrupt); then \
	  echo "load-selftest: a corrupted address passed"; exit 1; \
	else \
	  echo "load-selftest: the corrupted address was caught"; \
	fi

# show that one wrong expected result bit fails the run
seq-selftest: check-simulator
	if $(call simulate,seq_tb,$(SEQ_SOURCES),+seed=$(SEED) +stall=0 +corrupt); then \
	  echo "seq-selftest: a corrupted result passed"; exit 1; \
	else \
	  echo "seq-selftest: the corrupted result was caught"; \
	fi

# show that one wrong expected beat fails the stalled run with five lanes
seq-order-selftest: check-simulator package5
	if $(call simulate,seq_tb,$(PACKAGE5) $(SEQ_UNITS),+seed=$(SEED) +rate +stall=2 +corrupt); then \
	  echo "seq-order-selftest: a corrupted result passed"; exit 1; \
	else \
	  echo "seq-order-selftest: the corrupted result was caught"; \
	fi

check-simulator:
	@test -n '$(value simulate)' || { echo "no simulate command: tools/tools.mk must define it"; exit 1; }
