# Physical flow of l1_tile and l1_cluster

include tools/tools.mk
include tools/pnr.mk
include scripts/logic.mk
include scripts/ci.mk

BUILD ?= build
FLOW_DIR := $(CURDIR)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STAMPS := $(BUILD)/stamps

export PLATFORM_DIR FLOW_DIR
export PLACE_SITE := asap7sc7p5t
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Liberty of one corner (SS, TT or FF) in every flavour; the SRAM has one view only
VTS ?= LVT RVT SLVT
corner_libs = $(filter-out %FAKE.lib,$(foreach vt,$(VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)))
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Inputs are tracked by content: a stage reruns when the checksum of one of them changes.
stamp = $(foreach file,$(1),$(STAMPS)$(abspath $(file)).sha256)
define track
$(STAMPS)$(abspath $(1)).sha256: $(1)
	@mkdir -p $$(@D)
	@sha256sum $$< | cmp -s - $$@ || sha256sum $$< > $$@
endef

# One stage of one level: $(1) level, $(2) script under flow/, $(3) input netlist or database,
# $(4) corners (SS, TT or FF; several for a stage that repairs at more than one), $(5) SDC
corner_role = $(if $(filter TT,$(1)),typical,$(if $(filter FF,$(1)),fast,slow))
macro_libs = $(or $(MACRO_LIBS_$(1)_$(2)),$(MACRO_LIBS_$(1)))
stage_log = $(notdir $(1))$(if $(filter 1,$(words $(2))),_$(2)).log
define run_stage
	@mkdir -p $(BUILD)/$(1)/reports
	@echo "$(1): $(2) ($(or $(4),SS))"
	@cd $(BUILD)/$(1) && DESIGN=$(1) RESULTS_DIR=$(abspath $(BUILD)/$(1)) REPORTS_DIR=$(abspath $(BUILD)/$(1)/reports) \
	  STAGE_INPUT=$(abspath $(3)) SDC_FILE=$(abspath $(or $(5),$(SDC_$(1)))) RULES_TCL=$(abspath $(RULES)) \
	  CORNERS="$(or $(4),SS)" CORNER_ROLE=$(call corner_role,$(firstword $(or $(4),SS))) \
	  LIB_FILES="$(call corner_libs,$(firstword $(or $(4),SS)))" \
	  MACRO_LIBS="$(call macro_libs,$(1),$(firstword $(or $(4),SS)))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  $(foreach corner,$(or $(4),SS),LIB_FILES_$(corner)="$(call corner_libs,$(corner))" \
	    MACRO_LIBS_$(corner)="$(call macro_libs,$(1),$(corner))") \
	  $(PNR_RUN) $(FLOW_DIR)/$(2).tcl > $(call stage_log,$(2),$(4)) 2>&1 \
	  || { tail -30 $(call stage_log,$(2),$(4)); exit 1; }
endef

.PHONY: all rules tile tile-floorplan tile-place tile-cts tile-route tile-eco tile-final tile-views tile-abstract \
	top top-floorplan top-place top-cts top-route top-eco top-final top-grid-drop top-grid-drop-bad pictures \
	check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-bad \
	check-rules check-rules-tile check-rules-top check-rules-bad signoff-layout clean-layout

all: tile top

# Manufacturability rules from the installed kit
RULES := $(BUILD)/rules/asap7.tcl
rules: $(RULES)
$(RULES): $(call stamp,scripts/make_rules.py $(TECH_LEF) $(SC_LEFS) $(MAKE_TRACKS))
	@mkdir -p $(@D)
	python3 scripts/make_rules.py --tech $(TECH_LEF) --tracks $(MAKE_TRACKS) --cells $(SC_LEFS) -o $@

# l1_tile
TILE := $(BUILD)/l1_tile
TILE_NETLIST ?= $(TILE_BUILD)/synth.v
SDC_l1_tile ?= constraints/l1_tile.func.sdc
MACRO_LEFS_l1_tile := $(SRAM_LEF)
MACRO_LIBS_l1_tile := $(SRAM_LIB)
TILE_COMMON := flow/common/setup.tcl flow/l1_tile/settings.tcl $(SDC_l1_tile)

tile: tile-final tile-views
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/route.odb
tile-eco: $(TILE)/eco.odb
tile-final: $(TILE)/final.def $(TILE)/final.gds
tile-views: $(TILE)/l1_tile.lef $(TILE)/l1_tile_slow.lib $(TILE)/l1_tile_typical.lib $(TILE)/l1_tile_fast.lib
tile-abstract: tile-views

