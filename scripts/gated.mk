# Release 1.3: clock gates in the tile's RTL, a new layout of the tile in the outline of release 1.0, and the
# recovered block of release 1.2 with the new tile, for inclusion at the end of the Makefile

GATED := $(BUILD)/gated
GATED_SRC := $(GATED)/src
GATED_PATCHES := $(sort $(wildcard eco/gating/*.patch))
GATED_TILE := $(GATED)/l1_tile
GATED_TOP := $(GATED)/l1_cluster
GATED_SETTINGS := flow/l1_tile/settings_gated.tcl

.PHONY: gated gated-src gated-tile gated-tile-place gated-tile-cts gated-tile-route gated-top

gated: gated-tile gated-top

# The patched copy: the change of release 1.1, then the clock gates
gated-src: $(GATED)/design.json $(GATED)/l1_tile.json

$(GATED)/design.json $(GATED)/l1_tile.json &: $(ECO_PATCHES) $(GATED_PATCHES) $(ECO_SOURCES) designs/l1_tile.json \
		scripts/eco_design.py
	rm -rf $(GATED_SRC)
	mkdir -p $(GATED_SRC)
	cp -r rtl tb design.json designs $(GATED_SRC)/
	for patch in $(ECO_PATCHES) $(GATED_PATCHES); do patch -s -p0 -d $(GATED_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(GATED_SRC)/design.json --prefix $(GATED_SRC) --out $(GATED)/design.json
	python3 scripts/eco_design.py --design $(GATED_SRC)/designs/l1_tile.json --prefix $(GATED_SRC) --out $(GATED)/l1_tile.json

# One stage of the new tile: $(1) script under flow/, $(2) input, $(3) corners, $(4) SDC, $(5) log name
define run_gated_tile
	@mkdir -p $(GATED_TILE)/reports
	@echo "l1_tile (release 1.3): $(1) ($(or $(3),SS))"
	@cd $(GATED_TILE) && DESIGN=l1_tile RESULTS_DIR=$(abspath $(GATED_TILE)) REPORTS_DIR=$(abspath $(GATED_TILE)/reports) \
	  LAYOUT_SETTINGS=$(abspath $(GATED_SETTINGS)) STAGE_INPUT=$(abspath $(2)) \
	  SDC_FILE=$(abspath $(or $(4),$(SDC_l1_tile))) RULES_TCL=$(abspath $(RULES)) \
	  CORNERS="$(or $(3),SS)" CORNER_ROLE=$(call corner_role,$(firstword $(or $(3),SS))) \
	  LIB_FILES="$(call corner_libs,$(firstword $(or $(3),SS)))" \
	  MACRO_LIBS="$(call macro_libs,l1_tile,$(firstword $(or $(3),SS)))" MACRO_LEFS="$(MACRO_LEFS_l1_tile)" \
	  $(foreach corner,$(or $(3),SS),LIB_FILES_$(corner)="$(call corner_libs,$(corner))" \
	    MACRO_LIBS_$(corner)="$(call macro_libs,l1_tile,$(corner))") \
	  $(GATED_ENV) $(PNR_RUN) $(FLOW_DIR)/$(1).tcl > $(5).log 2>&1 || { tail -30 $(5).log; exit 1; }
endef

GATED_TILE_COMMON := $(TILE_COMMON) $(GATED_SETTINGS)

# The floorplan of release 1.0 in its outline: the same script, with the die of release 1.0's tile
$(GATED_TILE)/floorplan.odb: GATED_ENV = DIE_AREA="$$(awk '/^UNITS/ { unit = $$4 } /^DIEAREA/ { print $$3 / unit, $$4 / unit, $$7 / unit, $$8 / unit }' $(abspath $(TILE)/floorplan.def))"
# The die is read by content, so that a rebuild of release 1.0 that gives the same floorplan leaves this tile be
$(eval $(call track,$(TILE)/floorplan.def))
$(TILE)/floorplan.def: $(TILE)/floorplan.odb
	@test -s $@ || { echo "$@: the floorplan stage wrote no DEF"; exit 1; }
$(GATED_TILE)/floorplan.odb: $(GATED_TILE_NETLIST) $(call stamp,$(TILE)/floorplan.def $(GATED_TILE_COMMON) flow/common/scan.tcl \
		flow/l1_tile/floorplan.tcl flow/l1_tile/pdn.tcl flow/l1_tile/pin_order.txt) $(RULES)
	$(call run_gated_tile,l1_tile/floorplan,$(GATED_TILE_NETLIST),,,floorplan)
	@grep "^tile:" $(GATED_TILE)/floorplan.log

gated-tile-place: $(GATED_TILE)/place.odb
$(GATED_TILE)/place.odb $(GATED_TILE)/place.def $(GATED_TILE)/placed.v $(GATED_TILE)/scan_chains.txt &: $(GATED_TILE)/floorplan.odb \
		$(call stamp,$(GATED_TILE_COMMON) flow/common/scan.tcl flow/common/place.tcl) $(RULES)
	$(call run_gated_tile,common/place,$<,,,place)

gated-tile-cts: $(GATED_TILE)/cts.odb
$(GATED_TILE)/cts.odb $(GATED_TILE)/cts.def &: $(GATED_TILE)/place.odb \
		$(call stamp,$(GATED_TILE_COMMON) flow/common/clock.tcl flow/l1_tile/cts.tcl) $(RULES)
	$(call run_gated_tile,l1_tile/cts,$<,$(REPAIR_CORNERS),,cts)

gated-tile-route: $(GATED_TILE)/route.odb
$(GATED_TILE)/route.odb $(GATED_TILE)/route.def &: $(GATED_TILE)/cts.odb \
		$(call stamp,$(GATED_TILE_COMMON) flow/common/clock.tcl flow/l1_tile/route.tcl $(ROUTE_HOOK)) $(RULES)
	$(call run_gated_tile,l1_tile/route,$<,$(REPAIR_CORNERS),,route)

$(GATED_TILE)/eco.odb $(GATED_TILE)/eco.def &: $(GATED_TILE)/route.odb \
		$(call stamp,$(GATED_TILE_COMMON) flow/common/clock.tcl flow/common/eco.tcl flow/l1_tile/eco.tcl $(ROUTE_HOOK)) $(RULES)
	$(call run_gated_tile,l1_tile/eco,$<,$(REPAIR_CORNERS),,eco)

# Threshold-voltage recovery as in release 1.2, on the parasitics that sign-off would extract from the routed tile.
# The port paths are free too: with them held, 955 of the 1,086 free cells took the regular threshold voltage and
# the tile leaked 2.1353 mW against 2.1295 (run g19), 2.062 of it in the SRAMs. The block is laid out against the
# views written after the recovery, and its change rounds repair what slower port paths cost there.
GATED_RECOVER_PORT_PATHS := 0
$(GATED_TILE)/eco_handoff.spef: $(GATED_TILE)/eco.def scripts/extract.tcl
	LEFS="$(call handoff_lefs,l1_tile)" DEF=$< VIA_OHMS="$(VIA_OHMS)" RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@ \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit scripts/extract.tcl > $(GATED_TILE)/eco_handoff.log 2>&1 \
	  || { tail -20 $(GATED_TILE)/eco_handoff.log; exit 1; }

$(GATED_TILE)/recover.odb $(GATED_TILE)/recover.def $(GATED_TILE)/recover.v &: $(GATED_TILE)/eco.odb $(GATED_TILE)/eco_handoff.spef \
		$(call stamp,$(GATED_TILE_COMMON) flow/common/clock.tcl flow/common/eco.tcl flow/common/recover.tcl \
		flow/l1_tile/recover.tcl) $(RULES)
	@mkdir -p $(GATED_TILE)/reports
	@echo "l1_tile (release 1.3): l1_tile/recover ($(RECOVER_CORNERS))"
	@cd $(GATED_TILE) && DESIGN=l1_tile RESULTS_DIR=$(abspath $(GATED_TILE)) REPORTS_DIR=$(abspath $(GATED_TILE)/reports) \
	  LAYOUT_SETTINGS=$(abspath $(GATED_SETTINGS)) STAGE_INPUT=$(abspath $(GATED_TILE)/eco.odb) \
	  SDC_FILE=$(abspath $(SDC_l1_tile)) RULES_TCL=$(abspath $(RULES)) RECOVER_SPEF=$(abspath $(GATED_TILE)/eco_handoff.spef) \
	  RECOVER_PORT_PATHS=$(GATED_RECOVER_PORT_PATHS) \
	  CORNERS="$(RECOVER_CORNERS)" CORNER_ROLE=slow LIB_FILES="$(call corner_libs,SS)" \
	  MACRO_LIBS="$(call macro_libs,l1_tile,SS)" MACRO_LEFS="$(MACRO_LEFS_l1_tile)" \
	  $(foreach corner,$(RECOVER_CORNERS),LIB_FILES_$(corner)="$(call corner_libs,$(corner))" \
	    MACRO_LIBS_$(corner)="$(call macro_libs,l1_tile,$(corner))") \
	  $(PNR_RUN) $(FLOW_DIR)/l1_tile/recover.tcl > recover.log 2>&1 || { tail -30 recover.log; exit 1; }

$(GATED_TILE)/final.def: $(GATED_TILE)/recover.def
	cp $< $@

$(GATED_TILE)/final.gds: $(GATED_TILE)/final.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)" \
	  -rd in_def=$< -rd cells="$(SC_GDS)" -rd top=l1_tile -rd allow_empty='fakeram7_.*' -rd out=$@ \
	  > $(GATED_TILE)/gds.log 2>&1 || { tail -20 $(GATED_TILE)/gds.log; exit 1; }

# Timing views, one corner a run. The LEF must keep the shape of release 1.0's, which the top was built with.
GATED_TILE_VIEWS := $(GATED_TILE)/l1_tile.lef $(foreach role,$(VIEW_ROLES),$(GATED_TILE)/l1_tile_$(role).lib)
GATED_TILE_VIEW_INPUTS = $(GATED_TILE)/recover.odb $(TILE)/abstract.sdc $(call stamp,$(GATED_TILE_COMMON) flow/l1_tile/abstract.tcl)

$(GATED_TILE)/l1_tile.lef $(GATED_TILE)/l1_tile_slow.lib $(GATED_TILE)/l1_tile.v &: $(GATED_TILE_VIEW_INPUTS)
	$(call run_gated_tile,l1_tile/abstract,$(GATED_TILE)/recover.odb,SS,$(TILE)/abstract.sdc,abstract_SS)
	@cmp -s $(GATED_TILE)/l1_tile.lef $(TILE)/l1_tile.lef || diff $(TILE)/l1_tile.lef $(GATED_TILE)/l1_tile.lef | head -20

$(GATED_TILE)/l1_tile_typical.lib: $(GATED_TILE_VIEW_INPUTS)
	$(call run_gated_tile,l1_tile/abstract,$(GATED_TILE)/recover.odb,TT,$(TILE)/abstract.sdc,abstract_TT)

$(GATED_TILE)/l1_tile_fast.lib: $(GATED_TILE_VIEW_INPUTS)
	$(call run_gated_tile,l1_tile/abstract,$(GATED_TILE)/recover.odb,FF,$(TILE)/abstract.sdc,abstract_FF)

gated-tile: $(GATED_TILE)/final.def $(GATED_TILE)/final.gds $(GATED_TILE_VIEWS)

# The block: the recovered block of release 1.2 with the new tile's views, and the top's change round
MACRO_LIBS_gated_top = $(SRAM_LIB) $(abspath $(GATED_TILE)/l1_tile_$(call corner_role,$(1)).lib)

gated-top: $(GATED_TOP)/final.def $(GATED_TOP)/final.gds

$(GATED_TOP)/gated.odb $(GATED_TOP)/gated.def $(GATED_TOP)/gated.v &: $(RECOVER_TOP)/recover.odb $(GATED_TILE_VIEWS) \
		$(call stamp,$(TOP_COMMON) flow/common/clock.tcl flow/common/eco.tcl flow/l1_cluster/gated.tcl \
		$(ROUTE_HOOK) $(TOP_REPAIR_HOOK)) $(RULES)
	@mkdir -p $(GATED_TOP)/reports
	@echo "l1_cluster (release 1.3): l1_cluster/gated ($(REPAIR_CORNERS))"
	@cd $(GATED_TOP) && DESIGN=l1_cluster RESULTS_DIR=$(abspath $(GATED_TOP)) REPORTS_DIR=$(abspath $(GATED_TOP)/reports) \
	  STAGE_INPUT=$(abspath $(RECOVER_TOP)/recover.odb) SDC_FILE=$(abspath $(SDC_l1_cluster)) RULES_TCL=$(abspath $(RULES)) \
	  CORNERS="$(REPAIR_CORNERS)" CORNER_ROLE=slow LIB_FILES="$(call corner_libs,SS)" \
	  MACRO_LIBS="$(call MACRO_LIBS_gated_top,SS)" MACRO_LEFS="$(SRAM_LEF) $(abspath $(GATED_TILE)/l1_tile.lef)" \
	  $(foreach corner,$(REPAIR_CORNERS),LIB_FILES_$(corner)="$(call corner_libs,$(corner))" \
	    MACRO_LIBS_$(corner)="$(call MACRO_LIBS_gated_top,$(corner))") \
	  $(PNR_RUN) $(FLOW_DIR)/l1_cluster/gated.tcl > gated.log 2>&1 || { tail -30 gated.log; exit 1; }

$(GATED_TOP)/final.def: $(GATED_TOP)/gated.def
	cp $< $@

$(GATED_TOP)/final.gds: $(GATED_TOP)/final.def $(GATED_TILE)/final.gds $(GATED_TILE)/l1_tile.lef scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(abspath $(GATED_TILE)/l1_tile.lef)" \
	  -rd in_def=$< -rd cells="$(SC_GDS) $(abspath $(GATED_TILE)/final.gds)" -rd top=l1_cluster -rd allow_empty='fakeram7_.*' \
	  -rd out=$@ > $(GATED_TOP)/gds.log 2>&1 || { tail -20 $(GATED_TOP)/gds.log; exit 1; }

# Hand-off views of both levels, made as those of release 1.0 (scripts/views.mk)
GATED_VIEWS := $(GATED)/views
GV_TILE := $(GATED_VIEWS)/l1_tile
GV_TOP := $(GATED_VIEWS)/l1_cluster
GV_WORK := $(GATED_VIEWS)/work

.PHONY: gated-views

gated-views: $(addprefix $(GV_TILE)/,l1_tile.gds $(TILE_VIEW_FILES) $(foreach role,$(VIEW_ROLES),l1_tile_$(role).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),l1_tile.$(mode).$(role).sdc)) l1_tile.rules.txt) \
	$(addprefix $(GV_TOP)/,l1_cluster.gds l1_cluster.v l1_cluster.lef \
	$(foreach role,$(VIEW_ROLES),l1_cluster_$(role).lib l1_cluster_$(role).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),l1_cluster.$(mode).$(role).sdc)) l1_cluster.rules.txt)

$(GV_TILE)/l1_tile.gds: $(GATED_TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(GV_TILE)/,$(TILE_VIEW_FILES)): $(GV_TILE)/%: $(GATED_TILE)/%
	@mkdir -p $(@D)
	cp $< $@

$(GV_TILE)/l1_tile.rules.txt: $(GATED_TILE)/final.def $(RULES)
	@mkdir -p $(@D)
	python3 scripts/check_rules.py --level l1_tile --def $< --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  --rules $(RULES) --report $@ > /dev/null

$(GV_TOP)/l1_cluster.gds: $(GATED_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(GV_TOP)/l1_cluster.v: $(GATED_TOP)/gated.v
	@mkdir -p $(@D)
	cp $< $@

$(GV_TOP)/l1_cluster.rules.txt: $(GATED_TOP)/final.def $(GATED_TILE)/l1_tile.lef $(RULES)
	@mkdir -p $(@D)
	python3 scripts/check_rules.py --level l1_cluster --def $< --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  $(GATED_TILE)/l1_tile.lef --rules $(RULES) --report $@ > /dev/null

$(GV_TOP)/l1_cluster_%.lib: $(GATED_TOP)/gated.odb $(GATED_TILE)/l1_tile_%.lib \
		$(VIEW_WORK)/l1_cluster.abstract.sdc flow/common/setup.tcl flow/l1_cluster/settings.tcl flow/l1_cluster/abstract.tcl
	@mkdir -p $(GV_TOP) $(GV_WORK)/reports
	@echo "l1_cluster (release 1.3): views ($*)"
	@cd $(GV_WORK) && DESIGN=l1_cluster RESULTS_DIR=$(abspath $(GV_TOP)) REPORTS_DIR=$(abspath $(GV_WORK)/reports) \
	  STAGE_INPUT=$(abspath $(GATED_TOP)/gated.odb) SDC_FILE=$(abspath $(VIEW_WORK)/l1_cluster.abstract.sdc) \
	  CORNERS=$(view_corner_$*) CORNER_ROLE=$* LIB_FILES="$(call corner_libs,$(view_corner_$*))" \
	  MACRO_LIBS="$(SRAM_LIB) $(abspath $(GATED_TILE)/l1_tile_$*.lib)" \
	  $(PNR_RUN) $(FLOW_DIR)/l1_cluster/abstract.tcl > l1_cluster_$*.log 2>&1 || { tail -30 l1_cluster_$*.log; exit 1; }

$(GV_TOP)/l1_cluster.lef: $(GV_TOP)/l1_cluster_slow.lib
	@test -s $@ || { echo "$@: the slow corner's run wrote no abstract"; exit 1; }

# Parasitics of the hand-off, extracted from each final DEF as those of release 1.0
$(GV_WORK)/l1_tile.spef: $(GATED_TILE)/final.def scripts/extract.tcl
	@mkdir -p $(@D)
	LEFS="$(call handoff_lefs,l1_tile)" DEF=$< VIA_OHMS="$(VIA_OHMS)" RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@ \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit scripts/extract.tcl > $(GV_WORK)/l1_tile.extract.log 2>&1 \
	  || { tail -20 $(GV_WORK)/l1_tile.extract.log; exit 1; }

$(GV_WORK)/l1_cluster.spef: $(GATED_TOP)/final.def $(GATED_TILE)/l1_tile.lef scripts/extract.tcl
	@mkdir -p $(@D)
	LEFS="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(abspath $(GATED_TILE)/l1_tile.lef)" DEF=$< VIA_OHMS="$(VIA_OHMS)" \
	  RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@ \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit scripts/extract.tcl > $(GV_WORK)/l1_cluster.extract.log 2>&1 \
	  || { tail -20 $(GV_WORK)/l1_cluster.extract.log; exit 1; }

$(GV_TILE)/l1_tile_%.spef: $(GV_WORK)/l1_tile.spef
	@mkdir -p $(@D)
	cp $< $@

$(GV_TOP)/l1_cluster_%.spef: $(GV_WORK)/l1_cluster.spef
	@mkdir -p $(@D)
	cp $< $@

# Plain SDC of each level, mode and corner, resolved against the new clock trees
gated_libs = $(call corner_libs,$(view_corner_$(2))) $(SRAM_LIB) $(if $(filter l1_cluster,$(1)),$(abspath $(GATED_TILE)/l1_tile_$(2).lib))

define gated_sdc_rule
$(GATED_VIEWS)/$(1)/$(1).$(2).$(3).sdc: $(GATED_VIEWS)/$(1)/$(1).v $(GATED_VIEWS)/$(1)/$(1)_$(3).spef \
		constraints/$(1).$(2).sdc scripts/handoff_sdc.tcl $(if $(filter l1_cluster,$(1)),$(GATED_TILE)/l1_tile_$(3).lib)
	@mkdir -p $(GV_WORK)
	LIBS="$(call gated_libs,$(1),$(3))" NETLIST=$(GATED_VIEWS)/$(1)/$(1).v DESIGN=$(1) \
	  SPEF=$(GATED_VIEWS)/$(1)/$(1)_$(3).spef MODE=$(2) CORNER=$(view_corner_$(3)) SDC=constraints/$(1).$(2).sdc \
	  WORK=$(GV_WORK) OUT=$$@ \
	  sta -no_splash -exit scripts/handoff_sdc.tcl > $(GV_WORK)/$(1).$(2).$(3).sdc.log 2>&1 \
	  || { grep -v '^Warning' $(GV_WORK)/$(1).$(2).$(3).sdc.log | tail -20; exit 1; }
endef
$(foreach level,l1_tile l1_cluster,$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),\
	$(eval $(call gated_sdc_rule,$(level),$(mode),$(role))))))

# The project's own checks on both levels, as on the recovered levels of release 1.2: flat timing and clock levels
# on the hand-off netlists and parasitics, scan shift, the threshold voltage mix, the three rules, the grid drop, the
# abstract against the reserved tracks, the hand-off constraints against the sign-off runs, and the endpoints near
# their limit before and after
GATED_CHECKS := $(GATED)/checks
GATED_CHECK_TARGETS := flat-timing clock-levels scan-shift vt-mix

.PHONY: gated-checks gated-check-rules gated-grid-drop gated-check-abstract gated-check-handoff gated-near-limit \
	near-limit-bad

$(GATED_TOP)/scan_chains.txt: $(ECO_TOP)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Release 1.3 keeps the SLVT share of each level at most that of release 1.1 (tile 13.7%, block 16.7%)
GATED_VT_MIX_BOUNDS := --tile-limit 13.7 --block-limit 16.7

gated-checks: $(GATED_TOP)/scan_chains.txt
	$(MAKE) --no-print-directory checks CHECKS=$(GATED_CHECKS) CHECK_TILE=$(GATED_TILE) CHECK_TOP=$(GATED_TOP) \
	  CHECK_TARGETS="$(GATED_CHECK_TARGETS)" FLAT_TILE_SPEF=$(GV_TILE)/l1_tile_slow.spef \
	  FLAT_TOP_SPEF=$(GV_TOP)/l1_cluster_slow.spef FLAT_TILE_NETLIST=$(GV_TILE)/l1_tile.v FLAT_TOP_NETLIST=$(GV_TOP)/l1_cluster.v \
	  SCAN_TILE_NETLIST=$(GV_TILE)/l1_tile.v SCAN_TOP_NETLIST=$(GATED_TOP)/gated.v VT_MIX_BOUNDS="$(GATED_VT_MIX_BOUNDS)"

gated-check-rules: $(GATED_TILE)/final.def $(GATED_TOP)/final.def $(GATED_TILE)/l1_tile.lef $(RULES)
	python3 scripts/check_rules.py --level l1_tile --def $(GATED_TILE)/final.def --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  --rules $(RULES) --report $(GATED_TILE)/rules_report.txt
	python3 scripts/check_rules.py --level l1_cluster --def $(GATED_TOP)/final.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(GATED_TILE)/l1_tile.lef --rules $(RULES) --report $(GATED_TOP)/rules_report.txt

gated-grid-drop: $(GATED_TOP)/grid_drop.log
$(GATED_TOP)/grid_drop.log: export GRID_SOURCES := $(abspath $(TOP)/grid_sources.toml)
$(GATED_TOP)/grid_drop.log: $(GATED_TOP)/gated.odb $(TOP)/grid_sources.toml $(GATED_TILE_VIEWS) \
		flow/l1_cluster/grid_drop.tcl flow/l1_cluster/settings.tcl
	@cd $(GATED_TOP) && DESIGN=l1_cluster RESULTS_DIR=$(abspath $(GATED_TOP)) REPORTS_DIR=$(abspath $(GATED_TOP)/reports) \
	  STAGE_INPUT=$(abspath $<) SDC_FILE=$(abspath $(SDC_l1_cluster)) LIB_FILES="$(call corner_libs,SS)" \
	  MACRO_LIBS="$(call MACRO_LIBS_gated_top,SS)" $(PNR_RUN) $(FLOW_DIR)/l1_cluster/grid_drop.tcl > grid_drop.log 2>&1 \
	  || { tail -20 grid_drop.log; exit 1; }
	@grep "grid drop" $@

gated-check-abstract: $(GV_TOP)/l1_cluster.lef $(RULES)
	python3 scripts/check_abstract.py --lef $< --tech $(TECH_LEF) --rules $(RULES)

# check_handoff.py finds each level's run under its name
GATED_HANDOFF := $(GATED_CHECKS)/handoff
GATED_HANDOFF_CASES := $(foreach level,l1_tile l1_cluster,$(foreach mode,$(VIEW_MODES),$(foreach role,slow fast,$(level).$(mode).$(role))))

define gated_handoff_timing_rule
$(GATED_HANDOFF)/$(1).txt: gated-views
	@mkdir -p $$(@D)
	LIBS="$(call gated_libs,$(call handoff_field,$(1),1),$(call handoff_field,$(1),3))" \
	  NETLIST=$(GATED_VIEWS)/$(call handoff_field,$(1),1)/$(call handoff_field,$(1),1).v DESIGN=$(call handoff_field,$(1),1) \
	  SPEF=$(GATED_VIEWS)/$(call handoff_field,$(1),1)/$(call handoff_field,$(1),1)_$(call handoff_field,$(1),3).spef \
	  SDC=$(GATED_VIEWS)/$(call handoff_field,$(1),1)/$(1).sdc OUT=$$@ \
	  sta -no_splash -exit scripts/handoff_timing.tcl > $(GATED_HANDOFF)/$(1).log 2>&1 \
	  || { rm -f $$@; grep -v '^Warning' $(GATED_HANDOFF)/$(1).log | tail -5; exit 1; }
endef
$(foreach case,$(GATED_HANDOFF_CASES),$(eval $(call gated_handoff_timing_rule,$(case))))

gated-check-handoff: $(foreach case,$(GATED_HANDOFF_CASES),$(GATED_HANDOFF)/$(case).txt)
	@mkdir -p $(GATED)/signoff_runs
	ln -sfn $(abspath $(BUILD)/signoff/l1_tile_gated) $(GATED)/signoff_runs/l1_tile
	ln -sfn $(abspath $(BUILD)/signoff/l1_cluster_gated) $(GATED)/signoff_runs/l1_cluster
	python3 scripts/check_handoff.py --signoff $(GATED)/signoff_runs --results $(GATED_HANDOFF) \
	  --cases $(GATED_HANDOFF_CASES) --report $(GATED_HANDOFF)/summary.txt

# Endpoints within 10 ps of their limit, functional mode, setup at SS and hold at FF, on the hand-off views of
# release 1.2 and of release 1.3
NEAR_LIMIT := $(GATED_CHECKS)/near_limit
near_views = $(if $(filter before,$(1)),$(RECOVER_VIEWS),$(GATED_VIEWS))
near_tile_lib = $(if $(filter before,$(1)),$(RECOVER_TILE),$(GATED_TILE))/l1_tile_$(2).lib

define near_limit_rule
$(NEAR_LIMIT)/$(1).$(2).$(3).txt: scripts/near_limit.tcl
	@mkdir -p $$(@D)
	LIBS="$(call corner_libs,$(view_corner_$(3))) $(SRAM_LIB) $(if $(filter l1_cluster,$(2)),$(abspath $(call near_tile_lib,$(1),$(3))))" \
	  NETLIST=$(call near_views,$(1))/$(2)/$(2).v DESIGN=$(2) SPEF=$(call near_views,$(1))/$(2)/$(2)_$(3).spef \
	  SDC=$(call near_views,$(1))/$(2)/$(2).func.$(3).sdc CHECK=$(if $(filter slow,$(3)),max,min) NEAR=10 OUT=$$@ \
	  sta -no_splash -exit scripts/near_limit.tcl > $(NEAR_LIMIT)/$(1).$(2).$(3).log 2>&1 \
	  || { rm -f $$@; grep -v '^Warning' $(NEAR_LIMIT)/$(1).$(2).$(3).log | tail -5; exit 1; }
endef
$(foreach when,before after,$(foreach level,l1_tile l1_cluster,$(foreach role,slow fast,\
	$(eval $(call near_limit_rule,$(when),$(level),$(role))))))

gated-near-limit: $(foreach when,before after,$(foreach level,l1_tile l1_cluster,$(foreach role,slow fast,\
	$(NEAR_LIMIT)/$(when).$(level).$(role).txt)))
	@cat $^

# Picture of the new tile with its clock gates and clock tree
doc/l1_tile_gated.png: $(GATED_TILE)/final.def scripts/picture_gated.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)" DEF=$< PNG=$@ WIDTH=$(PICTURE_WIDTH) \
	  openroad -no_splash -exit scripts/picture_gated.tcl > $(GATED_TILE)/picture.log 2>&1 \
	  || { tail -20 $(GATED_TILE)/picture.log; exit 1; }

# The count must fail on views whose parasitics are missing: the tile's netlist with its first 1,000 nets of parasitics
near-limit-bad: $(RV_TILE)/l1_tile.v $(RV_TILE)/l1_tile_slow.spef scripts/near_limit.tcl
	@mkdir -p $(NEAR_LIMIT)
	awk '/^\*D_NET/ { nets++ } nets <= 1000 { print }' $(RV_TILE)/l1_tile_slow.spef > $(NEAR_LIMIT)/bad.spef
	@if LIBS="$(call corner_libs,SS) $(SRAM_LIB)" NETLIST=$(RV_TILE)/l1_tile.v DESIGN=l1_tile SPEF=$(NEAR_LIMIT)/bad.spef \
	  SDC=$(RV_TILE)/l1_tile.func.slow.sdc CHECK=max NEAR=10 OUT=$(NEAR_LIMIT)/bad.txt \
	  sta -no_splash -exit scripts/near_limit.tcl > $(NEAR_LIMIT)/bad.log 2>&1; then \
	  echo "near-limit-bad: the count passed views without parasitics"; exit 1; fi
	@grep "^FAIL" $(NEAR_LIMIT)/bad.log
	@echo "near-limit-bad: the count failed as it must"
