# Release 1.2: power recovery on the routed tile of release 1.0 and on the changed block of release 1.1 with the
# recovered tile, in a build folder of their own, for inclusion at the end of the Makefile

RECOVER := $(BUILD)/recover
RECOVER_TILE := $(RECOVER)/l1_tile
RECOVER_TOP := $(RECOVER)/l1_cluster

# The recovery is timed at every corner of sign-off, so that no worst slack falls
RECOVER_CORNERS := SS TT FF

# Macro views of a recovered level: the tile's are those of the recovered tile
MACRO_LIBS_recover_top = $(SRAM_LIB) $(abspath $(RECOVER_TILE)/l1_tile_$(call corner_role,$(1)).lib)
recover_macro_libs = $(if $(filter l1_cluster,$(1)),$(call MACRO_LIBS_recover_top,$(2)),$(call macro_libs,$(1),$(2)))

# The recovery stage: $(1) level, $(2) its folder, $(3) start database, $(4) script under flow/, $(5) the start's
# hand-off parasitics
define run_recover
	@mkdir -p $(2)/reports
	@echo "$(1): $(4) ($(RECOVER_CORNERS))"
	@cd $(2) && DESIGN=$(1) RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2)/reports) \
	  STAGE_INPUT=$(abspath $(3)) SDC_FILE=$(abspath $(SDC_$(1))) RULES_TCL=$(abspath $(RULES)) \
	  RECOVER_SPEF=$(abspath $(5)) CORNERS="$(RECOVER_CORNERS)" CORNER_ROLE=slow LIB_FILES="$(call corner_libs,SS)" \
	  MACRO_LIBS="$(call recover_macro_libs,$(1),SS)" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  $(foreach corner,$(RECOVER_CORNERS),LIB_FILES_$(corner)="$(call corner_libs,$(corner))" \
	    MACRO_LIBS_$(corner)="$(call recover_macro_libs,$(1),$(corner))") \
	  $(PNR_RUN) $(FLOW_DIR)/$(4).tcl > $(notdir $(4)).log 2>&1 || { tail -30 $(notdir $(4)).log; exit 1; }
endef

.PHONY: recover recover-tile recover-top

recover: recover-tile recover-top

# The tile
RECOVER_TILE_VIEWS := $(RECOVER_TILE)/l1_tile.lef $(foreach role,$(VIEW_ROLES),$(RECOVER_TILE)/l1_tile_$(role).lib)
recover-tile: $(RECOVER_TILE)/final.def $(RECOVER_TILE)/final.gds $(RECOVER_TILE_VIEWS)

$(RECOVER_TILE)/recover.odb $(RECOVER_TILE)/recover.def $(RECOVER_TILE)/recover.v &: $(TILE)/eco.odb $(VIEWS)/l1_tile/l1_tile_slow.spef \
		$(call stamp,$(TILE_COMMON) flow/common/clock.tcl flow/common/eco.tcl flow/common/recover.tcl \
		flow/l1_tile/recover.tcl) $(RULES)
	$(call run_recover,l1_tile,$(RECOVER_TILE),$<,l1_tile/recover,$(VIEWS)/l1_tile/l1_tile_slow.spef)

$(RECOVER_TILE)/final.def: $(RECOVER_TILE)/recover.def
	cp $< $@

$(RECOVER_TILE)/final.gds: $(RECOVER_TILE)/final.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)" \
	  -rd in_def=$< -rd cells="$(SC_GDS)" -rd top=l1_tile -rd allow_empty='fakeram7_.*' -rd out=$@ \
	  > $(RECOVER_TILE)/gds.log 2>&1 || { tail -20 $(RECOVER_TILE)/gds.log; exit 1; }

# Views of the recovered tile, one corner a run, as those of release 1.0
RECOVER_TILE_VIEW_INPUTS = $(RECOVER_TILE)/recover.odb $(TILE)/abstract.sdc \
	$(call stamp,$(TILE_COMMON) flow/l1_tile/abstract.tcl)
