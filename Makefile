# MXU cluster build

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# RTL files of each level, from the design descriptions when they exist
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
RTL_ALL = rtl/mxu_pkg.sv $(filter-out rtl/mxu_pkg.sv,$(wildcard rtl/*.sv))
TILE_RTL = $(or $(call design_files,designs/mxu_tile.json),$(RTL_ALL))
CLUSTER_RTL = $(or $(call design_files,design.json),$(RTL_ALL))

TILE = build/flow/mxu_tile
CLUSTER = build/flow/mxu_cluster
VIEWS = $(TILE)/views/mxu_tile.lef $(TILE)/views/mxu_tile_SS.lib $(TILE)/views/mxu_tile_TT.lib $(TILE)/views/mxu_tile_FF.lib

.PHONY: tile cluster synth floorplan place views pictures equivalence check-floorplan early early-tile early-cluster ci-flow clean-flow
.DELETE_ON_ERROR:
.SECONDARY:

tile: $(TILE)/5_place.odb
cluster: $(CLUSTER)/5_place.odb
views: $(VIEWS)

# Synthesis
$(TILE)/1_synth.v: $(TILE_RTL) tools/synth.tcl flow/kit.tcl constraints/mxu_tile.sdc constraints/mxu_tile_flow.sdc
	mkdir -p $(TILE)
	$(call synthesize,mxu_tile,$(TILE),constraints/mxu_tile_flow.sdc,,$(TILE_RTL))
	$(PYTHON) scripts/cell_report.py $@ --depth 2 | tee $(TILE)/synth_report.txt

$(CLUSTER)/1_synth.v: $(CLUSTER_RTL) tools/synth.tcl flow/kit.tcl constraints/mxu_cluster.sdc constraints/mxu_cluster_flow.sdc \
		flow/id_cells.py
	mkdir -p $(CLUSTER)
	$(call synthesize,mxu_cluster,$(CLUSTER),constraints/mxu_cluster_flow.sdc,mxu_tile mxu_id_cell,$(CLUSTER_RTL))
	$(PYTHON) flow/id_cells.py $@
	$(PYTHON) scripts/cell_report.py $@ | tee $(CLUSTER)/synth_report.txt

# Floorplan: the generator writes outline, macro and pin commands, the router runs them
build/flow/%/2_floorplan.odb: build/flow/%/1_synth.v flow/floorplan.py flow/floorplan.tcl
	LEVEL=$* openroad -python -exit flow/floorplan.py > build/flow/$*/floorplan_generator.log 2>&1 || \
		{ tail -5 build/flow/$*/floorplan_generator.log; exit 1; }
	$(call layout,$*,flow/floorplan.tcl,build/flow/$*/2_floorplan.log)

$(CLUSTER)/2_floorplan.odb: $(VIEWS)

# Power grid
build/flow/%/3_power.odb: build/flow/%/2_floorplan.odb flow/power.tcl flow/load.tcl flow/power_%.tcl
	STAGE_INPUT=2_floorplan.odb $(call layout,$*,flow/power.tcl,build/flow/$*/3_power.log)

# Scan flop swap
build/flow/%/4_scan.odb: build/flow/%/3_power.odb flow/scan_swap.tcl flow/load.tcl
	STAGE_INPUT=3_power.odb $(call layout,$*,flow/scan_swap.tcl,build/flow/$*/4_scan.log)

# Placement, scan stitching and repair
build/flow/%/5_place.odb: build/flow/%/4_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/long_links.tcl flow/spares.tcl flow/load.tcl \
		constraints/%_flow.sdc
	STAGE_INPUT=4_scan.odb $(call layout,$*,flow/place.tcl,build/flow/$*/5_place.log)
	$(call layout_log_check,build/flow/$*/5_place.log)
	$(PYTHON) scripts/cell_report.py build/flow/$*/5_place.v --max-slvt 32 | tee build/flow/$*/place_report.txt

# Tile abstract: one session for each corner
$(TILE)/views/mxu_tile_%.lib: $(TILE)/5_place.odb flow/views.tcl constraints/mxu_tile_views.sdc
	mkdir -p $(TILE)/views
	CORNER=$* STAGE_INPUT=5_place.odb $(call layout,mxu_tile,flow/views.tcl,$(TILE)/views/$*.log)

$(TILE)/views/mxu_tile.lef: $(TILE)/views/mxu_tile_SS.lib

build/flow/%/5_place.def build/flow/%/5_place.v: build/flow/%/5_place.odb
	@test -f $@

# Equivalence of the placed tile, scan chains stitched, with its RTL
equivalence: $(TILE)/5_place.v
	$(call equivalence,mxu_tile,$(TILE)/5_place.v,$(TILE)/stages,$(TILE)/equivalence,$(TILE_RTL))

# Floorplan and scan targets of both placed levels
check-floorplan: $(TILE)/5_place.def $(CLUSTER)/5_place.def
	$(PYTHON) scripts/check_floorplan.py mxu_tile $(TILE)/5_place.def
	$(PYTHON) scripts/check_floorplan.py mxu_cluster $(CLUSTER)/5_place.def --tile-def $(TILE)/5_place.def

# Spare and identification cells of both final levels, and what they cost
SPARE_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
	asap7sc7p5t_28_SL_1x_220121a fakeram_256x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)
SPARE_LIBS = $(foreach lib,AO_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122 OA_RVT_TT_nldm_211120 \
	SIMPLE_RVT_TT_nldm_211120,--lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib).lib.gz)
