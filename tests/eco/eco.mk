# Rehearsal ECO tests

# ECO_NETLIST names the netlist under test. ECO_EXPECT is the value that the test expects, JOB_V after
# reset or the extra cycles of a tile pass with format code 7 over E4M3. Left out, it is the
# rehearsal's value of 1, and ECO_EXPECT=0 gives the release's at either level.
REHEARSAL_OUT ?= build/rehearsal_tests
rehearsal_expect = $(or $(ECO_EXPECT),1)

# The own checks default TILE_NETLIST to the placed tile, so the cluster test takes the final tile unless it is given.
rehearsal_tile_netlist = $(if $(filter command line environment,$(origin TILE_NETLIST)),$(TILE_NETLIST),build/flow/mxu_tile/$(TILE_FINAL).v)

# RTL runs: the repository's RTL, or a copy with RTL_PATCH applied
rehearsal_patch = $(if $(RTL_PATCH),--patch $(RTL_PATCH))
rehearsal_rtl_out = $(REHEARSAL_OUT)/$(1)_rtl$(if $(RTL_PATCH),_$(basename $(notdir $(RTL_PATCH))))

.PHONY: test-eco-cluster test-eco-tile test-eco-cluster-rtl test-eco-tile-rtl check-eco-netlist

check-eco-netlist:
	@test -n '$(ECO_NETLIST)' || { echo "give ECO_NETLIST=NETLIST, the ECO's netlist of the level"; exit 1; }

# Reset the cluster and read JOB_V over APB
test-eco-cluster: check-script-tools check-eco-netlist
	$(PYTHON) tests/eco/eco_test.py cluster --netlist $(ECO_NETLIST) --tile-netlist $(rehearsal_tile_netlist) \
		--out $(REHEARSAL_OUT)/cluster \
		--simulate '$(call simulate_netlist,cluster_reset_tb,-f $(REHEARSAL_OUT)/cluster/files.f,+expect=$(rehearsal_expect))'

# Time a tile pass with format code 7 against E4M3 and INT8
test-eco-tile: check-script-tools check-eco-netlist
	$(PYTHON) tests/eco/eco_test.py tile --netlist $(ECO_NETLIST) --out $(REHEARSAL_OUT)/tile \
		--simulate '$(call simulate_netlist,tile_ctrl_tb,-f $(REHEARSAL_OUT)/tile/files.f,+expect=$(rehearsal_expect))'

test-eco-cluster-rtl: check-script-tools
	$(PYTHON) tests/eco/eco_test.py cluster --rtl $(rehearsal_patch) --out $(call rehearsal_rtl_out,cluster) \
		--simulate '$(call simulate,cluster_reset_tb,-f $(call rehearsal_rtl_out,cluster)/files.f,+expect=$(rehearsal_expect))'

test-eco-tile-rtl: check-script-tools
	$(PYTHON) tests/eco/eco_test.py tile --rtl $(rehearsal_patch) --out $(call rehearsal_rtl_out,tile) \
		--simulate '$(call simulate,tile_ctrl_tb,-f $(call rehearsal_rtl_out,tile)/files.f,+expect=$(rehearsal_expect))'
