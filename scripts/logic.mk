# Early sign-off of both levels and the tile's stand-in views, for inclusion after tools/tools.mk

SIGNOFF ?= signoff
TILE_PLACED_DEF ?= $(TILE_BUILD)/place.def
TILE_SYNTH_VIEWS := $(foreach corner,slow typical fast,$(TILE_BUILD)/synth_view_$(corner).lib)

.PHONY: early early-tile early-top tile-synth-view

# The tile on its placed layout once there is one, else on its netlist; the top on its netlist
early: early-tile early-top

early-tile: $(TILE_BUILD)/synth.v
	$(SIGNOFF) run signoff/l1_tile.toml --early $(if $(wildcard $(TILE_PLACED_DEF)),$(TILE_PLACED_DEF),$(TILE_BUILD)/synth.v)

early-top: $(TOP_BUILD)/synth.v $(if $(wildcard $(TILE_SLOW_LIB)),,$(TILE_SYNTH_VIEWS))
	$(SIGNOFF) run signoff/l1_cluster.toml --early $(TOP_BUILD)/synth.v \
	  $(if $(wildcard $(TILE_SLOW_LIB)),,-D tile=$(TILE_BUILD)/synth_view)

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

$(TILE_BUILD)/synth_view_%.lib: $(TILE_BUILD)/synth.v $(TILE_BUILD)/view.sdc scripts/tile_view.tcl
	LIBS="$(call view_libs,$(view_corner_$*))" NETLIST=$< SDC=$(TILE_BUILD)/view.sdc VIEW=$@ \
	  sta -no_splash -exit scripts/tile_view.tcl > $(TILE_BUILD)/view_$*.log 2>&1

# A driving cell on the clock port would count into every arc of the view.
$(TILE_BUILD)/view.sdc: constraints/l1_tile.func.sdc
	grep -v set_driving_cell $< > $@