.PHONY: spare-cost
spare-cost:
	mkdir -p build/scripts/spares
	$(PYTHON) scripts/spare_cost.py $(TILE)/$(TILE_FINAL).def --level mxu_tile $(SPARE_LEFS) $(SPARE_LIBS) \
		--json build/scripts/spares/mxu_tile.json
	$(PYTHON) scripts/spare_cost.py $(CLUSTER)/$(CLUSTER_FINAL).def --level mxu_cluster $(SPARE_LEFS) $(SPARE_LIBS) \
		--lef $(TILE)/final_views/mxu_tile.lef --json build/scripts/spares/mxu_cluster.json

# Constraints and taps of both levels by the sign-off command, before routing
SIGNOFF_JOBS ?= $(THREADS)
early: early-tile early-cluster

early-tile: $(TILE)/5_place.def
	signoff run signoff/mxu_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE)/5_place.def

early-cluster: $(CLUSTER)/5_place.def
	signoff run signoff/mxu_cluster.toml -j $(SIGNOFF_JOBS) -D tile_views=$(TILE)/views --early $(CLUSTER)/5_place.def

# The layout part of CI: both levels placed, the tile proved against its RTL, both levels checked
ci-flow: equivalence check-floorplan early

# Pictures of both placed levels
build/flow/%.png: scripts/layout_picture.tcl
	LEVEL=$(notdir $*) QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl \
		< /dev/null > build/flow/$*.picture.log 2>&1

$(TILE)/mxu_tile.png: $(TILE)/5_place.def
$(CLUSTER)/mxu_cluster.png: $(CLUSTER)/5_place.def

pictures: $(TILE)/mxu_tile.png $(CLUSTER)/mxu_cluster.png

floorplan: $(TILE)/2_floorplan.odb
synth: $(TILE)/1_synth.v $(CLUSTER)/1_synth.v
place: $(TILE)/5_place.odb $(CLUSTER)/5_place.odb

clean-flow:
	rm -rf build/flow
-include flow/route.mk
-include tests/tests.mk
-include scripts/scripts.mk
-include flow/logic_eco.mk
-include tests/eco/eco.mk

# Every level to GDS, the sign-off command at each level, the tile first, since the cluster's levels
# check reads the tile's passed run, then the own checks and the production tests on the final
# databases; each part runs even when one before it fails. SIGNOFF_ARGS takes further options of the
# sign-off command, such as --record.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: tile-final cluster-final
	@failed=""; \
	signoff run signoff/mxu_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed mxu_tile"; \
	signoff run signoff/mxu_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed mxu_cluster"; \
	$(MAKE) --no-print-directory own-checks SCRIPTS_STAGE=$(TILE_FINAL) TILE_VIEWS=$(TILE)/final_views \
		CLUSTER_NETLIST=$(CLUSTER)/$(CLUSTER_FINAL).v CLUSTER_DB=$(CLUSTER)/$(CLUSTER_FINAL).odb \
		CLUSTER_DEF=$(CLUSTER)/$(CLUSTER_FINAL).def || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory test-netlist || failed="$$failed test-netlist"; \
	echo "signoff failed:$${failed:- none}"; \
	test -z "$$failed"

# Release record: checksums of the GDS, DEF, netlists, views and parasitics that the release runs
# read and wrote, from their reports (RELEASE_RUNS lists LEVEL=RUN_DIR pairs); release-check compares
# a rebuild and its sign-off runs with the committed record.
RELEASE_RECORD ?= runs/release_1.2.csv
RELEASE_RUNS ?=
.PHONY: release-record release-check
release-record:
	@test -n "$(RELEASE_RUNS)" || { echo "release-record: give RELEASE_RUNS=LEVEL=RUN_DIR ..."; exit 1; }
	python3 scripts/release_record.py write $(RELEASE_RECORD) $(RELEASE_RUNS)
release-check:
	@test -n "$(RELEASE_RUNS)" || { echo "release-check: give RELEASE_RUNS=LEVEL=RUN_DIR ..."; exit 1; }
	python3 scripts/release_record.py check $(RELEASE_RECORD) $(RELEASE_RUNS)
