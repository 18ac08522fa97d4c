# Synthesis and equivalence, for inclusion by the project's Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS ?= LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIB := $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

TILE_DESIGN ?= designs/l1_tile.json
TOP_DESIGN ?= design.json
TILE_RTL = $(shell python3 scripts/design_files.py $(TILE_DESIGN))
TOP_RTL = $(shell python3 scripts/design_files.py $(TOP_DESIGN))

TILE_BUILD ?= build/l1_tile
TOP_BUILD ?= build/l1_cluster

# The tile's slow timing view: from layout, else the stand-in from its netlist, else none
TILE_SLOW_LIB ?= $(TILE_BUILD)/l1_tile_slow.lib
TOP_TILE_LIB = $(firstword $(wildcard $(TILE_SLOW_LIB) $(TILE_BUILD)/synth_view_slow.lib))

# The last netlist of the tile: the placed one as Verilog once layout has written it, else the synthesized one
TILE_PLACED_V ?= $(TILE_BUILD)/placed.v
TILE_LAST_NETLIST ?= $(or $(wildcard $(TILE_PLACED_V)),$(TILE_BUILD)/synth.v)

.PHONY: synth-tile synth-top equiv equiv-tile equiv-top

synth-tile: $(TILE_BUILD)/synth.v
synth-top: $(TOP_BUILD)/synth.v

$(TILE_BUILD)/synth.v: tools/synth.tcl constraints/l1_tile.func.sdc $(TILE_DESIGN) $(TILE_RTL)
	@mkdir -p $(TILE_BUILD)
	$(GATESYN) tools/synth.tcl top l1_tile out $(TILE_BUILD) sdc constraints/l1_tile.func.sdc \
	  libs "$(SLOW_LIBS) $(SRAM_LIB)" vts "$(SYNTH_VTS)" files "$(TILE_RTL)" threads $(TOOL_THREADS) \
	  2> $(TILE_BUILD)/synth.log
	@grep -h "FLOW-040\|PROOF-001" $(TILE_BUILD)/synth.log

$(TOP_BUILD)/synth.v: tools/synth.tcl constraints/l1_cluster.func.sdc $(TOP_DESIGN) $(TOP_RTL) $(TOP_TILE_LIB)
	@mkdir -p $(TOP_BUILD)
	$(GATESYN) tools/synth.tcl top l1_cluster out $(TOP_BUILD) sdc constraints/l1_cluster.func.sdc \
	  libs "$(SLOW_LIBS) $(SRAM_LIB) $(TOP_TILE_LIB)" vts "$(SYNTH_VTS)" files "$(TOP_RTL)" \
	  box l1_tile threads $(TOOL_THREADS) \
	  2> $(TOP_BUILD)/synth.log
	@grep -h "FLOW-040\|PROOF-001" $(TOP_BUILD)/synth.log

# Equivalence of the last netlist of each level against its RTL
equiv: equiv-tile equiv-top

equiv-tile: $(TILE_BUILD)/synth.v $(TILE_LAST_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) LIBS="$(SLOW_LIBS) $(SRAM_LIB)" THREADS=$(TOOL_THREADS) \
	  EQUIV_WORK=$(TILE_BUILD)/equiv sh tools/equiv.sh l1_tile $(TILE_DESIGN) $(TILE_LAST_NETLIST) $(TILE_BUILD)/stages \
	  $(if $(filter-out $(TILE_BUILD)/synth.v,$(TILE_LAST_NETLIST)),scan)

equiv-top: $(TOP_BUILD)/synth.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) LIBS="$(SLOW_LIBS) $(SRAM_LIB)" THREADS=$(TOOL_THREADS) \
	  EQUIV_WORK=$(TOP_BUILD)/equiv sh tools/equiv.sh l1_cluster $(TOP_DESIGN) $(TOP_BUILD)/synth.v $(TOP_BUILD)/stages

