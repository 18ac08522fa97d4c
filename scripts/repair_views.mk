# Release 1.4: hand-off views of the repaired tile and block and the project's own checks on them, for inclusion
# after scripts/repair.mk

# Hand-off views of both levels, made as those of release 1.0 (scripts/views.mk)
REPAIR_VIEWS := $(REPAIR)/views
RP_TILE := $(REPAIR_VIEWS)/l1_tile
RP_TOP := $(REPAIR_VIEWS)/l1_cluster
RP_WORK := $(REPAIR_VIEWS)/work

.PHONY: repair-views

repair-views: $(addprefix $(RP_TILE)/,l1_tile.gds $(TILE_VIEW_FILES) $(foreach role,$(VIEW_ROLES),l1_tile_$(role).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),l1_tile.$(mode).$(role).sdc)) l1_tile.rules.txt) \
	$(addprefix $(RP_TOP)/,l1_cluster.gds l1_cluster.v l1_cluster.lef \
	$(foreach role,$(VIEW_ROLES),l1_cluster_$(role).lib l1_cluster_$(role).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),l1_cluster.$(mode).$(role).sdc)) l1_cluster.rules.txt)

$(RP_TILE)/l1_tile.gds: $(REPAIR_TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(RP_TILE)/,$(TILE_VIEW_FILES)): $(RP_TILE)/%: $(REPAIR_TILE)/%
	@mkdir -p $(@D)
	cp $< $@

$(RP_TILE)/l1_tile.rules.txt: $(REPAIR_TILE)/final.def $(RULES)
	@mkdir -p $(@D)
	python3 scripts/check_rules.py --level l1_tile --def $< --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  --rules $(RULES) --report $@ > /dev/null

$(RP_TOP)/l1_cluster.gds: $(REPAIR_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(RP_TOP)/l1_cluster.v: $(REPAIR_TOP)/repair.v
	@mkdir -p $(@D)
	cp $< $@

$(RP_TOP)/l1_cluster.rules.txt: $(REPAIR_TOP)/final.def $(REPAIR_TILE)/l1_tile.lef $(RULES)
	@mkdir -p $(@D)
	python3 scripts/check_rules.py --level l1_cluster --def $< --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  $(REPAIR_TILE)/l1_tile.lef --rules $(RULES) --report $@ > /dev/null

$(RP_TOP)/l1_cluster_%.lib: $(REPAIR_TOP)/repair.odb $(REPAIR_TILE)/l1_tile_%.lib \
		$(VIEW_WORK)/l1_cluster.abstract.sdc flow/common/setup.tcl flow/l1_cluster/settings.tcl flow/l1_cluster/abstract.tcl
	@mkdir -p $(RP_TOP) $(RP_WORK)/reports
	@echo "l1_cluster (release 1.4): views ($*)"
	@cd $(RP_WORK) && DESIGN=l1_cluster RESULTS_DIR=$(abspath $(RP_TOP)) REPORTS_DIR=$(abspath $(RP_WORK)/reports) \
	  STAGE_INPUT=$(abspath $(REPAIR_TOP)/repair.odb) SDC_FILE=$(abspath $(VIEW_WORK)/l1_cluster.abstract.sdc) \
	  CORNERS=$(view_corner_$*) CORNER_ROLE=$* LIB_FILES="$(call corner_libs,$(view_corner_$*))" \
	  MACRO_LIBS="$(SRAM_LIB) $(abspath $(REPAIR_TILE)/l1_tile_$*.lib)" \
	  $(PNR_RUN) $(FLOW_DIR)/l1_cluster/abstract.tcl > l1_cluster_$*.log 2>&1 || { tail -30 l1_cluster_$*.log; exit 1; }

$(RP_TOP)/l1_cluster.lef: $(RP_TOP)/l1_cluster_slow.lib
	@test -s $@ || { echo "$@: the slow corner's run wrote no abstract"; exit 1; }

# Parasitics of the hand-off, extracted from each final DEF as those of release 1.0
$(RP_WORK)/l1_tile.spef: $(REPAIR_TILE)/final.def scripts/extract.tcl
	@mkdir -p $(@D)
	LEFS="$(call handoff_lefs,l1_tile)" DEF=$< VIA_OHMS="$(VIA_OHMS)" RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@ \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit scripts/extract.tcl > $(RP_WORK)/l1_tile.extract.log 2>&1 \
	  || { tail -20 $(RP_WORK)/l1_tile.extract.log; exit 1; }

$(RP_WORK)/l1_cluster.spef: $(REPAIR_TOP)/final.def $(REPAIR_TILE)/l1_tile.lef scripts/extract.tcl
	@mkdir -p $(@D)
	LEFS="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(abspath $(REPAIR_TILE)/l1_tile.lef)" DEF=$< VIA_OHMS="$(VIA_OHMS)" \
	  RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@ \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit scripts/extract.tcl > $(RP_WORK)/l1_cluster.extract.log 2>&1 \
	  || { tail -20 $(RP_WORK)/l1_cluster.extract.log; exit 1; }

$(RP_TILE)/l1_tile_%.spef: $(RP_WORK)/l1_tile.spef
	@mkdir -p $(@D)
	cp $< $@

$(RP_TOP)/l1_cluster_%.spef: $(RP_WORK)/l1_cluster.spef
	@mkdir -p $(@D)
	cp $< $@

# Plain SDC of each level, mode and corner, resolved against the new clock trees
repair_libs = $(call corner_libs,$(view_corner_$(2))) $(SRAM_LIB) $(if $(filter l1_cluster,$(1)),$(abspath $(REPAIR_TILE)/l1_tile_$(2).lib))

define repair_sdc_rule
$(REPAIR_VIEWS)/$(1)/$(1).$(2).$(3).sdc: $(REPAIR_VIEWS)/$(1)/$(1).v $(REPAIR_VIEWS)/$(1)/$(1)_$(3).spef \
		constraints/$(1).$(2).sdc scripts/handoff_sdc.tcl $(if $(filter l1_cluster,$(1)),$(REPAIR_TILE)/l1_tile_$(3).lib)
	@mkdir -p $(RP_WORK)
	LIBS="$(call repair_libs,$(1),$(3))" NETLIST=$(REPAIR_VIEWS)/$(1)/$(1).v DESIGN=$(1) \
	  SPEF=$(REPAIR_VIEWS)/$(1)/$(1)_$(3).spef MODE=$(2) CORNER=$(view_corner_$(3)) SDC=constraints/$(1).$(2).sdc \
	  WORK=$(RP_WORK) OUT=$$@ \
	  sta -no_splash -exit scripts/handoff_sdc.tcl > $(RP_WORK)/$(1).$(2).$(3).sdc.log 2>&1 \
	  || { grep -v '^Warning' $(RP_WORK)/$(1).$(2).$(3).sdc.log | tail -20; exit 1; }
endef
$(foreach level,l1_tile l1_cluster,$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),\
	$(eval $(call repair_sdc_rule,$(level),$(mode),$(role))))))

