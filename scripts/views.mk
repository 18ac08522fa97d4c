# Hand-off views of both finished levels, and the whole sign-off run, for inclusion at the end of the Makefile

VIEWS := $(BUILD)/views
VIEW_WORK := $(VIEWS)/work
VIEW_ROLES := slow typical fast
VIEW_MODES := func shift

.PHONY: views views-tile views-top check-abstract check-abstract-bad check-handoff check-handoff-bad signoff \
	signoff-build signoff-earlier

views: views-tile views-top

# The tile's views are the ones the top was built with
TILE_VIEW_FILES := l1_tile.lef l1_tile.v $(foreach role,$(VIEW_ROLES),l1_tile_$(role).lib)
views-tile: $(addprefix $(VIEWS)/l1_tile/,l1_tile.gds $(TILE_VIEW_FILES) $(foreach role,$(VIEW_ROLES),l1_tile_$(role).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),l1_tile.$(mode).$(role).sdc)) l1_tile.rules.txt)

$(VIEWS)/l1_tile/l1_tile.gds: $(TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(VIEWS)/l1_tile/,$(TILE_VIEW_FILES)): $(VIEWS)/l1_tile/%: $(TILE)/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/l1_tile/l1_tile.rules.txt: $(TILE)/final.def $(RULES)
	@mkdir -p $(@D)
	python3 scripts/check_rules.py --level l1_tile --def $< --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  --rules $(RULES) --report $@ > /dev/null

# The block's views: GDS and netlist as the flow left them, the rest from its final database, one corner a run
views-top: $(addprefix $(VIEWS)/l1_cluster/,l1_cluster.gds l1_cluster.v l1_cluster.lef \
	$(foreach role,$(VIEW_ROLES),l1_cluster_$(role).lib l1_cluster_$(role).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),l1_cluster.$(mode).$(role).sdc)) l1_cluster.rules.txt)

$(VIEWS)/l1_cluster/l1_cluster.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/l1_cluster/l1_cluster.v: $(TOP)/eco.odb
	@mkdir -p $(@D)
	cp $(TOP)/eco.v $@

$(VIEWS)/l1_cluster/l1_cluster.rules.txt: $(TOP)/final.def $(TILE)/l1_tile.lef $(RULES)
	@mkdir -p $(@D)
	python3 scripts/check_rules.py --level l1_cluster --def $< --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(TILE)/l1_tile.lef \
	  --rules $(RULES) --report $@ > /dev/null

# Constraints without the input drivers, which the timing view would otherwise count into every arc
$(VIEW_WORK)/l1_cluster.abstract.sdc: $(SDC_l1_cluster)
	@mkdir -p $(@D)
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } { if (!/\\$$/) skip = 0 }' $< > $@

$(VIEWS)/l1_cluster/l1_cluster_%.lib: $(TOP)/eco.odb $(TILE)/l1_tile_%.lib \
		$(VIEW_WORK)/l1_cluster.abstract.sdc flow/common/setup.tcl flow/l1_cluster/settings.tcl flow/l1_cluster/abstract.tcl
	@mkdir -p $(VIEWS)/l1_cluster $(VIEW_WORK)/reports
	@echo "l1_cluster: views ($*)"
	@cd $(VIEW_WORK) && DESIGN=l1_cluster RESULTS_DIR=$(abspath $(VIEWS)/l1_cluster) REPORTS_DIR=$(abspath $(VIEW_WORK)/reports) \
	  STAGE_INPUT=$(abspath $(TOP)/eco.odb) SDC_FILE=$(abspath $(VIEW_WORK)/l1_cluster.abstract.sdc) \
	  CORNERS=$(view_corner_$*) CORNER_ROLE=$* LIB_FILES="$(call corner_libs,$(view_corner_$*))" \
	  MACRO_LIBS="$(SRAM_LIB) $(abspath $(TILE)/l1_tile_$*.lib)" \
	  $(PNR_RUN) $(FLOW_DIR)/l1_cluster/abstract.tcl > l1_cluster_$*.log 2>&1 || { tail -30 l1_cluster_$*.log; exit 1; }

$(VIEWS)/l1_cluster/l1_cluster.lef: $(VIEWS)/l1_cluster/l1_cluster_slow.lib
	@test -s $@ || { echo "$@: the slow corner's run wrote no abstract"; exit 1; }

# Parasitics of the hand-off, extracted from the final DEF by OpenROAD's extractor with the kit's via resistances,
# as sign-off extracts them. The router's own extraction, which the timing views come from, put up to 9 ps less
# on the block's longest paths. The kit has one set of extraction rules, so the three corners' files are equal.
VIA_OHMS := $(shell awk '$$2 == "-via" { printf "%s %g ", $$3, $$5 * 1000 }' $(PLATFORM_DIR)/setRC.tcl)
handoff_lefs = $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(if $(filter l1_cluster,$(1)),$(abspath $(TILE)/l1_tile.lef))

