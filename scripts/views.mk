# Hand-off views of both finished levels, and the whole sign-off run, for inclusion at the end of the Makefile

VIEWS := $(BUILD)/views
VIEW_WORK := $(VIEWS)/work
VIEW_ROLES := slow typical fast
VIEW_MODES := func shift

.PHONY: views views-tile views-top signoff

views: views-tile views-top

# The tile's views are the ones the top was built with
TILE_VIEW_FILES := l1_tile.lef l1_tile.v $(foreach role,$(VIEW_ROLES),l1_tile_$(role).lib)
views-tile: $(addprefix $(VIEWS)/l1_tile/,l1_tile.gds $(TILE_VIEW_FILES) $(foreach role,$(VIEW_ROLES),l1_tile_$(role).spef) \
	$(foreach mode,$(VIEW_MODES),l1_tile.$(mode).sdc))

$(VIEWS)/l1_tile/l1_tile.gds: $(TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(VIEWS)/l1_tile/,$(TILE_VIEW_FILES)): $(VIEWS)/l1_tile/%: $(TILE)/%
	@mkdir -p $(@D)
	cp $< $@

# The parasitics of each corner come from the run that wrote its timing view
$(VIEWS)/l1_tile/l1_tile_%.spef: $(TILE)/l1_tile_%.lib
	@mkdir -p $(@D)
	cp $(TILE)/l1_tile_$*.spef $@

$(VIEWS)/l1_tile/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The block's views: GDS and netlist as the flow left them, the rest from its final database, one corner a run
views-top: $(addprefix $(VIEWS)/l1_cluster/,l1_cluster.gds l1_cluster.v l1_cluster.lef \
	$(foreach role,$(VIEW_ROLES),l1_cluster_$(role).lib l1_cluster_$(role).spef) $(foreach mode,$(VIEW_MODES),l1_cluster.$(mode).sdc))

$(VIEWS)/l1_cluster/l1_cluster.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/l1_cluster/l1_cluster.v: $(TOP)/eco.odb
	@mkdir -p $(@D)
	cp $(TOP)/eco.v $@

$(VIEWS)/l1_cluster/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Constraints without the input drivers, which the timing view would otherwise count into every arc
$(VIEW_WORK)/l1_cluster.abstract.sdc: $(SDC_l1_cluster)
	@mkdir -p $(@D)
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } { if (!/\\$$/) skip = 0 }' $< > $@

$(VIEWS)/l1_cluster/l1_cluster_%.lib $(VIEWS)/l1_cluster/l1_cluster_%.spef: $(TOP)/eco.odb $(TILE)/l1_tile_%.lib \
		$(VIEW_WORK)/l1_cluster.abstract.sdc flow/common/setup.tcl flow/l1_cluster/settings.tcl flow/l1_cluster/abstract.tcl
	@mkdir -p $(VIEWS)/l1_cluster $(VIEW_WORK)/reports
	@echo "l1_cluster: views ($*)"
	@cd $(VIEW_WORK) && DESIGN=l1_cluster RESULTS_DIR=$(abspath $(VIEWS)/l1_cluster) REPORTS_DIR=$(abspath $(VIEW_WORK)/reports) \
	  STAGE_INPUT=$(abspath $(TOP)/eco.odb) SDC_FILE=$(abspath $(VIEW_WORK)/l1_cluster.abstract.sdc) \
	  CORNERS=$(view_corner_$*) CORNER_ROLE=$* LIB_FILES="$(call corner_libs,$(view_corner_$*))" \
	  MACRO_LIBS="$(SRAM_LIB) $(abspath $(TILE)/l1_tile_$*.lib)" \
	  $(PNR_RUN) $(FLOW_DIR)/l1_cluster/abstract.tcl > l1_cluster_$*.log 2>&1 || { tail -30 l1_cluster_$*.log; exit 1; }

$(VIEWS)/l1_cluster/l1_cluster.lef: $(VIEWS)/l1_cluster/l1_cluster_slow.lib
	@test -s $@ || { echo "$@: the slow corner's run wrote no abstract"; exit 1; }

# Both levels from their sources to GDS and views, with the rule check and the top's grid drop run, then
# sign-off of each level and the project's own checks, the flat ones on the final netlists and extracted
# parasitics. The build stops at its first fault; the three judgements all run, and the target fails if
# any of them does.
# The checks are started through CHECKS_MAKE, because make -n runs every line that names MAKE itself, and
# the checks' own loop would then overwrite their reports.
SIGNOFF_FAILED := $(BUILD)/signoff-failed.txt
CHECKS_MAKE = $(MAKE)

SIGNOFF_JOBS ?= 8

signoff:
	$(MAKE) tile top views check-rules top-grid-drop
	@rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/l1_tile.toml -j $(SIGNOFF_JOBS) || echo l1_tile >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/l1_cluster.toml -j $(SIGNOFF_JOBS) || echo l1_cluster >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) checks FLAT_TILE_SPEF=$(TILE)/l1_tile_slow.spef FLAT_TOP_SPEF=$(TOP)/eco.spef \
	  FLAT_TILE_NETLIST=$(TILE)/l1_tile.v FLAT_TOP_NETLIST=$(TOP)/eco.v || echo checks >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: no level and no check failed"
