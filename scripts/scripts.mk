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
		--scan $(SCRIPTS_OUT)/scan/scan_lengths.json --timing $(SCRIPTS_OUT)/timing/flat_timing.json

check-script-tools:
	@test -n '$(value simulate)' -a -n '$(value simulate_netlist)' -a -n '$(value activity)' || \
		{ echo "no simulator commands: tools/tools.mk must define simulate, simulate_netlist and activity"; exit 1; }
