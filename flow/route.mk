# Clock tree, routing and finish of both levels

FINAL_VIEWS = $(TILE)/final_views/mxu_tile.lef $(TILE)/final_views/mxu_tile_SS.lib \
	$(TILE)/final_views/mxu_tile_TT.lib $(TILE)/final_views/mxu_tile_FF.lib
KIT_GDS = $(FLOW_HOME)/platforms/asap7/gds
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef

# Each level's last stage: 9_eco where the level needs an ECO on the routed layout
TILE_FINAL ?= 9_eco
CLUSTER_FINAL ?= 9_eco

.PHONY: tile-final cluster-final final-views final-pictures

tile-final: $(TILE)/$(TILE_FINAL).gds $(FINAL_VIEWS) $(TILE)/final_views/mxu_tile.v.gz
cluster-final: $(CLUSTER)/$(CLUSTER_FINAL).gds $(CLUSTER)/final_views/mxu_cluster.lef \
	$(foreach corner,SS TT FF,$(CLUSTER)/final_views/mxu_cluster_$(corner).lib) $(CLUSTER)/final_views/mxu_cluster.v.gz
final-views: $(FINAL_VIEWS)

# Clock tree, with setup and hold repaired on the built tree
build/flow/%/6_cts.odb: build/flow/%/5_place.odb flow/cts.tcl flow/corners.tcl constraints/%_flow.sdc
	STAGE_INPUT=5_place.odb $(call layout,$*,flow/cts.tcl,build/flow/$*/6_cts.log)
	$(call layout_log_check,build/flow/$*/6_cts.log)

# Global route, repair and detailed route
build/flow/%/7_route.odb: build/flow/%/6_cts.odb flow/route.tcl flow/corners.tcl flow/reroute.tcl
	STAGE_INPUT=6_cts.odb $(call layout,$*,flow/route.tcl,build/flow/$*/7_route.log)

# Fill, checks, DEF, netlist and parasitics
build/flow/%/8_final.odb: build/flow/%/7_route.odb flow/finish.tcl flow/corners.tcl
	STAGE_INPUT=7_route.odb $(call layout,$*,flow/finish.tcl,build/flow/$*/8_final.log)

build/flow/%/8_final.def build/flow/%/8_final.v build/flow/%/8_final.spef: build/flow/%/8_final.odb
	@test -f $@

# The cluster's stages time the tile by the views of the routed tile
$(CLUSTER)/6_cts.odb $(CLUSTER)/7_route.odb $(CLUSTER)/8_final.odb: $(FINAL_VIEWS)

# Last timing fixes on the routed layout
build/flow/%/9_eco.odb: build/flow/%/8_final.odb flow/eco.tcl flow/corners.tcl flow/reroute.tcl
	STAGE_INPUT=8_final.odb $(call layout,$*,flow/eco.tcl,build/flow/$*/9_eco.log)

build/flow/%/9_eco.def build/flow/%/9_eco.v build/flow/%/9_eco.spef: build/flow/%/9_eco.odb
	@test -f $@