define recover_tile_view
	@echo "l1_tile (release 1.2): views ($(1))"
	@cd $(RECOVER_TILE) && DESIGN=l1_tile RESULTS_DIR=$(abspath $(RECOVER_TILE)) REPORTS_DIR=$(abspath $(RECOVER_TILE)/reports) \
	  STAGE_INPUT=$(abspath $(RECOVER_TILE)/recover.odb) SDC_FILE=$(abspath $(TILE)/abstract.sdc) \
	  CORNERS=$(1) CORNER_ROLE=$(call corner_role,$(1)) LIB_FILES="$(call corner_libs,$(1))" \
	  MACRO_LIBS="$(call macro_libs,l1_tile,$(1))" MACRO_LEFS="$(MACRO_LEFS_l1_tile)" \
	  $(PNR_RUN) $(FLOW_DIR)/l1_tile/abstract.tcl > abstract_$(1).log 2>&1 || { tail -30 abstract_$(1).log; exit 1; }
endef

$(RECOVER_TILE)/l1_tile.lef $(RECOVER_TILE)/l1_tile_slow.lib $(RECOVER_TILE)/l1_tile.v &: $(RECOVER_TILE_VIEW_INPUTS)
	$(call recover_tile_view,SS)
	@cmp -s $(RECOVER_TILE)/l1_tile.lef $(TILE)/l1_tile.lef || diff $(TILE)/l1_tile.lef $(RECOVER_TILE)/l1_tile.lef | head -20
$(RECOVER_TILE)/l1_tile_typical.lib: $(RECOVER_TILE_VIEW_INPUTS)
	$(call recover_tile_view,TT)
$(RECOVER_TILE)/l1_tile_fast.lib: $(RECOVER_TILE_VIEW_INPUTS)
	$(call recover_tile_view,FF)

# The block: the changed block of release 1.1 with the recovered tile, and its own cells recovered in the same way
recover-top: $(RECOVER_TOP)/final.def $(RECOVER_TOP)/final.gds

$(RECOVER_TOP)/recover.odb $(RECOVER_TOP)/recover.def $(RECOVER_TOP)/recover.v &: $(ECO_TOP)/lock.odb $(ECO_VIEW_DIR)/l1_cluster_slow.spef \
		$(RECOVER_TILE_VIEWS) $(call stamp,$(TOP_COMMON) flow/common/clock.tcl flow/common/eco.tcl \
		flow/common/recover.tcl flow/l1_cluster/recover.tcl $(TOP_REPAIR_HOOK)) $(RULES)
	$(call run_recover,l1_cluster,$(RECOVER_TOP),$<,l1_cluster/recover,$(ECO_VIEW_DIR)/l1_cluster_slow.spef)

$(RECOVER_TOP)/final.def: $(RECOVER_TOP)/recover.def
	cp $< $@

$(RECOVER_TOP)/final.gds: $(RECOVER_TOP)/final.def $(RECOVER_TILE)/final.gds $(RECOVER_TILE)/l1_tile.lef scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(abspath $(RECOVER_TILE)/l1_tile.lef)" \
	  -rd in_def=$< -rd cells="$(SC_GDS) $(abspath $(RECOVER_TILE)/final.gds)" -rd top=l1_cluster -rd allow_empty='fakeram7_.*' \
	  -rd out=$@ > $(RECOVER_TOP)/gds.log 2>&1 || { tail -20 $(RECOVER_TOP)/gds.log; exit 1; }

# Hand-off views of both recovered levels, made as those of release 1.0 (scripts/views.mk)
RECOVER_VIEWS := $(RECOVER)/views
RV_TILE := $(RECOVER_VIEWS)/l1_tile
RV_TOP := $(RECOVER_VIEWS)/l1_cluster
RV_WORK := $(RECOVER_VIEWS)/work

.PHONY: recover-views

recover-views: $(addprefix $(RV_TILE)/,l1_tile.gds $(TILE_VIEW_FILES) $(foreach role,$(VIEW_ROLES),l1_tile_$(role).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),l1_tile.$(mode).$(role).sdc)) l1_tile.rules.txt) \
	$(addprefix $(RV_TOP)/,l1_cluster.gds l1_cluster.v l1_cluster.lef \
	$(foreach role,$(VIEW_ROLES),l1_cluster_$(role).lib l1_cluster_$(role).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),l1_cluster.$(mode).$(role).sdc)) l1_cluster.rules.txt)

