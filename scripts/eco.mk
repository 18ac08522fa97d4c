# Release 1.1: the LOCK register, as a change on the routed block of release 1.0, for inclusion at the end
# of the Makefile

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(shell find rtl tb -type f)

.PHONY: eco-src

# The patched copy of the RTL and testbench, and its design file
eco-src: $(ECO)/design.json

$(ECO)/design.json: $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p0 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $@

# The change on the routed block: the cones that differ between the two syntheses of the top, inside the APB
# block, are patched into the final database of release 1.0 (flow/l1_cluster/lock.tcl)
ECO_TOP := $(ECO)/l1_cluster
ECO_SCOPE := u_apb_regs.*

.PHONY: eco-top eco-patch

eco-top: $(ECO_TOP)/final.def $(ECO_TOP)/final.gds
eco-patch: $(ECO_TOP)/patch.tcl

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/synth.v $(TOP)/eco.odb $(TILE)/l1_tile.lef scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(TOP_NETLIST) --new $(ECO_TOP)/synth.v --top l1_cluster \
	  --macro-lef $(TILE)/l1_tile.lef --scope '$(ECO_SCOPE)' --prefix eco_lock --out $@ > $(ECO_TOP)/patch.log
	@head -1 $(ECO_TOP)/patch.log

# The patch is tracked by content, so that a synthesis run that gives the same cones does not set off the stage.
$(eval $(call track,$(ECO_TOP)/patch.tcl))

$(ECO_TOP)/lock.odb $(ECO_TOP)/lock.def $(ECO_TOP)/lock.v $(ECO_TOP)/scan_chains.txt &: $(TOP)/eco.odb \
		$(TOP)/scan_chains.txt $(TOP_TILE_VIEWS) \
		$(call stamp,$(ECO_TOP)/patch.tcl $(TOP_COMMON) flow/common/clock.tcl flow/common/eco.tcl flow/common/scan.tcl flow/l1_cluster/lock.tcl \
		$(ROUTE_HOOK) $(TOP_REPAIR_HOOK)) $(RULES)
	@mkdir -p $(ECO_TOP)/reports
	@echo "l1_cluster: l1_cluster/lock (SS FF)"
	@cd $(ECO_TOP) && DESIGN=l1_cluster RESULTS_DIR=$(abspath $(ECO_TOP)) REPORTS_DIR=$(abspath $(ECO_TOP)/reports) \
	  STAGE_INPUT=$(abspath $(TOP)/eco.odb) SDC_FILE=$(abspath $(SDC_l1_cluster)) RULES_TCL=$(abspath $(RULES)) \
	  ECO_PATCH=$(abspath $(ECO_TOP)/patch.tcl) ECO_SCOPE='$(ECO_SCOPE)' SCAN_CHAINS=$(abspath $(TOP)/scan_chains.txt) \
	  CORNERS="$(REPAIR_CORNERS)" CORNER_ROLE=slow LIB_FILES="$(call corner_libs,SS)" \
	  MACRO_LIBS="$(call macro_libs,l1_cluster,SS)" MACRO_LEFS="$(MACRO_LEFS_l1_cluster)" \
	  $(foreach corner,$(REPAIR_CORNERS),LIB_FILES_$(corner)="$(call corner_libs,$(corner))" \
	    MACRO_LIBS_$(corner)="$(call macro_libs,l1_cluster,$(corner))") \
	  $(PNR_RUN) $(FLOW_DIR)/l1_cluster/lock.tcl > lock.log 2>&1 || { tail -30 lock.log; exit 1; }

$(ECO_TOP)/lock.gds: $(ECO_TOP)/lock.def $(TILE)/final.gds scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(abspath $(TILE)/l1_tile.lef)" \
	  -rd in_def=$< -rd cells="$(SC_GDS) $(abspath $(TILE)/final.gds)" -rd top=l1_cluster -rd allow_empty='fakeram7_.*' \
	  -rd out=$@ > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

$(ECO_TOP)/final.def: $(ECO_TOP)/lock.def
	cp $< $@
$(ECO_TOP)/final.gds: $(ECO_TOP)/lock.gds
	cp $< $@

# Hand-off views of the changed block, made as those of release 1.0 (scripts/views.mk), from its final database
ECO_VIEWS := $(ECO)/views
ECO_VIEW_DIR := $(ECO_VIEWS)/l1_cluster
ECO_VIEW_WORK := $(ECO_VIEWS)/work

.PHONY: eco-views

eco-views: $(addprefix $(ECO_VIEW_DIR)/,l1_cluster.gds l1_cluster.v l1_cluster.lef \
	$(foreach role,$(VIEW_ROLES),l1_cluster_$(role).lib l1_cluster_$(role).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),l1_cluster.$(mode).$(role).sdc)) l1_cluster.rules.txt)