$(TILE)/floorplan.odb: $(call stamp,$(TILE_NETLIST) $(TILE_COMMON) flow/common/scan.tcl flow/l1_tile/floorplan.tcl \
		flow/l1_tile/pdn.tcl flow/l1_tile/pin_order.txt) $(RULES)
	$(call run_stage,l1_tile,l1_tile/floorplan,$(TILE_NETLIST))

$(TILE)/place.odb $(TILE)/place.def $(TILE)/placed.v $(TILE)/scan_chains.txt &: $(TILE)/floorplan.odb \
		$(call stamp,$(TILE_COMMON) flow/common/scan.tcl flow/common/place.tcl) $(RULES)
	$(call run_stage,l1_tile,common/place,$<)

# Clock tree, routing and the change round repair at the slow and fast corners
REPAIR_CORNERS := SS FF

$(TILE)/cts.odb $(TILE)/cts.def &: $(TILE)/place.odb $(call stamp,$(TILE_COMMON) flow/common/clock.tcl flow/l1_tile/cts.tcl) $(RULES)
	$(call run_stage,l1_tile,l1_tile/cts,$<,$(REPAIR_CORNERS))

$(TILE)/route.odb $(TILE)/route.def &: $(TILE)/cts.odb $(call stamp,$(TILE_COMMON) flow/common/clock.tcl flow/l1_tile/route.tcl $(ROUTE_HOOK)) $(RULES)
	$(call run_stage,l1_tile,l1_tile/route,$<,$(REPAIR_CORNERS))

$(TILE)/eco.odb $(TILE)/eco.def &: $(TILE)/route.odb $(call stamp,$(TILE_COMMON) flow/common/clock.tcl flow/common/eco.tcl flow/l1_tile/eco.tcl $(ROUTE_HOOK)) $(RULES)
	$(call run_stage,l1_tile,l1_tile/eco,$<,$(REPAIR_CORNERS))

# GDS: the routed DEF with the cells' layouts; the SRAM has none
SC_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(TILE)/eco.gds: $(TILE)/eco.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)" \
	  -rd in_def=$< -rd cells="$(SC_GDS)" -rd top=l1_tile -rd allow_empty='fakeram7_.*' -rd out=$@ > $(TILE)/gds.log 2>&1 \
	  || { tail -20 $(TILE)/gds.log; exit 1; }

$(TILE)/final.def: $(TILE)/eco.def
	cp $< $@
$(TILE)/final.gds: $(TILE)/eco.gds
	cp $< $@

# Hand-off views of the finished tile, one corner a run, from constraints without the input
# drivers, which the view would otherwise count into every arc
$(TILE)/abstract.sdc: $(call stamp,$(SDC_l1_tile))
	@mkdir -p $(@D)
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } { if (!/\\$$/) skip = 0 }' $(SDC_l1_tile) > $@

TILE_VIEW_INPUTS = $(TILE)/eco.odb $(TILE)/abstract.sdc $(call stamp,$(TILE_COMMON) flow/l1_tile/abstract.tcl)

$(TILE)/l1_tile.lef $(TILE)/l1_tile_slow.lib $(TILE)/l1_tile.v $(TILE)/l1_tile_slow.spef &: $(TILE_VIEW_INPUTS)
	$(call run_stage,l1_tile,l1_tile/abstract,$<,SS,$(TILE)/abstract.sdc)

$(TILE)/l1_tile_typical.lib: $(TILE_VIEW_INPUTS)
	$(call run_stage,l1_tile,l1_tile/abstract,$<,TT,$(TILE)/abstract.sdc)

$(TILE)/l1_tile_fast.lib: $(TILE_VIEW_INPUTS)
	$(call run_stage,l1_tile,l1_tile/abstract,$<,FF,$(TILE)/abstract.sdc)

# l1_cluster
TOP := $(BUILD)/l1_cluster
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
SDC_l1_cluster ?= constraints/l1_cluster.func.sdc
MACRO_LEFS_l1_cluster = $(SRAM_LEF) $(abspath $(TILE)/l1_tile.lef)
MACRO_LIBS_l1_cluster = $(SRAM_LIB) $(abspath $(TILE)/l1_tile_slow.lib)
MACRO_LIBS_l1_cluster_FF = $(SRAM_LIB) $(abspath $(TILE)/l1_tile_fast.lib)
TOP_COMMON := flow/common/setup.tcl flow/l1_cluster/settings.tcl $(SDC_l1_cluster)
TOP_TILE_VIEWS := $(TILE)/l1_tile.lef $(TILE)/l1_tile_slow.lib $(TILE)/l1_tile_fast.lib