$(RV_TILE)/l1_tile.gds: $(RECOVER_TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(RV_TILE)/,$(TILE_VIEW_FILES)): $(RV_TILE)/%: $(RECOVER_TILE)/%
	@mkdir -p $(@D)
	cp $< $@

$(RV_TILE)/l1_tile.rules.txt: $(RECOVER_TILE)/final.def $(RULES)
	@mkdir -p $(@D)
	python3 scripts/check_rules.py --level l1_tile --def $< --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  --rules $(RULES) --report $@ > /dev/null

$(RV_TOP)/l1_cluster.gds: $(RECOVER_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(RV_TOP)/l1_cluster.v: $(RECOVER_TOP)/recover.v
	@mkdir -p $(@D)
	cp $< $@

$(RV_TOP)/l1_cluster.rules.txt: $(RECOVER_TOP)/final.def $(RECOVER_TILE)/l1_tile.lef $(RULES)
	@mkdir -p $(@D)
	python3 scripts/check_rules.py --level l1_cluster --def $< --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  $(RECOVER_TILE)/l1_tile.lef --rules $(RULES) --report $@ > /dev/null

$(RV_TOP)/l1_cluster_%.lib: $(RECOVER_TOP)/recover.odb $(RECOVER_TILE)/l1_tile_%.lib \
		$(VIEW_WORK)/l1_cluster.abstract.sdc flow/common/setup.tcl flow/l1_cluster/settings.tcl flow/l1_cluster/abstract.tcl
	@mkdir -p $(RV_TOP) $(RV_WORK)/reports
	@echo "l1_cluster (release 1.2): views ($*)"
	@cd $(RV_WORK) && DESIGN=l1_cluster RESULTS_DIR=$(abspath $(RV_TOP)) REPORTS_DIR=$(abspath $(RV_WORK)/reports) \
	  STAGE_INPUT=$(abspath $(RECOVER_TOP)/recover.odb) SDC_FILE=$(abspath $(VIEW_WORK)/l1_cluster.abstract.sdc) \
	  CORNERS=$(view_corner_$*) CORNER_ROLE=$* LIB_FILES="$(call corner_libs,$(view_corner_$*))" \
	  MACRO_LIBS="$(SRAM_LIB) $(abspath $(RECOVER_TILE)/l1_tile_$*.lib)" \
	  $(PNR_RUN) $(FLOW_DIR)/l1_cluster/abstract.tcl > l1_cluster_$*.log 2>&1 || { tail -30 l1_cluster_$*.log; exit 1; }

$(RV_TOP)/l1_cluster.lef: $(RV_TOP)/l1_cluster_slow.lib
	@test -s $@ || { echo "$@: the slow corner's run wrote no abstract"; exit 1; }

# Parasitics of the hand-off, extracted from each final DEF as those of release 1.0
$(RV_WORK)/l1_tile.spef: $(RECOVER_TILE)/final.def scripts/extract.tcl
	@mkdir -p $(@D)
	LEFS="$(call handoff_lefs,l1_tile)" DEF=$< VIA_OHMS="$(VIA_OHMS)" RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@ \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit scripts/extract.tcl > $(RV_WORK)/l1_tile.extract.log 2>&1 \
	  || { tail -20 $(RV_WORK)/l1_tile.extract.log; exit 1; }

$(RV_WORK)/l1_cluster.spef: $(RECOVER_TOP)/final.def $(RECOVER_TILE)/l1_tile.lef scripts/extract.tcl
	@mkdir -p $(@D)
	LEFS="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(abspath $(RECOVER_TILE)/l1_tile.lef)" DEF=$< VIA_OHMS="$(VIA_OHMS)" \
	  RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@ \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit scripts/extract.tcl > $(RV_WORK)/l1_cluster.extract.log 2>&1 \
	  || { tail -20 $(RV_WORK)/l1_cluster.extract.log; exit 1; }

$(RV_TILE)/l1_tile_%.spef: $(RV_WORK)/l1_tile.spef
	@mkdir -p $(@D)
	cp $< $@

$(RV_TOP)/l1_cluster_%.spef: $(RV_WORK)/l1_cluster.spef
	@mkdir -p $(@D)
	cp $< $@

# Plain SDC of each level, mode and corner, resolved against the recovered clock trees
recover_libs = $(call corner_libs,$(view_corner_$(2))) $(SRAM_LIB) $(if $(filter l1_cluster,$(1)),$(abspath $(RECOVER_TILE)/l1_tile_$(2).lib))

define recover_sdc_rule
$(RECOVER_VIEWS)/$(1)/$(1).$(2).$(3).sdc: $(RECOVER_VIEWS)/$(1)/$(1).v $(RECOVER_VIEWS)/$(1)/$(1)_$(3).spef \
		constraints/$(1).$(2).sdc scripts/handoff_sdc.tcl $(if $(filter l1_cluster,$(1)),$(RECOVER_TILE)/l1_tile_$(3).lib)
	@mkdir -p $(RV_WORK)
	LIBS="$(call recover_libs,$(1),$(3))" NETLIST=$(RECOVER_VIEWS)/$(1)/$(1).v DESIGN=$(1) \
	  SPEF=$(RECOVER_VIEWS)/$(1)/$(1)_$(3).spef MODE=$(2) CORNER=$(view_corner_$(3)) SDC=constraints/$(1).$(2).sdc \
	  WORK=$(RV_WORK) OUT=$$@ \
	  sta -no_splash -exit scripts/handoff_sdc.tcl > $(RV_WORK)/$(1).$(2).$(3).sdc.log 2>&1 \
	  || { grep -v '^Warning' $(RV_WORK)/$(1).$(2).$(3).sdc.log | tail -20; exit 1; }
endef
$(foreach level,l1_tile l1_cluster,$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),\
	$(eval $(call recover_sdc_rule,$(level),$(mode),$(role))))))