# GDS: the kit's cells and, at the cluster, the tile's GDS merged into the routed DEF
GDS_ARGS = --lef $(KIT_LEF)/asap7_tech_1x_201209.lef --lef $(KIT_LEF)/fakeram_256x64.lef \
	$(foreach vt,R L SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(KIT_GDS)/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/%.gds: $(TILE)/%.def flow/gds.py
	$(PYTHON) flow/gds.py $< $@ --top mxu_tile $(GDS_ARGS) > $(TILE)/$*_gds.log 2>&1 || { tail -5 $(TILE)/$*_gds.log; exit 1; }

$(CLUSTER)/%.gds: $(CLUSTER)/%.def $(TILE)/$(TILE_FINAL).gds $(TILE)/final_views/mxu_tile.lef flow/gds.py
	$(PYTHON) flow/gds.py $< $@ --top mxu_cluster $(GDS_ARGS) --lef $(TILE)/final_views/mxu_tile.lef \
		--block-gds $(TILE)/$(TILE_FINAL).gds > $(CLUSTER)/$*_gds.log 2>&1 || { tail -5 $(CLUSTER)/$*_gds.log; exit 1; }

# Tile views of the routed tile: one session for each corner
$(TILE)/final_views/mxu_tile_%.lib: $(TILE)/$(TILE_FINAL).odb $(TILE)/$(TILE_FINAL).spef flow/final_views.tcl \
		constraints/mxu_tile_views.sdc
	mkdir -p $(TILE)/final_views
	CORNER=$* STAGE_INPUT=$(TILE_FINAL) $(call layout,mxu_tile,flow/final_views.tcl,$(TILE)/final_views/$*.log)

$(TILE)/final_views/mxu_tile.lef: $(TILE)/final_views/mxu_tile_SS.lib

# Cluster views of the routed cluster, with the tile's views of the same corner
$(CLUSTER)/final_views/mxu_cluster_%.lib: $(CLUSTER)/$(CLUSTER_FINAL).odb $(CLUSTER)/$(CLUSTER_FINAL).spef \
		$(TILE)/final_views/mxu_tile_%.lib flow/final_views.tcl constraints/mxu_cluster_views.sdc
	mkdir -p $(CLUSTER)/final_views
	CORNER=$* STAGE_INPUT=$(CLUSTER_FINAL) $(call layout,mxu_cluster,flow/final_views.tcl,$(CLUSTER)/final_views/$*.log)

# The abstract gets the M9 straps under the bump pads as its supply pins, so that the chip's bumps
# have pins to land on. The script amends the file that the SS session writes, and a rerun gives the same bytes.
$(CLUSTER)/final_views/mxu_cluster.lef: $(CLUSTER)/final_views/mxu_cluster_SS.lib $(CLUSTER)/$(CLUSTER_FINAL).def \
		scripts/abstract_supply.py
	$(PYTHON) scripts/abstract_supply.py $@ --def $(CLUSTER)/$(CLUSTER_FINAL).def \
		--tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef

# Pictures of both routed levels
final-pictures: $(TILE)/$(TILE_FINAL).png $(CLUSTER)/$(CLUSTER_FINAL).png

$(TILE)/$(TILE_FINAL).png: $(TILE)/$(TILE_FINAL).def scripts/layout_picture.tcl
	LEVEL=mxu_tile STAGE=$(TILE_FINAL) QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl \
		< /dev/null > $(TILE)/$(TILE_FINAL).picture.log 2>&1

$(CLUSTER)/$(CLUSTER_FINAL).png: $(CLUSTER)/$(CLUSTER_FINAL).def scripts/layout_picture.tcl
	LEVEL=mxu_cluster STAGE=$(CLUSTER_FINAL) QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl \
		< /dev/null > $(CLUSTER)/$(CLUSTER_FINAL).picture.log 2>&1

# Hand-off views of both levels
TILE_VIEW_FILES = $(FINAL_VIEWS) $(TILE)/final_views/mxu_tile.v.gz
CLUSTER_VIEW_FILES = $(CLUSTER)/final_views/mxu_cluster.lef \
	$(foreach corner,SS TT FF,$(CLUSTER)/final_views/mxu_cluster_$(corner).lib) $(CLUSTER)/final_views/mxu_cluster.v.gz

.PHONY: handoff-views

# Compress the netlists without name or time, so that a rebuild gives the same bytes
$(TILE)/final_views/mxu_tile.v.gz: $(TILE)/$(TILE_FINAL).v
	mkdir -p $(@D)
	gzip -n -9 -c $< > $@.part && mv $@.part $@

$(CLUSTER)/final_views/mxu_cluster.v.gz: $(CLUSTER)/$(CLUSTER_FINAL).v
	mkdir -p $(@D)
	gzip -n -9 -c $< > $@.part && mv $@.part $@

# Hand-off copies of the views without the tool's header line, which names the tool that wrote them
HANDOFF_VIEWS = $(patsubst $(TILE)/final_views/%,$(TILE)/handoff/%,$(filter-out %.v.gz,$(TILE_VIEW_FILES))) \
	$(patsubst $(CLUSTER)/final_views/%,$(CLUSTER)/handoff/%,$(filter-out %.v.gz,$(CLUSTER_VIEW_FILES)))

$(TILE)/handoff/%: $(TILE)/final_views/%
	mkdir -p $(@D)
	grep -v 'generated-by: ' $< > $@

$(CLUSTER)/handoff/%: $(CLUSTER)/final_views/%
	mkdir -p $(@D)
	grep -v 'generated-by: ' $< > $@

tile-final cluster-final: $(HANDOFF_VIEWS)

# Copy the hand-off views into the repository
# Netlists stay out of the repository: make builds them, and the release record gives their checksums
handoff-views: $(HANDOFF_VIEWS)
	mkdir -p views/mxu_tile views/mxu_cluster
	cp $(filter $(TILE)/%,$(HANDOFF_VIEWS)) views/mxu_tile/
	cp $(filter $(CLUSTER)/%,$(HANDOFF_VIEWS)) views/mxu_cluster/
	@echo "handoff-views: views/mxu_tile and views/mxu_cluster written"

# The hand-off package of both levels in one folder: GDS, LEF, Liberty per corner, netlist, the
# router's parasitics, the SDC of each mode with the level's common SDC that it sources by the path
# constraints/ from the package's folder, and the cluster's scan chain order and test vectors, with
# a SHA-256 manifest. GDS and SPEF carry their dates; the release record gives date-free sums.
HANDOFF_DIR ?= build/handoff
.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(TILE)/final_views/mxu_tile.v.gz $(CLUSTER)/final_views/mxu_cluster.v.gz \
		$(TILE)/$(TILE_FINAL).gds $(TILE)/$(TILE_FINAL).spef $(CLUSTER)/$(CLUSTER_FINAL).gds \
		$(CLUSTER)/$(CLUSTER_FINAL).spef test-vectors
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/mxu_tile $(HANDOFF_DIR)/mxu_cluster $(HANDOFF_DIR)/constraints \
		$(HANDOFF_DIR)/test
	cp $(filter $(TILE)/%,$(HANDOFF_VIEWS)) $(TILE)/final_views/mxu_tile.v.gz $(HANDOFF_DIR)/mxu_tile/
	cp $(TILE)/$(TILE_FINAL).gds $(HANDOFF_DIR)/mxu_tile/mxu_tile.gds
	cp $(TILE)/$(TILE_FINAL).spef $(HANDOFF_DIR)/mxu_tile/mxu_tile.spef
	cp $(filter $(CLUSTER)/%,$(HANDOFF_VIEWS)) $(CLUSTER)/final_views/mxu_cluster.v.gz $(HANDOFF_DIR)/mxu_cluster/
	cp $(CLUSTER)/$(CLUSTER_FINAL).gds $(HANDOFF_DIR)/mxu_cluster/mxu_cluster.gds
	cp $(CLUSTER)/$(CLUSTER_FINAL).spef $(HANDOFF_DIR)/mxu_cluster/mxu_cluster.spef
	cp $(foreach level,mxu_tile mxu_cluster,$(foreach mode,func shift capture mbist,constraints/$(level)_$(mode).sdc) \
		constraints/$(level).sdc) $(HANDOFF_DIR)/constraints/
	cp $(TEST_OUT)/scan_chains.txt $(TEST_OUT)/test_vectors.txt $(TEST_OUT)/test_vectors.json $(HANDOFF_DIR)/test/
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.sha256 | LC_ALL=C sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/MANIFEST.sha256) files in $(HANDOFF_DIR)"