top: top-final
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.def $(TOP)/final.gds

$(TOP)/floorplan.odb: $(TILE)/l1_tile.lef $(TILE)/l1_tile_slow.lib $(call stamp,$(TOP_NETLIST) $(TOP_COMMON) \
		flow/common/scan.tcl flow/l1_cluster/floorplan.tcl flow/l1_cluster/pdn.tcl flow/l1_tile/pin_order.txt) $(RULES)
	$(call run_stage,l1_cluster,l1_cluster/floorplan,$(TOP_NETLIST))

$(TOP)/place.odb $(TOP)/place.def $(TOP)/scan_chains.txt &: $(TOP)/floorplan.odb \
		$(call stamp,$(TOP_COMMON) flow/common/scan.tcl flow/l1_cluster/place.tcl $(TOP_REPAIR_HOOK)) $(RULES)
	$(call run_stage,l1_cluster,l1_cluster/place,$<)

$(TOP)/cts.odb $(TOP)/cts.def &: $(TOP)/place.odb $(TOP_TILE_VIEWS) \
		$(call stamp,$(TOP_COMMON) flow/common/clock.tcl flow/l1_cluster/cts.tcl $(TOP_REPAIR_HOOK)) $(RULES)
	$(call run_stage,l1_cluster,l1_cluster/cts,$<,$(REPAIR_CORNERS))

$(TOP)/route.odb $(TOP)/route.def &: $(TOP)/cts.odb $(TOP_TILE_VIEWS) \
		$(call stamp,$(TOP_COMMON) flow/common/clock.tcl flow/l1_cluster/route.tcl $(ROUTE_HOOK) $(TOP_REPAIR_HOOK)) $(RULES)
	$(call run_stage,l1_cluster,l1_cluster/route,$<,$(REPAIR_CORNERS))

$(TOP)/eco.odb $(TOP)/eco.def &: $(TOP)/route.odb $(TOP_TILE_VIEWS) \
		$(call stamp,$(TOP_COMMON) flow/common/clock.tcl flow/common/eco.tcl flow/l1_cluster/eco.tcl $(ROUTE_HOOK) $(TOP_REPAIR_HOOK)) $(RULES)
	$(call run_stage,l1_cluster,l1_cluster/eco,$<,$(REPAIR_CORNERS))

# GDS of the top with the tile's own GDS in each tile
$(TOP)/eco.gds: $(TOP)/eco.def $(TILE)/final.gds scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(abspath $(TILE)/l1_tile.lef)" \
	  -rd in_def=$< -rd cells="$(SC_GDS) $(abspath $(TILE)/final.gds)" -rd top=l1_cluster -rd allow_empty='fakeram7_.*' \
	  -rd out=$@ > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

$(TOP)/final.def: $(TOP)/eco.def
	cp $< $@
$(TOP)/final.gds: $(TOP)/eco.gds
	cp $< $@

# Static drop of the top's grid before routing, fed at the bumps over its M9 straps, and a case with
# two bumps in all that must fail
top-grid-drop: $(TOP)/grid_drop.log
$(TOP)/grid_sources.toml: $(TOP)/place.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< --out $@
$(TOP)/grid_drop.log: export GRID_SOURCES := $(abspath $(TOP)/grid_sources.toml)
$(TOP)/grid_drop.log: $(TOP)/place.odb $(TOP)/grid_sources.toml $(TOP_TILE_VIEWS) flow/l1_cluster/grid_drop.tcl flow/l1_cluster/settings.tcl
	$(call run_stage,l1_cluster,l1_cluster/grid_drop,$<)
	@grep "grid drop" $@

top-grid-drop-bad: export GRID_SOURCES := $(abspath tests/cases/grid_drop_bad/sources.toml)
top-grid-drop-bad: $(TOP)/place.odb $(TOP_TILE_VIEWS)
	@if $(MAKE) --no-print-directory top-grid-drop-bad-run > /dev/null 2>&1; then \
	  echo "top-grid-drop-bad: the drop run passed a grid fed at two bumps"; exit 1; fi
	@grep "grid drop" $(TOP)/grid_drop.log
	@rm -f $(TOP)/grid_drop.log
	@echo "top-grid-drop-bad: the drop run failed as it must"

top-grid-drop-bad-run:
	$(call run_stage,l1_cluster,l1_cluster/grid_drop,$(TOP)/place.odb)