# The project's own checks on the recovered levels, as on the blocks of releases 1.0 and 1.1: flat timing and
# clock levels on the hand-off netlists and parasitics, scan shift, the threshold voltage mix, the three rules,
# the grid drop, the abstract against the reserved tracks, and the hand-off constraints against the sign-off runs
RECOVER_CHECKS := $(RECOVER)/checks
RECOVER_CHECK_TARGETS := flat-timing clock-levels scan-shift vt-mix

.PHONY: recover-checks recover-check-rules recover-grid-drop recover-check-abstract recover-check-handoff

$(RECOVER_TILE)/scan_chains.txt: $(TILE)/scan_chains.txt
	cp $< $@
$(RECOVER_TOP)/scan_chains.txt: $(ECO_TOP)/scan_chains.txt
	cp $< $@

recover-checks: $(RECOVER_TILE)/scan_chains.txt $(RECOVER_TOP)/scan_chains.txt
	$(MAKE) --no-print-directory checks CHECKS=$(RECOVER_CHECKS) CHECK_TILE=$(RECOVER_TILE) CHECK_TOP=$(RECOVER_TOP) \
	  CHECK_TARGETS="$(RECOVER_CHECK_TARGETS)" FLAT_TILE_SPEF=$(RV_TILE)/l1_tile_slow.spef \
	  FLAT_TOP_SPEF=$(RV_TOP)/l1_cluster_slow.spef FLAT_TILE_NETLIST=$(RV_TILE)/l1_tile.v FLAT_TOP_NETLIST=$(RV_TOP)/l1_cluster.v \
	  SCAN_TILE_NETLIST=$(RV_TILE)/l1_tile.v SCAN_TOP_NETLIST=$(RECOVER_TOP)/recover.v

recover-check-rules: $(RECOVER_TILE)/final.def $(RECOVER_TOP)/final.def $(RECOVER_TILE)/l1_tile.lef $(RULES)
	python3 scripts/check_rules.py --level l1_tile --def $(RECOVER_TILE)/final.def --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  --rules $(RULES) --report $(RECOVER_TILE)/rules_report.txt
	python3 scripts/check_rules.py --level l1_cluster --def $(RECOVER_TOP)/final.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(RECOVER_TILE)/l1_tile.lef --rules $(RULES) --report $(RECOVER_TOP)/rules_report.txt