$(ECO_VIEW_DIR)/l1_cluster.gds: $(ECO_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEW_DIR)/l1_cluster.v: $(ECO_TOP)/lock.odb
	@mkdir -p $(@D)
	cp $(ECO_TOP)/lock.v $@

$(ECO_VIEW_DIR)/l1_cluster.rules.txt: $(ECO_TOP)/final.def $(TILE)/l1_tile.lef $(RULES)
	@mkdir -p $(@D)
	python3 scripts/check_rules.py --level l1_cluster --def $< --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(TILE)/l1_tile.lef \
	  --rules $(RULES) --report $@ > /dev/null

$(ECO_VIEW_DIR)/l1_cluster_%.lib: $(ECO_TOP)/lock.odb $(TILE)/l1_tile_%.lib \
		$(VIEW_WORK)/l1_cluster.abstract.sdc flow/common/setup.tcl flow/l1_cluster/settings.tcl flow/l1_cluster/abstract.tcl
	@mkdir -p $(ECO_VIEW_DIR) $(ECO_VIEW_WORK)/reports
	@echo "l1_cluster (release 1.1): views ($*)"
	@cd $(ECO_VIEW_WORK) && DESIGN=l1_cluster RESULTS_DIR=$(abspath $(ECO_VIEW_DIR)) REPORTS_DIR=$(abspath $(ECO_VIEW_WORK)/reports) \
	  STAGE_INPUT=$(abspath $(ECO_TOP)/lock.odb) SDC_FILE=$(abspath $(VIEW_WORK)/l1_cluster.abstract.sdc) \
	  CORNERS=$(view_corner_$*) CORNER_ROLE=$* LIB_FILES="$(call corner_libs,$(view_corner_$*))" \
	  MACRO_LIBS="$(SRAM_LIB) $(abspath $(TILE)/l1_tile_$*.lib)" \
	  $(PNR_RUN) $(FLOW_DIR)/l1_cluster/abstract.tcl > l1_cluster_$*.log 2>&1 || { tail -30 l1_cluster_$*.log; exit 1; }

$(ECO_VIEW_DIR)/l1_cluster.lef: $(ECO_VIEW_DIR)/l1_cluster_slow.lib
	@test -s $@ || { echo "$@: the slow corner's run wrote no abstract"; exit 1; }

$(ECO_VIEW_WORK)/l1_cluster.spef: $(ECO_TOP)/final.def $(TILE)/l1_tile.lef scripts/extract.tcl
	@mkdir -p $(@D)
	LEFS="$(call handoff_lefs,l1_cluster)" DEF=$< VIA_OHMS="$(VIA_OHMS)" RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@ \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit scripts/extract.tcl > $(ECO_VIEW_WORK)/extract.log 2>&1 \
	  || { tail -20 $(ECO_VIEW_WORK)/extract.log; exit 1; }

$(ECO_VIEW_DIR)/l1_cluster_%.spef: $(ECO_VIEW_WORK)/l1_cluster.spef
	@mkdir -p $(@D)
	cp $< $@

define eco_handoff_sdc_rule
$(ECO_VIEW_DIR)/l1_cluster.$(1).$(2).sdc: $(ECO_VIEW_DIR)/l1_cluster.v $(ECO_VIEW_DIR)/l1_cluster_$(2).spef \
		constraints/l1_cluster.$(1).sdc scripts/handoff_sdc.tcl $(TILE)/l1_tile_$(2).lib
	@mkdir -p $(ECO_VIEW_WORK)
	LIBS="$(call handoff_libs,l1_cluster,$(2))" NETLIST=$(ECO_VIEW_DIR)/l1_cluster.v DESIGN=l1_cluster \
	  SPEF=$(ECO_VIEW_DIR)/l1_cluster_$(2).spef MODE=$(1) CORNER=$(view_corner_$(2)) SDC=constraints/l1_cluster.$(1).sdc \
	  WORK=$(ECO_VIEW_WORK) OUT=$$@ \
	  sta -no_splash -exit scripts/handoff_sdc.tcl > $(ECO_VIEW_WORK)/l1_cluster.$(1).$(2).sdc.log 2>&1 \
	  || { grep -v '^Warning' $(ECO_VIEW_WORK)/l1_cluster.$(1).$(2).sdc.log | tail -20; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),$(eval $(call eco_handoff_sdc_rule,$(mode),$(role)))))

# The project's own checks on the changed block, as on the block of release 1.0: flat timing with the tile and
# clock levels on the hand-off netlists and parasitics, scan shift, the three rules, the grid drop, the abstract
# against the reserved tracks, and the hand-off constraints against the sign-off run of the change
ECO_CHECKS := $(ECO)/checks
ECO_CHECK_TARGETS := flat-timing clock-levels scan-shift

.PHONY: eco-checks eco-check-rules eco-grid-drop eco-check-abstract eco-check-handoff