# The project's own checks on both levels of release 1.4, as on those of release 1.3: flat timing and clock levels
# on the hand-off netlists and parasitics, scan shift, the threshold voltage mix, the three rules, the grid drop, the
# abstract against the reserved tracks, the hand-off constraints against the sign-off runs, and the endpoints near
# their limit before and after
REPAIR_CHECKS := $(REPAIR)/checks
REPAIR_CHECK_TARGETS := flat-timing clock-levels scan-shift vt-mix

.PHONY: repair-checks repair-check-rules repair-grid-drop repair-check-abstract repair-check-handoff repair-near-limit \
	near-limit-bad

# The tile's change moves no flip-flop, so its chains are those of release 1.3
$(REPAIR_TILE)/scan_chains.txt: $(GATED_TILE)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Release 1.4 keeps the SLVT share of each level at most that of release 1.1 (tile 13.7%, block 16.7%)
REPAIR_VT_MIX_BOUNDS := --tile-limit 13.7 --block-limit 16.7

repair-checks: $(REPAIR_TILE)/scan_chains.txt $(REPAIR_TOP)/scan_chains.txt
	$(MAKE) --no-print-directory checks CHECKS=$(REPAIR_CHECKS) CHECK_TILE=$(REPAIR_TILE) CHECK_TOP=$(REPAIR_TOP) \
	  CHECK_TARGETS="$(REPAIR_CHECK_TARGETS)" FLAT_TILE_SPEF=$(RP_TILE)/l1_tile_slow.spef \
	  FLAT_TOP_SPEF=$(RP_TOP)/l1_cluster_slow.spef FLAT_TILE_NETLIST=$(RP_TILE)/l1_tile.v FLAT_TOP_NETLIST=$(RP_TOP)/l1_cluster.v \
	  SCAN_TILE_NETLIST=$(RP_TILE)/l1_tile.v SCAN_TOP_NETLIST=$(REPAIR_TOP)/repair.v VT_MIX_BOUNDS="$(REPAIR_VT_MIX_BOUNDS)"

repair-check-rules: $(REPAIR_TILE)/final.def $(REPAIR_TOP)/final.def $(REPAIR_TILE)/l1_tile.lef $(RULES)
	python3 scripts/check_rules.py --level l1_tile --def $(REPAIR_TILE)/final.def --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  --rules $(RULES) --report $(REPAIR_TILE)/rules_report.txt
	python3 scripts/check_rules.py --level l1_cluster --def $(REPAIR_TOP)/final.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(REPAIR_TILE)/l1_tile.lef --rules $(RULES) --report $(REPAIR_TOP)/rules_report.txt

repair-grid-drop: $(REPAIR_TOP)/grid_drop.log
$(REPAIR_TOP)/grid_drop.log: export GRID_SOURCES := $(abspath $(TOP)/grid_sources.toml)
$(REPAIR_TOP)/grid_drop.log: $(REPAIR_TOP)/repair.odb $(TOP)/grid_sources.toml $(REPAIR_TILE_VIEWS) \
		flow/l1_cluster/grid_drop.tcl flow/l1_cluster/settings.tcl
	@cd $(REPAIR_TOP) && DESIGN=l1_cluster RESULTS_DIR=$(abspath $(REPAIR_TOP)) REPORTS_DIR=$(abspath $(REPAIR_TOP)/reports) \
	  STAGE_INPUT=$(abspath $<) SDC_FILE=$(abspath $(SDC_l1_cluster)) LIB_FILES="$(call corner_libs,SS)" \
	  MACRO_LIBS="$(call MACRO_LIBS_repair_top,SS)" $(PNR_RUN) $(FLOW_DIR)/l1_cluster/grid_drop.tcl > grid_drop.log 2>&1 \
	  || { tail -20 grid_drop.log; exit 1; }
	@grep "grid drop" $@

