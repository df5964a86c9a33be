# Own sign-off scripts

# Levels to check: the placed databases now, the final ones with SCRIPTS_STAGE=6_final
SCRIPTS_STAGE ?= 5_place
SCRIPTS_OUT ?= build/scripts
TILE_NETLIST ?= build/flow/mxu_tile/$(SCRIPTS_STAGE).v
CLUSTER_NETLIST ?= build/flow/mxu_cluster/$(SCRIPTS_STAGE).v
TILE_DB ?= build/flow/mxu_tile/$(SCRIPTS_STAGE).odb
CLUSTER_DB ?= build/flow/mxu_cluster/$(SCRIPTS_STAGE).odb
TILE_DEF ?= build/flow/mxu_tile/$(SCRIPTS_STAGE).def
CLUSTER_DEF ?= build/flow/mxu_cluster/$(SCRIPTS_STAGE).def
TILE_VIEWS ?= build/flow/mxu_tile/views

# Extracted parasitics of the sign-off runs, where they exist, and a tree to time once routed
TILE_PARASITICS ?= build/signoff/mxu_tile/parasitics
CLUSTER_PARASITICS ?= build/signoff/mxu_cluster/parasitics
TIMING_CLOCKS ?= $(if $(filter 5_place,$(SCRIPTS_STAGE)),ideal,propagated)

.PHONY: own-checks scan-sim four-state four-state-rtl flat-timing ir-drop targets check-script-tools

# Every own check, each run even when one before it fails
own-checks:
	@failed=""; \
	for check in scan-sim four-state-rtl four-state flat-timing ir-drop targets; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks failed:$${failed:- none}"; \
	test -z "$$failed"

# Shift a pattern through all 16 chains of the flat netlist, and write the chain order
scan-sim: check-script-tools
	$(PYTHON) scripts/scan_sim.py $(CLUSTER_NETLIST) $(TILE_NETLIST) --out $(SCRIPTS_OUT)/scan \
		--simulate '$(call simulate_netlist,scan_shift_tb,-f $(SCRIPTS_OUT)/scan/files.f)'

# Power-up reset from unknown state: no control output may stay unknown
four-state: check-script-tools
	$(PYTHON) scripts/four_state.py $(CLUSTER_NETLIST) $(TILE_NETLIST) --out $(SCRIPTS_OUT)/four_state \
		--simulate '$(call simulate_netlist,reset_tb,-f $(SCRIPTS_OUT)/four_state/files.f)'

four-state-rtl: check-script-tools
	$(PYTHON) scripts/four_state.py --rtl --out $(SCRIPTS_OUT)/four_state_rtl \
		--simulate '$(call simulate,reset_tb,-f $(SCRIPTS_OUT)/four_state_rtl/files.f)'

# Setup at SS and hold at FF of the flat cluster in every mode
flat-timing:
	$(PYTHON) scripts/flat_timing.py $(CLUSTER_NETLIST) $(TILE_NETLIST) --out $(SCRIPTS_OUT)/timing \
		--cluster-parasitics $(CLUSTER_PARASITICS) --tile-parasitics $(TILE_PARASITICS) \
		--estimate $(CLUSTER_DB) $(TILE_DB) --tile-lib $(TILE_VIEWS)/mxu_tile_SS.lib --clocks $(TIMING_CLOCKS) \
		--run '$(call layout,mxu_cluster,{script},{log})'

# Static drop of each level at 1.25 times the full-rate FP4 power
ir-drop: check-script-tools
	$(PYTHON) scripts/ir_drop.py $(CLUSTER_NETLIST) $(TILE_NETLIST) --out $(SCRIPTS_OUT)/ir \
		--cluster-db $(CLUSTER_DB) --tile-db $(TILE_DB) --cluster-def $(CLUSTER_DEF) \
		--tile-lib $(TILE_VIEWS)/mxu_tile_SS.lib --tile-lef $(TILE_VIEWS)/mxu_tile.lef \
		--simulate-rtl '$(call simulate,mxu_cluster_tb,-f $(SCRIPTS_OUT)/ir/rtl.f)' \
		--simulate-netlist '$(call simulate_netlist,mxu_cluster_tb,-f $(SCRIPTS_OUT)/ir/files.f,$(call activity,{saif},{from},{to}))' \
		--run '$(call layout,mxu_cluster,{script},{log})'

# Targets of the specification that sign-off does not measure, from the runs above
targets:
	$(PYTHON) scripts/targets.py --tile-netlist $(TILE_NETLIST) --cluster-netlist $(CLUSTER_NETLIST) \
		--tile-def $(TILE_DEF) --cluster-def $(CLUSTER_DEF) --tile-lef $(TILE_VIEWS)/mxu_tile.lef \
		--scan $(SCRIPTS_OUT)/scan/scan_lengths.json --timing $(SCRIPTS_OUT)/timing/flat_timing.json \
		--tile-floorplan build/flow/mxu_tile/2_floorplan.odb --out $(SCRIPTS_OUT)/targets \
		--run '$(call layout,mxu_tile,{script},{log})'

