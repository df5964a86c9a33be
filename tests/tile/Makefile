# Tile unit test

ROOT := $(abspath ../..)
-include $(ROOT)/tools/tools.mk

OUT ?= $(ROOT)/build/tile
SEED ?= 1

.PHONY: test check-simulator

# run every format's passes against the model
test: check-simulator
	mkdir -p $(OUT)
	cd $(ROOT) && python3 tests/tile/tile_vectors.py --seed $(SEED) --out $(OUT)/vectors.txt
	cd $(ROOT) && $(call simulate,mxu_tile_tb,-f tests/tile/files.f,+vectors=$(OUT)/vectors.txt)

check-simulator:
	@test -n '$(value simulate)' || { echo "no simulate command: tools/tools.mk must define it"; exit 1; }