$(VIEW_WORK)/%.spef: $(BUILD)/%/final.def $(TILE)/l1_tile.lef scripts/extract.tcl
	@mkdir -p $(@D)
	LEFS="$(call handoff_lefs,$*)" DEF=$< VIA_OHMS="$(VIA_OHMS)" RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@ \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit scripts/extract.tcl > $(VIEW_WORK)/$*.extract.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/$*.extract.log; exit 1; }

$(VIEWS)/l1_tile/l1_tile_%.spef: $(VIEW_WORK)/l1_tile.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/l1_cluster/l1_cluster_%.spef: $(VIEW_WORK)/l1_cluster.spef
	@mkdir -p $(@D)
	cp $< $@

# Plain SDC of each level, mode and corner, in which the port budgets are resolved against the final clock tree.
# They are written by OpenSTA from the hand-off netlist and parasitics, as sign-off times the layout.
handoff_libs = $(call corner_libs,$(view_corner_$(2))) $(SRAM_LIB) $(if $(filter l1_cluster,$(1)),$(abspath $(TILE)/l1_tile_$(2).lib))
handoff_netlist = $(VIEWS)/$(1)/$(1).v
handoff_spef = $(VIEWS)/$(1)/$(1)_$(2).spef

define handoff_sdc_rule
$(VIEWS)/$(1)/$(1).$(2).$(3).sdc: $(call handoff_netlist,$(1)) $(call handoff_spef,$(1),$(3)) constraints/$(1).$(2).sdc \
		scripts/handoff_sdc.tcl $(if $(filter l1_cluster,$(1)),$(TILE)/l1_tile_$(3).lib)
	@mkdir -p $(VIEW_WORK)
	LIBS="$(call handoff_libs,$(1),$(3))" NETLIST=$(call handoff_netlist,$(1)) DESIGN=$(1) SPEF=$(call handoff_spef,$(1),$(3)) \
	  MODE=$(2) CORNER=$(view_corner_$(3)) SDC=constraints/$(1).$(2).sdc WORK=$(VIEW_WORK) OUT=$$@ \
	  sta -no_splash -exit scripts/handoff_sdc.tcl > $(VIEW_WORK)/$(1).$(2).$(3).sdc.log 2>&1 \
	  || { grep -v '^Warning' $(VIEW_WORK)/$(1).$(2).$(3).sdc.log | tail -20; exit 1; }
endef
$(foreach level,l1_tile l1_cluster,$(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(role))))))

# The block's abstract against the reserved M7 tracks, and a bloated abstract that must fail
check-abstract: $(VIEWS)/l1_cluster/l1_cluster.lef $(RULES)
	python3 scripts/check_abstract.py --lef $< --tech $(TECH_LEF) --rules $(RULES)

check-abstract-bad: $(RULES)
	sh tests/cases/abstract_bad/run.sh $(RULES)

# Worst setup and hold slack of each level and mode at SS and FF, from the hand-off views alone in OpenSTA,
# against the sign-off runs in build/signoff
HANDOFF_CHECK := $(BUILD)/checks/handoff
HANDOFF_CASES := $(foreach level,l1_tile l1_cluster,$(foreach mode,$(VIEW_MODES),$(foreach role,slow fast,$(level).$(mode).$(role))))

handoff_field = $(word $(2),$(subst ., ,$(1)))
define handoff_timing_rule
$(HANDOFF_CHECK)/$(1).txt: views
	@mkdir -p $$(@D)
	LIBS="$(call handoff_libs,$(call handoff_field,$(1),1),$(call handoff_field,$(1),3))" \
	  NETLIST=$(call handoff_netlist,$(call handoff_field,$(1),1)) DESIGN=$(call handoff_field,$(1),1) \
	  SPEF=$(call handoff_spef,$(call handoff_field,$(1),1),$(call handoff_field,$(1),3)) \
	  SDC=$(or $(HANDOFF_SDC_$(1)),$(VIEWS)/$(call handoff_field,$(1),1)/$(1).sdc) OUT=$$@ \
	  sta -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_CHECK)/$(1).log 2>&1 \
	  || { rm -f $$@; grep -v '^Warning' $(HANDOFF_CHECK)/$(1).log | tail -5; exit 1; }
endef
$(foreach case,$(HANDOFF_CASES),$(eval $(call handoff_timing_rule,$(case))))

check-handoff: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_CHECK)/$(case).txt)
	python3 scripts/check_handoff.py --signoff $(BUILD)/signoff --results $(HANDOFF_CHECK) --cases $(HANDOFF_CASES) \
	  --report $(HANDOFF_CHECK)/summary.txt

