# Physical flow of l1_tile and l1_cluster

include tools/tools.mk
include tools/pnr.mk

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
# $(4) corner (SS, TT or FF), $(5) SDC
corner_role = $(if $(filter TT,$(1)),typical,$(if $(filter FF,$(1)),fast,slow))
define run_stage
	@mkdir -p $(BUILD)/$(1)/reports
	@echo "$(1): $(2) ($(or $(4),SS))"
	@cd $(BUILD)/$(1) && DESIGN=$(1) RESULTS_DIR=$(abspath $(BUILD)/$(1)) REPORTS_DIR=$(abspath $(BUILD)/$(1)/reports) \
	  STAGE_INPUT=$(abspath $(3)) SDC_FILE=$(abspath $(or $(5),$(SDC_$(1)))) RULES_TCL=$(abspath $(RULES)) \
	  CORNER_ROLE=$(call corner_role,$(or $(4),SS)) LIB_FILES="$(call corner_libs,$(or $(4),SS))" \
	  MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	  $(PNR_RUN) $(FLOW_DIR)/$(2).tcl > $(notdir $(2))$(if $(4),_$(4)).log 2>&1 \
	  || { tail -30 $(notdir $(2))$(if $(4),_$(4)).log; exit 1; }
endef

.PHONY: all rules tile tile-floorplan tile-place tile-abstract top top-floorplan top-place pictures \
	check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-bad clean-layout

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

tile: tile-place tile-abstract
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb
tile-abstract: $(TILE)/l1_tile.lef $(TILE)/l1_tile_slow.lib $(TILE)/l1_tile_typical.lib $(TILE)/l1_tile_fast.lib

$(TILE)/floorplan.odb: $(call stamp,$(TILE_NETLIST) $(TILE_COMMON) flow/common/scan.tcl flow/l1_tile/floorplan.tcl \
		flow/l1_tile/pdn.tcl flow/l1_tile/pin_order.txt) $(RULES)
	$(call run_stage,l1_tile,l1_tile/floorplan,$(TILE_NETLIST))

$(TILE)/place.odb $(TILE)/place.def $(TILE)/placed.v $(TILE)/scan_chains.txt &: $(TILE)/floorplan.odb \
		$(call stamp,$(TILE_COMMON) flow/common/scan.tcl flow/common/place.tcl) $(RULES)
	$(call run_stage,l1_tile,common/place,$<)

# Views of the placed tile for the top, one corner a session, from constraints without the
# input drivers, which the view would otherwise count into every arc
$(TILE)/abstract.sdc: $(call stamp,$(SDC_l1_tile))
	@mkdir -p $(@D)
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } { if (!/\\$$/) skip = 0 }' $(SDC_l1_tile) > $@

$(TILE)/l1_tile.lef $(TILE)/l1_tile_slow.lib &: $(TILE)/place.odb $(TILE)/abstract.sdc $(call stamp,$(TILE_COMMON) flow/l1_tile/abstract.tcl)
	$(call run_stage,l1_tile,l1_tile/abstract,$<,SS,$(TILE)/abstract.sdc)

$(TILE)/l1_tile_typical.lib: $(TILE)/place.odb $(TILE)/abstract.sdc $(call stamp,$(TILE_COMMON) flow/l1_tile/abstract.tcl)
	$(call run_stage,l1_tile,l1_tile/abstract,$<,TT,$(TILE)/abstract.sdc)

$(TILE)/l1_tile_fast.lib: $(TILE)/place.odb $(TILE)/abstract.sdc $(call stamp,$(TILE_COMMON) flow/l1_tile/abstract.tcl)
	$(call run_stage,l1_tile,l1_tile/abstract,$<,FF,$(TILE)/abstract.sdc)

# l1_cluster
TOP := $(BUILD)/l1_cluster
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
SDC_l1_cluster ?= constraints/l1_cluster.func.sdc
MACRO_LEFS_l1_cluster = $(SRAM_LEF) $(abspath $(TILE)/l1_tile.lef)
MACRO_LIBS_l1_cluster = $(SRAM_LIB) $(abspath $(TILE)/l1_tile_slow.lib)
TOP_COMMON := flow/common/setup.tcl flow/l1_cluster/settings.tcl $(SDC_l1_cluster)

top: top-place
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb

$(TOP)/floorplan.odb: $(TILE)/l1_tile.lef $(TILE)/l1_tile_slow.lib $(call stamp,$(TOP_NETLIST) $(TOP_COMMON) \
		flow/common/scan.tcl flow/l1_cluster/floorplan.tcl flow/l1_cluster/pdn.tcl flow/l1_tile/pin_order.txt) $(RULES)
	$(call run_stage,l1_cluster,l1_cluster/floorplan,$(TOP_NETLIST))

$(TOP)/place.odb $(TOP)/place.def $(TOP)/scan_chains.txt &: $(TOP)/floorplan.odb \
		$(call stamp,$(TOP_COMMON) flow/common/scan.tcl flow/common/place.tcl) $(RULES)
	$(call run_stage,l1_cluster,common/place,$<)

# Pictures of the placed levels
PICTURE_WIDTH ?= 900
pictures: doc/l1_tile_placed.png doc/l1_cluster_placed.png
doc/%_placed.png: $(BUILD)/%/place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(if $(filter l1_cluster,$*),$(abspath $(TILE)/l1_tile.lef))" \
	  DEF=$< PNG=$@ WIDTH=$(PICTURE_WIDTH) openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/$*/picture.log 2>&1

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

clean-layout:
	rm -rf $(TILE)/*.odb $(TILE)/*.def $(TOP)/*.odb $(TOP)/*.def

$(foreach file,$(sort scripts/make_rules.py $(TECH_LEF) $(SC_LEFS) $(MAKE_TRACKS) $(TILE_NETLIST) $(TOP_NETLIST) \
	$(TILE_COMMON) $(TOP_COMMON) $(wildcard flow/*/*.tcl) flow/l1_tile/pin_order.txt),$(eval $(call track,$(file))))