# Four-state simulation: $(SIM) FILES $(call sim_top,TOP,CELL_MODELS) PLUSARGS
SIM = $(POPPY) sim
sim_top = --top $(1) --seed 1 -nospecify $(addprefix -v ,$(2))

# Synthesis of the patched top, for the change on the routed block (scripts/eco.mk)
ECO_TOP_BUILD ?= build/eco/l1_cluster
ECO_DESIGN ?= build/eco/design.json

$(ECO_TOP_BUILD)/synth.v: tools/synth.tcl constraints/l1_cluster.func.sdc $(ECO_DESIGN) $(TILE_SLOW_LIB)
	@mkdir -p $(ECO_TOP_BUILD)
	$(GATESYN) tools/synth.tcl top l1_cluster out $(ECO_TOP_BUILD) sdc constraints/l1_cluster.func.sdc \
	  libs "$(SLOW_LIBS) $(SRAM_LIB) $(TILE_SLOW_LIB)" vts "$(SYNTH_VTS)" \
	  files "$$(python3 scripts/design_files.py $(ECO_DESIGN))" box l1_tile threads $(TOOL_THREADS) \
	  2> $(ECO_TOP_BUILD)/synth.log
	@grep -h "FLOW-040\|PROOF-001" $(ECO_TOP_BUILD)/synth.log

# The changed block of release 1.1 against the patched RTL
.PHONY: eco-equiv
eco-equiv: $(ECO_TOP_BUILD)/lock.odb
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) LIBS="$(SLOW_LIBS) $(SRAM_LIB)" THREADS=$(TOOL_THREADS) \
	  EQUIV_WORK=$(ECO_TOP_BUILD)/equiv sh tools/equiv.sh l1_cluster $(ECO_DESIGN) $(ECO_TOP_BUILD)/lock.v \
	  $(ECO_TOP_BUILD)/stages scan

# The recovered levels of release 1.2 against their RTL
RECOVER_BUILD ?= build/recover
.PHONY: recover-equiv recover-equiv-tile recover-equiv-top
recover-equiv: recover-equiv-tile recover-equiv-top

recover-equiv-tile: $(RECOVER_BUILD)/l1_tile/recover.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) LIBS="$(SLOW_LIBS) $(SRAM_LIB)" THREADS=$(TOOL_THREADS) \
	  EQUIV_WORK=$(RECOVER_BUILD)/l1_tile/equiv sh tools/equiv.sh l1_tile $(TILE_DESIGN) $< $(TILE_BUILD)/stages scan

recover-equiv-top: $(RECOVER_BUILD)/l1_cluster/recover.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) LIBS="$(SLOW_LIBS) $(SRAM_LIB)" THREADS=$(TOOL_THREADS) \
	  EQUIV_WORK=$(RECOVER_BUILD)/l1_cluster/equiv sh tools/equiv.sh l1_cluster $(ECO_DESIGN) $< $(ECO_TOP_BUILD)/stages scan

# Synthesis of the patched tile of release 1.3 (scripts/gated.mk)
GATED_TILE_BUILD ?= build/gated/synth
GATED_TILE_DESIGN ?= build/gated/l1_tile.json
GATED_TILE_NETLIST := $(GATED_TILE_BUILD)/synth.v

$(GATED_TILE_BUILD)/synth.v: tools/synth.tcl constraints/l1_tile.func.sdc $(GATED_TILE_DESIGN)
	@mkdir -p $(GATED_TILE_BUILD)
	$(GATESYN) tools/synth.tcl top l1_tile out $(GATED_TILE_BUILD) sdc constraints/l1_tile.func.sdc \
	  libs "$(SLOW_LIBS) $(SRAM_LIB)" vts "$(SYNTH_VTS)" files "$$(python3 scripts/design_files.py $(GATED_TILE_DESIGN))" \
	  threads $(TOOL_THREADS) 2> $(GATED_TILE_BUILD)/synth.log
	@grep -h "FLOW-040\|PROOF-001" $(GATED_TILE_BUILD)/synth.log