repair-check-abstract: $(RP_TOP)/l1_cluster.lef $(RULES)
	python3 scripts/check_abstract.py --lef $< --tech $(TECH_LEF) --rules $(RULES)

# check_handoff.py finds each level's run under its name
REPAIR_HANDOFF := $(REPAIR_CHECKS)/handoff
REPAIR_HANDOFF_CASES := $(foreach level,l1_tile l1_cluster,$(foreach mode,$(VIEW_MODES),$(foreach role,slow fast,$(level).$(mode).$(role))))

define repair_handoff_timing_rule
$(REPAIR_HANDOFF)/$(1).txt: repair-views
	@mkdir -p $$(@D)
	LIBS="$(call repair_libs,$(call handoff_field,$(1),1),$(call handoff_field,$(1),3))" \
	  NETLIST=$(REPAIR_VIEWS)/$(call handoff_field,$(1),1)/$(call handoff_field,$(1),1).v DESIGN=$(call handoff_field,$(1),1) \
	  SPEF=$(REPAIR_VIEWS)/$(call handoff_field,$(1),1)/$(call handoff_field,$(1),1)_$(call handoff_field,$(1),3).spef \
	  SDC=$(REPAIR_VIEWS)/$(call handoff_field,$(1),1)/$(1).sdc OUT=$$@ \
	  sta -no_splash -exit scripts/handoff_timing.tcl > $(REPAIR_HANDOFF)/$(1).log 2>&1 \
	  || { rm -f $$@; grep -v '^Warning' $(REPAIR_HANDOFF)/$(1).log | tail -5; exit 1; }
endef
$(foreach case,$(REPAIR_HANDOFF_CASES),$(eval $(call repair_handoff_timing_rule,$(case))))

repair-check-handoff: $(foreach case,$(REPAIR_HANDOFF_CASES),$(REPAIR_HANDOFF)/$(case).txt)
	@mkdir -p $(REPAIR)/signoff_runs
	ln -sfn $(abspath $(BUILD)/signoff/l1_tile_repair) $(REPAIR)/signoff_runs/l1_tile
	ln -sfn $(abspath $(BUILD)/signoff/l1_cluster_repair) $(REPAIR)/signoff_runs/l1_cluster
	python3 scripts/check_handoff.py --signoff $(REPAIR)/signoff_runs --results $(REPAIR_HANDOFF) \
	  --cases $(REPAIR_HANDOFF_CASES) --report $(REPAIR_HANDOFF)/summary.txt

# Endpoints within 10 ps of their limit, functional mode, setup at SS and hold at FF, on the hand-off views of
# release 1.3 and of release 1.4
REPAIR_NEAR_LIMIT := $(REPAIR_CHECKS)/near_limit
repair_near_views = $(if $(filter before,$(1)),$(GATED_VIEWS),$(REPAIR_VIEWS))
repair_near_tile_lib = $(if $(filter before,$(1)),$(GATED_TILE),$(REPAIR_TILE))/l1_tile_$(2).lib

define repair_near_limit_rule
$(REPAIR_NEAR_LIMIT)/$(1).$(2).$(3).txt: scripts/near_limit.tcl
	@mkdir -p $$(@D)
	LIBS="$(call corner_libs,$(view_corner_$(3))) $(SRAM_LIB) $(if $(filter l1_cluster,$(2)),$(abspath $(call repair_near_tile_lib,$(1),$(3))))" \
	  NETLIST=$(call repair_near_views,$(1))/$(2)/$(2).v DESIGN=$(2) SPEF=$(call repair_near_views,$(1))/$(2)/$(2)_$(3).spef \
	  SDC=$(call repair_near_views,$(1))/$(2)/$(2).func.$(3).sdc CHECK=$(if $(filter slow,$(3)),max,min) NEAR=10 OUT=$$@ \
	  sta -no_splash -exit scripts/near_limit.tcl > $(REPAIR_NEAR_LIMIT)/$(1).$(2).$(3).log 2>&1 \
	  || { rm -f $$@; grep -v '^Warning' $(REPAIR_NEAR_LIMIT)/$(1).$(2).$(3).log | tail -5; exit 1; }
endef
$(foreach when,before after,$(foreach level,l1_tile l1_cluster,$(foreach role,slow fast,\
	$(eval $(call repair_near_limit_rule,$(when),$(level),$(role))))))

repair-near-limit: $(foreach when,before after,$(foreach level,l1_tile l1_cluster,$(foreach role,slow fast,\
	$(REPAIR_NEAR_LIMIT)/$(when).$(level).$(role).txt)))
	@cat $^