# The same check on the tile's functional constraints at SS as written with their reference pins, which then
# drop out, so that every budget counts from the clock's ideal edge: it must fail
HANDOFF_BAD := $(BUILD)/checks/handoff_bad
check-handoff-bad: views
	@mkdir -p $(HANDOFF_BAD)
	sed -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEW_WORK)/l1_tile.func.slow.sdc > $(HANDOFF_BAD)/l1_tile.func.slow.sdc
	LIBS="$(call handoff_libs,l1_tile,slow)" NETLIST=$(call handoff_netlist,l1_tile) DESIGN=l1_tile \
	  SPEF=$(call handoff_spef,l1_tile,slow) SDC=$(HANDOFF_BAD)/l1_tile.func.slow.sdc OUT=$(HANDOFF_BAD)/l1_tile.func.slow.txt \
	  sta -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_BAD)/l1_tile.func.slow.log 2>&1
	@if python3 scripts/check_handoff.py --signoff $(BUILD)/signoff --results $(HANDOFF_BAD) --cases l1_tile.func.slow \
	  --report $(HANDOFF_BAD)/summary.txt; then echo "check-handoff-bad: unresolved budgets passed"; exit 1; fi
	@echo "check-handoff-bad: the check failed as it must"

# Both levels of release 1.0 from their sources to GDS and views, the change of release 1.1 on that block, the
# power recovery of release 1.2, the new tile and block of release 1.3 and the repairs of release 1.4, each with the
# rule check and the grid drop run, then sign-off of each level and the project's own checks on each block: the flat ones
# on the hand-off netlists and parasitics, the abstract, and the hand-off constraints against the sign-off figures, with
# the proofs of the changed levels against the patched RTL. The build stops at its first fault; the judgements all
# run, and the target fails if any of them does.
# The checks are started through CHECKS_MAKE, because make -n runs every line that names MAKE itself, and
# the checks' own loop would then overwrite their reports.
SIGNOFF_FAILED := $(BUILD)/signoff-failed.txt
CHECKS_MAKE = $(MAKE)

SIGNOFF_JOBS ?= 8

VIEW_JOBS ?= 4

# Every release is built; release 1.4 is signed off with its own checks. The earlier releases' sign-off runs and
# checks took over five hours in run s30, so they have a target of their own, signoff-earlier.
signoff-build:
	$(MAKE) tile top check-rules top-grid-drop
	$(MAKE) eco-top eco-check-rules eco-grid-drop
	$(MAKE) recover recover-check-rules recover-grid-drop
	$(MAKE) gated gated-check-rules gated-grid-drop
	$(MAKE) repair repair-check-rules repair-grid-drop
	$(MAKE) -j $(VIEW_JOBS) views eco-views recover-views gated-views repair-views

signoff: signoff-build
	@rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/l1_tile_repair.toml -j $(SIGNOFF_JOBS) || echo l1_tile_repair >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/l1_cluster_repair.toml -j $(SIGNOFF_JOBS) || echo l1_cluster_repair >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) repair-equiv || echo repair-equiv >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) repair-checks || echo repair-checks >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) repair-check-abstract || echo repair-check-abstract >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) repair-check-handoff || echo repair-check-handoff >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) repair-near-limit || echo repair-near-limit >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: no level and no check failed"

signoff-earlier: signoff-build
	@rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/l1_tile.toml -j $(SIGNOFF_JOBS) || echo l1_tile >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/l1_cluster.toml -j $(SIGNOFF_JOBS) || echo l1_cluster >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/l1_cluster_eco.toml -j $(SIGNOFF_JOBS) || echo l1_cluster_eco >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/l1_tile_recover.toml -j $(SIGNOFF_JOBS) || echo l1_tile_recover >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/l1_cluster_recover.toml -j $(SIGNOFF_JOBS) || echo l1_cluster_recover >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/l1_tile_gated.toml -j $(SIGNOFF_JOBS) || echo l1_tile_gated >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/l1_cluster_gated.toml -j $(SIGNOFF_JOBS) || echo l1_cluster_gated >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) checks FLAT_TILE_SPEF=$(VIEWS)/l1_tile/l1_tile_slow.spef FLAT_TOP_SPEF=$(VIEWS)/l1_cluster/l1_cluster_slow.spef \
	  FLAT_TILE_NETLIST=$(VIEWS)/l1_tile/l1_tile.v FLAT_TOP_NETLIST=$(VIEWS)/l1_cluster/l1_cluster.v || echo checks >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) check-abstract || echo check-abstract >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) check-handoff || echo check-handoff >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) eco-equiv || echo eco-equiv >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) eco-checks || echo eco-checks >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) eco-check-abstract || echo eco-check-abstract >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) eco-check-handoff || echo eco-check-handoff >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) recover-equiv || echo recover-equiv >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) recover-checks || echo recover-checks >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) recover-check-abstract || echo recover-check-abstract >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) recover-check-handoff || echo recover-check-handoff >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) gated-equiv || echo gated-equiv >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) gated-checks || echo gated-checks >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) gated-check-abstract || echo gated-check-abstract >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) gated-check-handoff || echo gated-check-handoff >> $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) gated-near-limit || echo gated-near-limit >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff-earlier: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff-earlier: no level and no check failed"