# The tile of release 1.3 against the patched RTL, and the top's netlist after its change rounds against the RTL of
# release 1.1, which release 1.3 leaves as it is at the top
.PHONY: gated-equiv gated-equiv-tile gated-equiv-top
gated-equiv: gated-equiv-tile gated-equiv-top
gated-equiv-tile: build/gated/l1_tile/l1_tile.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) LIBS="$(SLOW_LIBS) $(SRAM_LIB)" THREADS=$(TOOL_THREADS) \
	  EQUIV_WORK=build/gated/l1_tile/equiv sh tools/equiv.sh l1_tile $(GATED_TILE_DESIGN) $< $(GATED_TILE_BUILD)/stages scan

gated-equiv-top: build/gated/l1_cluster/gated.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) LIBS="$(SLOW_LIBS) $(SRAM_LIB)" THREADS=$(TOOL_THREADS) \
	  EQUIV_WORK=build/gated/l1_cluster/equiv sh tools/equiv.sh l1_cluster $(ECO_DESIGN) $< $(ECO_TOP_BUILD)/stages scan

# Synthesis of the repaired levels of release 1.4 (scripts/repair.mk): the tile, for its proof, and the top, whose
# APB cones are patched into the routed block
REPAIR_BUILD ?= build/repair
REPAIR_TILE_DESIGN ?= $(REPAIR_BUILD)/l1_tile.json
REPAIR_TOP_DESIGN ?= $(REPAIR_BUILD)/design.json
REPAIR_TILE_NETLIST := $(REPAIR_BUILD)/synth/synth.v

$(REPAIR_TILE_NETLIST): tools/synth.tcl constraints/l1_tile.func.sdc $(REPAIR_TILE_DESIGN)
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl top l1_tile out $(@D) sdc constraints/l1_tile.func.sdc \
	  libs "$(SLOW_LIBS) $(SRAM_LIB)" vts "$(SYNTH_VTS)" files "$$(python3 scripts/design_files.py $(REPAIR_TILE_DESIGN))" \
	  threads $(TOOL_THREADS) 2> $(@D)/synth.log
	@grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

$(REPAIR_BUILD)/l1_cluster/synth.v: tools/synth.tcl constraints/l1_cluster.func.sdc $(REPAIR_TOP_DESIGN) $(TILE_SLOW_LIB)
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl top l1_cluster out $(@D) sdc constraints/l1_cluster.func.sdc \
	  libs "$(SLOW_LIBS) $(SRAM_LIB) $(TILE_SLOW_LIB)" vts "$(SYNTH_VTS)" \
	  files "$$(python3 scripts/design_files.py $(REPAIR_TOP_DESIGN))" box l1_tile threads $(TOOL_THREADS) \
	  2> $(@D)/synth.log
	@grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

# Both changed levels of release 1.4 against the repaired RTL
.PHONY: repair-equiv repair-equiv-tile repair-equiv-top
repair-equiv: repair-equiv-tile repair-equiv-top
repair-equiv-tile: $(REPAIR_BUILD)/l1_tile/repair.v $(REPAIR_TILE_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) LIBS="$(SLOW_LIBS) $(SRAM_LIB)" THREADS=$(TOOL_THREADS) \
	  EQUIV_WORK=$(REPAIR_BUILD)/l1_tile/equiv sh tools/equiv.sh l1_tile $(REPAIR_TILE_DESIGN) $< \
	  $(REPAIR_BUILD)/synth/stages scan

repair-equiv-top: $(REPAIR_BUILD)/l1_cluster/repair.v $(REPAIR_BUILD)/l1_cluster/synth.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) LIBS="$(SLOW_LIBS) $(SRAM_LIB)" THREADS=$(TOOL_THREADS) \
	  EQUIV_WORK=$(REPAIR_BUILD)/l1_cluster/equiv sh tools/equiv.sh l1_cluster $(REPAIR_TOP_DESIGN) $< \
	  $(REPAIR_BUILD)/l1_cluster/stages scan