# Pictures of the placed levels, and of the routed block for the README
PICTURE_WIDTH ?= 900
pictures: doc/l1_tile_placed.png doc/l1_cluster_placed.png doc/l1_cluster_routed.png
doc/%_placed.png: $(BUILD)/%/place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(if $(filter l1_cluster,$*),$(abspath $(TILE)/l1_tile.lef))" \
	  DEF=$< PNG=$@ WIDTH=$(PICTURE_WIDTH) openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/$*/picture.log 2>&1

doc/l1_cluster_routed.png: $(TOP)/final.def $(TILE)/l1_tile.lef scripts/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(abspath $(TILE)/l1_tile.lef)" \
	  DEF=$< PNG=$@ WIDTH=$(PICTURE_WIDTH) openroad -no_splash -exit scripts/picture_routed.tcl > $(TOP)/picture_routed.log 2>&1

# Floorplan check, on the placed levels and on a bad case that must fail
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: $(TILE)/place.def $(TILE)/scan_chains.txt $(RULES)
	python3 scripts/check_floorplan.py --level l1_tile --def $(TILE)/place.def --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  --settings flow/l1_tile/settings.tcl --pin-order flow/l1_tile/pin_order.txt --rules $(RULES) \
	  --chains $(TILE)/scan_chains.txt

check-floorplan-top: $(TOP)/place.def $(TOP)/scan_chains.txt $(TILE)/l1_tile.lef $(RULES)
	python3 scripts/check_floorplan.py --level l1_cluster --def $(TOP)/place.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(TILE)/l1_tile.lef \
	  --settings flow/l1_cluster/settings.tcl --pin-order flow/l1_tile/pin_order.txt --rules $(RULES) \
	  --chains $(TOP)/scan_chains.txt

check-floorplan-bad: $(RULES)
	sh tests/cases/floorplan_bad/run.sh $(RULES)

# Manufacturability rules on the finished levels, and on a bad case that must fail
check-rules: check-rules-tile check-rules-top

check-rules-tile: $(TILE)/final.def $(RULES)
	python3 scripts/check_rules.py --level l1_tile --def $(TILE)/final.def --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  --rules $(RULES) --report $(TILE)/rules_report.txt

check-rules-top: $(TOP)/final.def $(TILE)/l1_tile.lef $(RULES)
	python3 scripts/check_rules.py --level l1_cluster --def $(TOP)/final.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(TILE)/l1_tile.lef --rules $(RULES) --report $(TOP)/rules_report.txt

check-rules-bad: $(RULES)
	sh tests/cases/rules_bad/run.sh $(RULES)

# Every level from its netlist to GDS and views, for sign-off
signoff-layout: tile-final tile-views check-rules-tile top-final check-rules-top

clean-layout:
	rm -rf $(TILE)/*.odb $(TILE)/*.def $(TILE)/*.gds $(TOP)/*.odb $(TOP)/*.def

$(foreach file,$(sort scripts/make_rules.py $(TECH_LEF) $(SC_LEFS) $(MAKE_TRACKS) $(TILE_NETLIST) $(TOP_NETLIST) \
	$(TILE_COMMON) $(TOP_COMMON) $(wildcard flow/*/*.tcl) flow/l1_tile/pin_order.txt $(ROUTE_HOOK) $(TOP_REPAIR_HOOK)),$(eval $(call track,$(file))))

# Placement gate of CI, on the placed tile
gate-tile: $(TILE)/place.odb
	$(call run_stage,l1_tile,common/gate,$<)

# The gate must fail on a tile with planted faults
gate-bad: $(TILE)/place.odb
	$(call run_stage,l1_tile,../tests/cases/gate_bad/damage,$<)
	@if $(MAKE) --no-print-directory gate-tile-bad > /dev/null 2>&1; then \
	  echo "gate-bad: the gate passed a tile with planted faults"; exit 1; fi
	@grep "overlaps" $(TILE)/gate.log
	@grep "no supply net" $(TILE)/gate.log
	@echo "gate-bad: the planted faults were found"

gate-tile-bad:
	$(call run_stage,l1_tile,common/gate,$(TILE)/gate_bad.odb)
include scripts/checks.mk

# Supply feed points of the top for the drop analysis, from its M9 straps
power-sources: $(TOP)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(TOP)/final.def --out signoff/l1_cluster.power.toml
include scripts/views.mk
include scripts/eco.mk
include scripts/recover.mk
include scripts/gated.mk
include scripts/repair.mk
include scripts/repair_views.mk