recover-grid-drop: $(RECOVER_TOP)/grid_drop.log
$(RECOVER_TOP)/grid_drop.log: export GRID_SOURCES := $(abspath $(TOP)/grid_sources.toml)
$(RECOVER_TOP)/grid_drop.log: $(RECOVER_TOP)/recover.odb $(TOP)/grid_sources.toml $(RECOVER_TILE_VIEWS) \
		flow/l1_cluster/grid_drop.tcl flow/l1_cluster/settings.tcl
	@cd $(RECOVER_TOP) && DESIGN=l1_cluster RESULTS_DIR=$(abspath $(RECOVER_TOP)) REPORTS_DIR=$(abspath $(RECOVER_TOP)/reports) \
	  STAGE_INPUT=$(abspath $<) SDC_FILE=$(abspath $(SDC_l1_cluster)) LIB_FILES="$(call corner_libs,SS)" \
	  MACRO_LIBS="$(call recover_macro_libs,l1_cluster,SS)" $(PNR_RUN) $(FLOW_DIR)/l1_cluster/grid_drop.tcl > grid_drop.log 2>&1 \
	  || { tail -20 grid_drop.log; exit 1; }
	@grep "grid drop" $@

recover-check-abstract: $(RV_TOP)/l1_cluster.lef $(RULES)
	python3 scripts/check_abstract.py --lef $< --tech $(TECH_LEF) --rules $(RULES)

# check_handoff.py finds each level's run under its name
RECOVER_HANDOFF := $(RECOVER_CHECKS)/handoff
RECOVER_HANDOFF_CASES := $(foreach level,l1_tile l1_cluster,$(foreach mode,$(VIEW_MODES),$(foreach role,slow fast,$(level).$(mode).$(role))))

define recover_handoff_timing_rule
$(RECOVER_HANDOFF)/$(1).txt: recover-views
	@mkdir -p $$(@D)
	LIBS="$(call recover_libs,$(call handoff_field,$(1),1),$(call handoff_field,$(1),3))" \
	  NETLIST=$(RECOVER_VIEWS)/$(call handoff_field,$(1),1)/$(call handoff_field,$(1),1).v DESIGN=$(call handoff_field,$(1),1) \
	  SPEF=$(RECOVER_VIEWS)/$(call handoff_field,$(1),1)/$(call handoff_field,$(1),1)_$(call handoff_field,$(1),3).spef \
	  SDC=$(RECOVER_VIEWS)/$(call handoff_field,$(1),1)/$(1).sdc OUT=$$@ \
	  sta -no_splash -exit scripts/handoff_timing.tcl > $(RECOVER_HANDOFF)/$(1).log 2>&1 \
	  || { rm -f $$@; grep -v '^Warning' $(RECOVER_HANDOFF)/$(1).log | tail -5; exit 1; }
endef
$(foreach case,$(RECOVER_HANDOFF_CASES),$(eval $(call recover_handoff_timing_rule,$(case))))

recover-check-handoff: $(foreach case,$(RECOVER_HANDOFF_CASES),$(RECOVER_HANDOFF)/$(case).txt)
	@mkdir -p $(RECOVER)/signoff_runs
	ln -sfn $(abspath $(BUILD)/signoff/l1_tile_recover) $(RECOVER)/signoff_runs/l1_tile
	ln -sfn $(abspath $(BUILD)/signoff/l1_cluster_recover) $(RECOVER)/signoff_runs/l1_cluster
	python3 scripts/check_handoff.py --signoff $(RECOVER)/signoff_runs --results $(RECOVER_HANDOFF) \
	  --cases $(RECOVER_HANDOFF_CASES) --report $(RECOVER_HANDOFF)/summary.txt

# Picture of the recovered tile, with the cells that the recovery changed
doc/l1_tile_recovered.png: $(RECOVER_TILE)/final.def $(RECOVER_TILE)/reports/recover_changes.txt scripts/picture_recovered.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)" DEF=$< CHANGES=$(RECOVER_TILE)/reports/recover_changes.txt \
	  PNG=$@ WIDTH=$(PICTURE_WIDTH) openroad -no_splash -exit scripts/picture_recovered.tcl \
	  > $(RECOVER_TILE)/picture.log 2>&1 || { tail -20 $(RECOVER_TILE)/picture.log; exit 1; }
