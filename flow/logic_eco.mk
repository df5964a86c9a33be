# Logic ECO of a routed level on its spare cells

# ECO_PATCH names a patch of the RTL, made from the repository's root (patch -p1). Each run starts from
# the released layout of the level again: the ECO stage's 9_eco of each level.
ECO_PATCH ?=
ECO_TILE = build/eco/mxu_tile
ECO_CLUSTER = build/eco/mxu_cluster
ECO_TILE_RELEASE = $(addprefix $(TILE)/$(TILE_FINAL).,odb def v spef gds)
ECO_CLUSTER_RELEASE = $(addprefix $(CLUSTER)/$(CLUSTER_FINAL).,odb def v spef gds) $(FINAL_VIEWS) $(TILE)/$(TILE_FINAL).gds

.PHONY: eco-tile eco-cluster

# Check the inputs, then copy and patch the RTL: $(call eco_start,FOLDER,RELEASED FILES)
# The released layout is made once by make signoff and never rebuilt here.
define eco_start
	@test -n "$(ECO_PATCH)" || { echo "logic ECO: give ECO_PATCH=<patch of the RTL>"; exit 1; }
	@test -f "$(ECO_PATCH)" || { echo "logic ECO: no patch $(ECO_PATCH)"; exit 1; }
	@for file in $(2); do \
		test -f $$file || { echo "logic ECO: released file $$file is missing; make signoff builds it"; exit 1; }; \
	done
	@case "$$(realpath $(ECO_PATCH))" in "$$(realpath -m $(1))"/*) echo "logic ECO: keep the patch out of $(1)"; exit 1;; esac
	rm -rf $(1) && mkdir -p $(1)/views
	date +%s > $(1)/started
	cp -r rtl $(1)/rtl
	patch -p1 --batch --forward -d $(1) < $(ECO_PATCH)
endef

# Route the moves, check the result against the changed RTL, and write GDS, views and the report
# $(call eco_finish,LEVEL,FOLDER,RELEASED STAGE,RELEASED FOLDER,GDS OPTIONS,LIBERTY OPTIONS)
define eco_finish
	ECO_DIR=$(2) STAGE_INPUT=$(3).odb $(call layout,$(1),flow/logic_eco.tcl,$(2)/logic_eco.log)
	$(PYTHON) scripts/logic_eco.py check --level $(1) --synth $(2)/1_synth.v --netlist $(2)/$(1).v \
		--released-def $(4)/$(3).def --def $(2)/$(1).def --rerouted $(2)/eco_rerouted.txt \
		--changes $(2)/eco_changes.txt --plan $(2)/eco_plan.json $(6) > $(2)/eco_check.txt 2>&1; \
		status=$$?; cat $(2)/eco_check.txt; exit $$status
	$(PYTHON) flow/gds.py $(2)/$(1).def $(2)/$(1).gds --top $(1) $(GDS_ARGS) $(5) > $(2)/gds.log 2>&1 || \
		{ tail -5 $(2)/gds.log; exit 1; }
	for corner in SS TT FF; do \
		CORNER=$$corner ECO_DIR=$(2) $(call layout,$(1),flow/logic_eco_views.tcl,$(2)/views/$$corner.log) || exit 1; \
	done
endef

eco-tile:
	$(call eco_start,$(ECO_TILE),$(ECO_TILE_RELEASE))
	files=$$($(PYTHON) scripts/logic_eco.py design --design designs/mxu_tile.json --out $(ECO_TILE)) && \
		$(call synthesize,mxu_tile,$(ECO_TILE),constraints/mxu_tile_flow.sdc,,$$files)
	$(PYTHON) scripts/logic_eco.py plan --level mxu_tile --synth $(ECO_TILE)/1_synth.v \
		--netlist $(TILE)/$(TILE_FINAL).v --def $(TILE)/$(TILE_FINAL).def --out $(ECO_TILE) > $(ECO_TILE)/eco_plan.log 2>&1; \
		status=$$?; cat $(ECO_TILE)/eco_plan.log; exit $$status
	$(call eco_finish,mxu_tile,$(ECO_TILE),$(TILE_FINAL),$(TILE),,)
	$(PYTHON) scripts/logic_eco.py report --out $(ECO_TILE) --patch $(ECO_PATCH) --started $$(cat $(ECO_TILE)/started) \
		--extra $(ECO_TILE)/eco_timing.txt $(ECO_TILE)/eco_check.txt

eco-cluster:
	$(call eco_start,$(ECO_CLUSTER),$(ECO_CLUSTER_RELEASE))
	files=$$($(PYTHON) scripts/logic_eco.py design --design design.json --out $(ECO_CLUSTER)) && \
		$(call synthesize,mxu_cluster,$(ECO_CLUSTER),constraints/mxu_cluster_flow.sdc,mxu_tile mxu_id_cell,$$files)
	$(PYTHON) flow/id_cells.py $(ECO_CLUSTER)/1_synth.v
	$(PYTHON) scripts/logic_eco.py plan --level mxu_cluster --synth $(ECO_CLUSTER)/1_synth.v \
		--netlist $(CLUSTER)/$(CLUSTER_FINAL).v --def $(CLUSTER)/$(CLUSTER_FINAL).def \
		--lib $(TILE)/final_views/mxu_tile_SS.lib --lef $(TILE)/final_views/mxu_tile.lef \
		--out $(ECO_CLUSTER) > $(ECO_CLUSTER)/eco_plan.log 2>&1; status=$$?; cat $(ECO_CLUSTER)/eco_plan.log; exit $$status
	$(call eco_finish,mxu_cluster,$(ECO_CLUSTER),$(CLUSTER_FINAL),$(CLUSTER),\
		--lef $(TILE)/final_views/mxu_tile.lef --block-gds $(TILE)/$(TILE_FINAL).gds,--lib $(TILE)/final_views/mxu_tile_SS.lib)
	$(PYTHON) scripts/abstract_supply.py $(ECO_CLUSTER)/views/mxu_cluster.lef --def $(ECO_CLUSTER)/mxu_cluster.def \
		--tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef
	$(PYTHON) scripts/logic_eco.py report --out $(ECO_CLUSTER) --patch $(ECO_PATCH) --started $$(cat $(ECO_CLUSTER)/started) \
		--extra $(ECO_CLUSTER)/eco_timing.txt $(ECO_CLUSTER)/eco_check.txt
