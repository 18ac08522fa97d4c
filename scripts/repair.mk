# Release 1.4: the APB block's reset handshake and the ports' reset in test mode repaired, as changes on the
# routed tile and block of release 1.3, for inclusion at the end of the Makefile

REPAIR := $(BUILD)/repair
REPAIR_SRC := $(REPAIR)/src
REPAIR_PATCHES := $(sort $(wildcard eco/repair/*.patch))

.PHONY: repair-src

# The patched copy: the change of release 1.1, the clock gates of release 1.3, then the repairs
repair-src: $(REPAIR)/design.json $(REPAIR)/l1_tile.json

$(REPAIR)/design.json $(REPAIR)/l1_tile.json &: $(ECO_PATCHES) $(GATED_PATCHES) $(REPAIR_PATCHES) $(ECO_SOURCES) \
		designs/l1_tile.json scripts/eco_design.py
	rm -rf $(REPAIR_SRC)
	mkdir -p $(REPAIR_SRC)
	cp -r rtl tb design.json designs $(REPAIR_SRC)/
	for patch in $(ECO_PATCHES) $(GATED_PATCHES) $(REPAIR_PATCHES); do patch -s -p0 -d $(REPAIR_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(REPAIR_SRC)/design.json --prefix $(REPAIR_SRC) --out $(REPAIR)/design.json
	python3 scripts/eco_design.py --design $(REPAIR_SRC)/designs/l1_tile.json --prefix $(REPAIR_SRC) --out $(REPAIR)/l1_tile.json

# The tile: test_mode tied low at the gates of release 1.3's routed tile that read it (flow/l1_tile/repair.tcl).
# Synthesis of release 1.3 gave four such gates: the local reset select and port_open.
REPAIR_TILE := $(REPAIR)/l1_tile
REPAIR_TILE_TIE_PINS := 4

.PHONY: repair repair-tile repair-top

repair: repair-tile repair-top

# One stage on a routed level of release 1.3: $(1) level, $(2) script, $(3) input, $(4) macro Liberty per corner,
# $(5) macro LEFs, $(6) further variables
define run_repair
	@mkdir -p $(REPAIR)/$(1)/reports
	@echo "$(1) (release 1.4): $(2) ($(REPAIR_CORNERS))"
	@cd $(REPAIR)/$(1) && DESIGN=$(1) RESULTS_DIR=$(abspath $(REPAIR)/$(1)) REPORTS_DIR=$(abspath $(REPAIR)/$(1)/reports) \
	  STAGE_INPUT=$(abspath $(3)) SDC_FILE=$(abspath $(SDC_$(1))) RULES_TCL=$(abspath $(RULES)) \
	  CORNERS="$(REPAIR_CORNERS)" CORNER_ROLE=slow LIB_FILES="$(call corner_libs,SS)" \
	  MACRO_LIBS="$(call $(4),SS)" MACRO_LEFS="$(5)" \
	  $(foreach corner,$(REPAIR_CORNERS),LIB_FILES_$(corner)="$(call corner_libs,$(corner))" \
	    MACRO_LIBS_$(corner)="$(call $(4),$(corner))") \
	  $(6) $(PNR_RUN) $(FLOW_DIR)/$(2).tcl > $(notdir $(2)).log 2>&1 || { tail -30 $(notdir $(2)).log; exit 1; }
endef

MACRO_LIBS_repair_tile = $(SRAM_LIB)

$(REPAIR_TILE)/repair.odb $(REPAIR_TILE)/repair.def $(REPAIR_TILE)/repair.v &: $(GATED_TILE)/recover.odb \
		$(call stamp,$(GATED_TILE_COMMON) flow/common/clock.tcl flow/common/eco.tcl flow/common/tie_off.tcl \
		flow/l1_tile/repair.tcl) $(RULES)
	$(call run_repair,l1_tile,l1_tile/repair,$<,MACRO_LIBS_repair_tile,$(MACRO_LEFS_l1_tile),\
	  LAYOUT_SETTINGS=$(abspath $(GATED_SETTINGS)) TIE_PINS=$(REPAIR_TILE_TIE_PINS))

$(REPAIR_TILE)/final.def: $(REPAIR_TILE)/repair.def
	cp $< $@

$(REPAIR_TILE)/final.gds: $(REPAIR_TILE)/final.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)" \
	  -rd in_def=$< -rd cells="$(SC_GDS)" -rd top=l1_tile -rd allow_empty='fakeram7_.*' -rd out=$@ \
	  > $(REPAIR_TILE)/gds.log 2>&1 || { tail -20 $(REPAIR_TILE)/gds.log; exit 1; }

# Timing views, one corner a run; the LEF keeps the shape of release 1.0's
REPAIR_TILE_VIEWS := $(REPAIR_TILE)/l1_tile.lef $(foreach role,$(VIEW_ROLES),$(REPAIR_TILE)/l1_tile_$(role).lib)
REPAIR_TILE_VIEW_INPUTS = $(REPAIR_TILE)/repair.odb $(TILE)/abstract.sdc $(call stamp,$(GATED_TILE_COMMON) flow/l1_tile/abstract.tcl)

define repair_tile_view
	@mkdir -p $(REPAIR_TILE)/reports
	@echo "l1_tile (release 1.4): l1_tile/abstract ($(1))"
	@cd $(REPAIR_TILE) && DESIGN=l1_tile RESULTS_DIR=$(abspath $(REPAIR_TILE)) REPORTS_DIR=$(abspath $(REPAIR_TILE)/reports) \
	  LAYOUT_SETTINGS=$(abspath $(GATED_SETTINGS)) STAGE_INPUT=$(abspath $(REPAIR_TILE)/repair.odb) \
	  SDC_FILE=$(abspath $(TILE)/abstract.sdc) RULES_TCL=$(abspath $(RULES)) CORNERS=$(1) \
	  CORNER_ROLE=$(call corner_role,$(1)) LIB_FILES="$(call corner_libs,$(1))" MACRO_LIBS="$(SRAM_LIB)" \
	  MACRO_LEFS="$(MACRO_LEFS_l1_tile)" $(PNR_RUN) $(FLOW_DIR)/l1_tile/abstract.tcl > abstract_$(1).log 2>&1 \
	  || { tail -30 abstract_$(1).log; exit 1; }
endef

$(REPAIR_TILE)/l1_tile.lef $(REPAIR_TILE)/l1_tile_slow.lib $(REPAIR_TILE)/l1_tile.v &: $(REPAIR_TILE_VIEW_INPUTS)
	$(call repair_tile_view,SS)
	@cmp -s $(REPAIR_TILE)/l1_tile.lef $(TILE)/l1_tile.lef || diff $(TILE)/l1_tile.lef $(REPAIR_TILE)/l1_tile.lef | head -20

$(REPAIR_TILE)/l1_tile_typical.lib: $(REPAIR_TILE_VIEW_INPUTS)
	$(call repair_tile_view,TT)

$(REPAIR_TILE)/l1_tile_fast.lib: $(REPAIR_TILE_VIEW_INPUTS)
	$(call repair_tile_view,FF)

# The tile's synthesis from the repaired RTL is part of the tile: its sign-off configuration reads it for the size,
# proof and gate-level checks, and its proof against the layout reads it too.
repair-tile: $(REPAIR_TILE)/final.def $(REPAIR_TILE)/final.gds $(REPAIR_TILE_VIEWS) $(REPAIR_TILE_NETLIST)

# The block: the APB block's cones that differ between the syntheses of release 1.1 and 1.4 patched into the
# routed block of release 1.3 (scripts/eco_cones.py, flow/l1_cluster/repair.tcl), and test_mode tied low at the
# top's own gates that read it, except the bypasses that stay: those of the synchronisers and the distribution
# register, and the tiles' pins. Synthesis of release 1.1 gave four such gates: the local reset select and
# port_open.
REPAIR_TOP := $(REPAIR)/l1_cluster
REPAIR_SCOPE := u_apb_regs.*
REPAIR_KEEP := u_rst_local.u_bypass.*
REPAIR_TIE_KEEP := g_tile* u_rst_sync.* u_rst_dist.* u_prst_sync.* u_prst_local.*
REPAIR_TOP_TIE_PINS := 4

.PHONY: repair-patch
repair-patch: $(REPAIR_TOP)/patch.tcl

$(REPAIR_TOP)/patch.tcl: $(REPAIR_TOP)/synth.v $(ECO_TOP)/synth.v $(TILE)/l1_tile.lef scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(ECO_TOP)/synth.v --new $(REPAIR_TOP)/synth.v --top l1_cluster \
	  --macro-lef $(TILE)/l1_tile.lef $(SRAM_LEF) --scope '$(REPAIR_SCOPE)' --keep '$(REPAIR_KEEP)' --prefix eco_repair \
	  --out $@ > $(REPAIR_TOP)/patch.log
	@head -1 $(REPAIR_TOP)/patch.log

# The patch is tracked by content, so that a synthesis run that gives the same cones does not set off the stage.
$(eval $(call track,$(REPAIR_TOP)/patch.tcl))

MACRO_LIBS_repair_top = $(SRAM_LIB) $(abspath $(REPAIR_TILE)/l1_tile_$(call corner_role,$(1)).lib)

$(REPAIR_TOP)/repair.odb $(REPAIR_TOP)/repair.def $(REPAIR_TOP)/repair.v $(REPAIR_TOP)/scan_chains.txt &: \
		$(GATED_TOP)/gated.odb $(GATED_TOP)/scan_chains.txt $(REPAIR_TILE_VIEWS) \
		$(call stamp,$(REPAIR_TOP)/patch.tcl $(TOP_COMMON) flow/common/clock.tcl flow/common/eco.tcl flow/common/scan.tcl \
		flow/common/tie_off.tcl flow/l1_cluster/repair.tcl $(ROUTE_HOOK) $(TOP_REPAIR_HOOK)) $(RULES)
	$(call run_repair,l1_cluster,l1_cluster/repair,$(GATED_TOP)/gated.odb,MACRO_LIBS_repair_top,\
	  $(SRAM_LEF) $(abspath $(REPAIR_TILE)/l1_tile.lef),\
	  ECO_PATCH=$(abspath $(REPAIR_TOP)/patch.tcl) ECO_SCOPE='$(REPAIR_SCOPE)' TIE_KEEP='$(REPAIR_TIE_KEEP)' \
	  TIE_PINS=$(REPAIR_TOP_TIE_PINS) SCAN_CHAINS=$(abspath $(GATED_TOP)/scan_chains.txt))

$(REPAIR_TOP)/final.def: $(REPAIR_TOP)/repair.def
	cp $< $@

$(REPAIR_TOP)/final.gds: $(REPAIR_TOP)/final.def $(REPAIR_TILE)/final.gds $(REPAIR_TILE)/l1_tile.lef scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(abspath $(REPAIR_TILE)/l1_tile.lef)" \
	  -rd in_def=$< -rd cells="$(SC_GDS) $(abspath $(REPAIR_TILE)/final.gds)" -rd top=l1_cluster -rd allow_empty='fakeram7_.*' \
	  -rd out=$@ > $(REPAIR_TOP)/gds.log 2>&1 || { tail -20 $(REPAIR_TOP)/gds.log; exit 1; }

repair-top: $(REPAIR_TOP)/final.def $(REPAIR_TOP)/final.gds