eco-checks:
	$(MAKE) --no-print-directory checks CHECKS=$(ECO_CHECKS) CHECK_TOP=$(ECO_TOP) CHECK_TARGETS="$(ECO_CHECK_TARGETS)" \
	  FLAT_TILE_SPEF=$(VIEWS)/l1_tile/l1_tile_slow.spef FLAT_TOP_SPEF=$(ECO_VIEW_DIR)/l1_cluster_slow.spef \
	  FLAT_TILE_NETLIST=$(VIEWS)/l1_tile/l1_tile.v FLAT_TOP_NETLIST=$(ECO_VIEW_DIR)/l1_cluster.v \
	  SCAN_TOP_NETLIST=$(ECO_TOP)/lock.v

eco-check-rules: $(ECO_TOP)/final.def $(TILE)/l1_tile.lef $(RULES)
	python3 scripts/check_rules.py --level l1_cluster --def $(ECO_TOP)/final.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(TILE)/l1_tile.lef --rules $(RULES) --report $(ECO_TOP)/rules_report.txt

eco-grid-drop: $(ECO_TOP)/grid_drop.log
$(ECO_TOP)/grid_drop.log: export GRID_SOURCES := $(abspath $(TOP)/grid_sources.toml)
$(ECO_TOP)/grid_drop.log: $(ECO_TOP)/lock.odb $(TOP)/grid_sources.toml $(TOP_TILE_VIEWS) flow/l1_cluster/grid_drop.tcl \
		flow/l1_cluster/settings.tcl
	@cd $(ECO_TOP) && DESIGN=l1_cluster RESULTS_DIR=$(abspath $(ECO_TOP)) REPORTS_DIR=$(abspath $(ECO_TOP)/reports) \
	  STAGE_INPUT=$(abspath $<) SDC_FILE=$(abspath $(SDC_l1_cluster)) LIB_FILES="$(call corner_libs,SS)" \
	  MACRO_LIBS="$(call macro_libs,l1_cluster,SS)" $(PNR_RUN) $(FLOW_DIR)/l1_cluster/grid_drop.tcl > grid_drop.log 2>&1 \
	  || { tail -20 grid_drop.log; exit 1; }
	@grep "grid drop" $@

eco-check-abstract: $(ECO_VIEW_DIR)/l1_cluster.lef $(RULES)
	python3 scripts/check_abstract.py --lef $< --tech $(TECH_LEF) --rules $(RULES)

# check_handoff.py finds each level's run under its name
ECO_HANDOFF := $(ECO_CHECKS)/handoff
ECO_HANDOFF_CASES := $(foreach mode,$(VIEW_MODES),$(foreach role,slow fast,l1_cluster.$(mode).$(role)))

define eco_handoff_timing_rule
$(ECO_HANDOFF)/$(1).txt: eco-views
	@mkdir -p $$(@D)
	LIBS="$(call handoff_libs,l1_cluster,$(call handoff_field,$(1),3))" NETLIST=$(ECO_VIEW_DIR)/l1_cluster.v DESIGN=l1_cluster \
	  SPEF=$(ECO_VIEW_DIR)/l1_cluster_$(call handoff_field,$(1),3).spef SDC=$(ECO_VIEW_DIR)/$(1).sdc OUT=$$@ \
	  sta -no_splash -exit scripts/handoff_timing.tcl > $(ECO_HANDOFF)/$(1).log 2>&1 \
	  || { rm -f $$@; grep -v '^Warning' $(ECO_HANDOFF)/$(1).log | tail -5; exit 1; }
endef
$(foreach case,$(ECO_HANDOFF_CASES),$(eval $(call eco_handoff_timing_rule,$(case))))

eco-check-handoff: $(foreach case,$(ECO_HANDOFF_CASES),$(ECO_HANDOFF)/$(case).txt)
	@mkdir -p $(ECO)/signoff_runs
	ln -sfn $(abspath $(BUILD)/signoff/l1_cluster_eco) $(ECO)/signoff_runs/l1_cluster
	python3 scripts/check_handoff.py --signoff $(ECO)/signoff_runs --results $(ECO_HANDOFF) --cases $(ECO_HANDOFF_CASES) \
	  --report $(ECO_HANDOFF)/summary.txt

# Picture of the changed area for the record
doc/l1_cluster_eco_area.png: $(ECO_TOP)/final.def $(TILE)/l1_tile.lef scripts/picture_eco.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(abspath $(TILE)/l1_tile.lef)" \
	  DEF=$< NEW_CELLS='eco_lock_*' PNG=$@ WIDTH=$(PICTURE_WIDTH) openroad -no_splash -exit scripts/picture_eco.tcl \
	  > $(ECO_TOP)/picture.log 2>&1 || { tail -20 $(ECO_TOP)/picture.log; exit 1; }
