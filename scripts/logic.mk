# Early sign-off of both levels and the tile's stand-in views, for inclusion after tools/tools.mk

SIGNOFF ?= signoff
TILE_SIGNOFF ?= signoff/l1_tile.toml
TOP_SIGNOFF ?= signoff/l1_cluster.toml
TILE_PLACED_DEF ?= $(TILE_BUILD)/place.def
TILE_SYNTH_VIEW ?= $(TILE_BUILD)/synth_view
TILE_SYNTH_VIEWS := $(foreach corner,slow typical fast,$(TILE_SYNTH_VIEW)_$(corner).lib)

.PHONY: early early-tile early-top tile-synth-view

# The tile on its placed layout once there is one, else on its netlist; the top on its netlist, with the stand-in
# views of the tile until layout writes the tile's own
TILE_EARLY_INPUT ?= $(or $(wildcard $(TILE_PLACED_DEF)),$(TILE_BUILD)/synth.v)
TOP_EARLY_TILE ?= $(if $(wildcard $(TILE_SLOW_LIB)),,$(TILE_SYNTH_VIEW))
early_out = $(if $(EARLY_OUT),--out $(EARLY_OUT)/$(basename $(notdir $(1))).early)

early: early-tile early-top

early-tile: $(TILE_BUILD)/synth.v $(TILE_EARLY_INPUT)
	$(SIGNOFF) run $(TILE_SIGNOFF) --early $(TILE_EARLY_INPUT) $(call early_out,$(TILE_SIGNOFF))

early-top: $(TOP_BUILD)/synth.v $(if $(TOP_EARLY_TILE),$(foreach corner,slow typical fast,$(TOP_EARLY_TILE)_$(corner).lib))
	$(SIGNOFF) run $(TOP_SIGNOFF) --early $(TOP_BUILD)/synth.v $(if $(TOP_EARLY_TILE),-D tile=$(TOP_EARLY_TILE)) \
	  $(call early_out,$(TOP_SIGNOFF))

# Views of the synthesized tile, one corner a session, until layout writes its own
tile-synth-view: $(TILE_SYNTH_VIEWS)

view_corner_slow := SS
view_corner_typical := TT
view_corner_fast := FF
view_libs = $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SRAM_LIB)

$(TILE_SYNTH_VIEW)_%.lib: $(TILE_BUILD)/synth.v $(TILE_BUILD)/view.sdc scripts/tile_view.tcl
	LIBS="$(call view_libs,$(view_corner_$*))" NETLIST=$< SDC=$(TILE_BUILD)/view.sdc VIEW=$@ \
	  sta -no_splash -exit scripts/tile_view.tcl > $(TILE_BUILD)/view_$*.log 2>&1
	@test -s $@ || { tail -20 $(TILE_BUILD)/view_$*.log; exit 1; }

# A driving cell on the clock port would count into every arc of the view.
$(TILE_BUILD)/view.sdc: constraints/l1_tile.func.sdc
	grep -v set_driving_cell $< > $@