check-script-tools:
	@test -n '$(value simulate)' -a -n '$(value simulate_netlist)' -a -n '$(value activity)' || \
		{ echo "no simulator commands: tools/tools.mk must define simulate, simulate_netlist and activity"; exit 1; }

# Production test on the final netlists: TAP, MBIST and scan replayed from one vector file
TEST_OUT ?= build/scripts/test
TEST_TILE_NETLIST ?= build/flow/mxu_tile/$(TILE_FINAL).v
TEST_CLUSTER_NETLIST ?= build/flow/mxu_cluster/$(CLUSTER_FINAL).v
TEST_VECTORS = $(TEST_OUT)/test_vectors.json
# IDCODE that the TAP run expects, the release's unless a rehearsal sets another
TEST_IDCODE ?= 0x14D58001
MBIST_FAULTS ?= 7 21
test_run = $(PYTHON) scripts/netlist_test.py $(TEST_CLUSTER_NETLIST) $(TEST_TILE_NETLIST) --vectors $(TEST_VECTORS) \
	--simulate '$(call simulate_netlist,vector_tb,-f {files})'

.PHONY: test-netlist test-vectors test-tap test-scan test-mbist test-mbist-faults

# Every production test run, each run even when one before it fails
test-netlist:
	@failed=""; \
	for check in test-tap test-mbist test-mbist-faults test-scan; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	echo "netlist tests failed:$${failed:- none}"; \
	test -z "$$failed"

# Chain order of the netlists, then the vector file from it
test-vectors:
	$(PYTHON) scripts/scan_sim.py $(TEST_CLUSTER_NETLIST) $(TEST_TILE_NETLIST) --out $(TEST_OUT) --trace-only
	$(PYTHON) scripts/test_vectors.py --order $(TEST_OUT)/scan_chains.txt --out $(TEST_OUT) --idcode $(TEST_IDCODE)

test-tap test-mbist test-scan: test-%: check-script-tools test-vectors
	$(test_run) --run $* --out $(TEST_OUT)/$*

# One SRAM at a time with a stuck cell: its fail flag alone must be set
test-mbist-faults: check-script-tools test-vectors
	@status=0; \
	for flag in $(MBIST_FAULTS); do \
		$(test_run) --run mbist --fault $$flag --out $(TEST_OUT)/mbist_fault$$flag || status=1; \
	done; \
	exit $$status

# Cells that layout added to the cluster, by class, its hold buffers by the paths that they delay, and its
# design and setup repair by the nets that they serve
CLASSES_STAGES ?= 5_place 8_final $(CLUSTER_FINAL)
CLASSES_TILE_VIEWS ?= build/flow/mxu_tile/final_views
.PHONY: cell-classes
cell-classes:
	@mkdir -p $(SCRIPTS_OUT)/classes
	@for stage in $(CLASSES_STAGES); do \
		$(PYTHON) scripts/cell_classes.py build/flow/mxu_cluster/$$stage.v --synth build/flow/mxu_cluster/1_synth.v \
			--def build/flow/mxu_cluster/$$stage.def \
			--tile-lib $(CLASSES_TILE_VIEWS)/mxu_tile_SS.lib --tile-lef $(CLASSES_TILE_VIEWS)/mxu_tile.lef \
			--report $(SCRIPTS_OUT)/classes/$$stage.txt --json $(SCRIPTS_OUT)/classes/$$stage.json || exit 1; \
	done

# Setup margin past the borrowing latches, and the clock insertion of the cluster
MARGIN_DB ?= build/flow/mxu_cluster/$(CLUSTER_FINAL).odb
MARGIN_TILE_VIEWS ?= build/flow/mxu_tile/final_views
MARGIN_PARASITICS ?= $(CLUSTER_PARASITICS)
MARGIN_OUT ?= $(SCRIPTS_OUT)/margin
MARGIN_RUN ?= current build
.PHONY: timing-margin
timing-margin:
	$(PYTHON) scripts/timing_margin.py $(MARGIN_DB) --tile-views $(MARGIN_TILE_VIEWS) \
		--parasitics $(MARGIN_PARASITICS) --out $(MARGIN_OUT) --name '$(MARGIN_RUN)' \
		--run '$(call layout,mxu_cluster,{script},{log})'

# Setup and hold of the cluster with the router's crosstalk terms and without, on the sign-off run's extraction
CROSSTALK_DB ?= $(MARGIN_DB)
CROSSTALK_TILE_VIEWS ?= $(MARGIN_TILE_VIEWS)
CROSSTALK_PARASITICS ?= $(CLUSTER_PARASITICS)
CROSSTALK_OUT ?= $(SCRIPTS_OUT)/crosstalk
CROSSTALK_RUN ?= current build
.PHONY: crosstalk-timing
crosstalk-timing:
	$(PYTHON) scripts/crosstalk_timing.py $(CROSSTALK_DB) --tile-views $(CROSSTALK_TILE_VIEWS) \
		--parasitics $(CROSSTALK_PARASITICS) --out $(CROSSTALK_OUT) --name '$(CROSSTALK_RUN)' \
		--run '$(call layout,mxu_cluster,{script},{log})'
