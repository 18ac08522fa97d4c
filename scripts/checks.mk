# The project's own checks beside sign-off, for inclusion at the end of the Makefile

BUILD ?= build
CHECKS := $(BUILD)/checks
CHECK_TILE := $(BUILD)/l1_tile
CHECK_TOP := $(BUILD)/l1_cluster
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(CHECK_PLATFORM)/lef/fakeram7_256x32.lef
FLAT_TIMER ?= $(PNR_RUN)

# Liberty of one corner in every flavour, and the SRAM's only view
check_libs = $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))) $(CHECK_PLATFORM)/lib/NLDM/fakeram7_256x32.lib

# The latest database and DEF of a level
latest_odb = $(lastword $(wildcard $(1)/place.odb $(1)/cts.odb $(1)/route.odb $(1)/lock.odb $(1)/recover.odb \
  $(1)/gated.odb $(1)/repair.odb))
latest_def = $(lastword $(wildcard $(1)/place.def $(1)/cts.def $(1)/route.def $(1)/final.def))
stage_of = $(basename $(notdir $(call latest_odb,$(1))))

.PHONY: checks flat-timing clock-levels utilization vt-mix channels xcheck scan-shift rsp-bound \
	checks-bad flat-timing-bad clock-levels-bad utilization-bad vt-mix-bad vt-mix-level-bad channels-bad xcheck-bad scan-shift-bad \
	rsp-bound-bad

CHECK_TARGETS := flat-timing clock-levels utilization vt-mix channels xcheck scan-shift rsp-bound
BAD_TARGETS := $(addsuffix -bad,$(CHECK_TARGETS)) vt-mix-level-bad

# Every check, whatever the others give, then one line each
checks:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/summary.txt
	@for check in $(CHECK_TARGETS); do \
	  rm -f $(CHECKS)/$$check.txt; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(CHECKS)/$$check.log 2>&1; then status=PASS; else status=FAIL; fi; \
	  printf '%-13s %s  %s\n' $$check $$status "$$(grep -h -m1 -E '^(PASS|FAIL)' $(CHECKS)/$$check.txt 2>/dev/null \
	    || tail -1 $(CHECKS)/$$check.log)" >> $(CHECKS)/summary.txt; \
	done
	@cat $(CHECKS)/summary.txt
	@! grep -q '^[a-z-]* *FAIL' $(CHECKS)/summary.txt

checks-bad: $(BAD_TARGETS)

# Flat timing: each level's netlist and wire estimates from its latest database, copied under $(FLAT) on every
# run. The flow's outputs are never prerequisites here, so a check can't set off a stage of the flow.
# Clocks are propagated once both levels have a tree. Routed parasitics can be given as FLAT_TILE_SPEF and
# FLAT_TOP_SPEF, with the matching netlists as FLAT_TILE_NETLIST and FLAT_TOP_NETLIST.
FLAT := $(CHECKS)/flat
FLAT_CLOCKS = $(if $(filter place,$(call stage_of,$(CHECK_TILE)) $(call stage_of,$(CHECK_TOP))),ideal,propagated)
FLAT_TILE_SPEF ?= $(FLAT)/l1_tile.spef
FLAT_TOP_SPEF ?= $(FLAT)/l1_cluster.spef
FLAT_TILE_NETLIST ?= $(FLAT)/l1_tile.v
FLAT_TOP_NETLIST ?= $(FLAT)/l1_cluster.v
FLAT_PARASITICS = $(if $(filter $(FLAT)/%,$(FLAT_TILE_SPEF)),placement estimates,extracted)
FLAT_STAGES = tile $(or $(call stage_of,$(CHECK_TILE)),none), top $(or $(call stage_of,$(CHECK_TOP)),none)
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

# $(1) level, $(2) its database, $(3) extra Liberty
level_export = test -n "$(2)" || { echo "FAIL: no placed database of $(1)"; exit 1; }; \
  LIBS="$(call check_libs,SS) $(3)" ODB=$(2) PLATFORM_DIR=$(CHECK_PLATFORM) NETLIST=$(FLAT)/$(1).v SPEF=$(FLAT)/$(1).spef \
  $(FLAT_TIMER) scripts/level_export.tcl > $(FLAT)/$(1).export.log 2>&1 || { tail $(FLAT)/$(1).export.log; exit 1; };

flat_export = mkdir -p $(FLAT); \
  $(call level_export,l1_tile,$(call latest_odb,$(CHECK_TILE))) \
  $(call level_export,l1_cluster,$(call latest_odb,$(CHECK_TOP)),$(wildcard $(CHECK_TILE)/l1_tile_slow.lib))

# One session a mode and corner: $(1) mode, $(2) corner, $(3) SDC, $(4) clocks, then the design's variables
flat_env = LIBS="$(call check_libs,$(2))" SDC=$(3) MODE=$(1) CORNER=$(2) CLOCKS=$(4)
flat_design = TOP=l1_cluster TILE=l1_tile TILE_COUNT=8 TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(FLAT_TILE_SPEF) PARASITICS="$(FLAT_PARASITICS)" STAGES="$(FLAT_STAGES)"

flat_run = rm -f $(FLAT)/$(1)_$(2).txt; \
  $(call flat_env,$(1),$(2),constraints/l1_cluster.$(1).sdc,$(FLAT_CLOCKS)) $(flat_design) \
  REPORT=$(FLAT)/$(1)_$(2).txt PATHS=$(FLAT)/$(1)_$(2).paths \
  $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2).log 2>&1 || failed=1; \
  test -s $(FLAT)/$(1)_$(2).txt || { tail $(FLAT)/$(1)_$(2).log; failed=1; };

flat-timing:
	@$(flat_export) failed=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner)))) \
	if [ $$failed = 0 ]; then verdict="PASS: no negative slack in any mode or corner"; \
	else verdict="FAIL: negative slack or no result (see $(FLAT))"; fi; \
	{ echo "$$verdict"; echo; cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).txt)); } \
	  > $(CHECKS)/flat-timing.txt; \
	cat $(CHECKS)/flat-timing.txt; exit $$failed

# Clock latency and skew across the levels, at both corners
CLOCK_MAX_LATENCY := 590
CLOCK_MAX_SKEW := 100

clock_run = rm -f $(FLAT)/clock_$(1).txt; \
  $(call flat_env,func,$(1),constraints/l1_cluster.func.sdc,propagated) $(flat_design) \
  MAX_LATENCY=$(CLOCK_MAX_LATENCY) MAX_SKEW=$(CLOCK_MAX_SKEW) REPORT=$(FLAT)/clock_$(1).txt \
  $(FLAT_TIMER) scripts/clock_levels.tcl > $(FLAT)/clock_$(1).log 2>&1 || failed=1; \
  test -s $(FLAT)/clock_$(1).txt || { tail $(FLAT)/clock_$(1).log; failed=1; };

clock-levels:
	@$(flat_export) failed=0; $(foreach corner,SS FF,$(call clock_run,$(corner))) \
	if [ $$failed = 0 ]; then verdict="PASS: latency and skew within target at SS and FF"; \
	else verdict="$$(grep -h -m1 '^FAIL' $(FLAT)/clock_SS.txt $(FLAT)/clock_FF.txt 2>/dev/null | head -1)"; fi; \
	{ echo "$${verdict:-FAIL: no result}"; echo; cat $(FLAT)/clock_SS.txt $(FLAT)/clock_FF.txt 2>/dev/null; } \
	  > $(CHECKS)/clock-levels.txt; \
	cat $(CHECKS)/clock-levels.txt; exit $$failed

# Utilization of the tile, from synthesis over the floorplan's core to the latest stage
utilization:
	@mkdir -p $(CHECKS)
	python3 scripts/check_utilization.py --netlist $(CHECK_TILE)/synth.v --floorplan $(CHECK_TILE)/floorplan.def \
	  --stages $(filter-out %/floorplan.def,$(call latest_def,$(CHECK_TILE))) --lef $(CHECK_LEFS) \
	  --settings flow/l1_tile/settings.tcl --report $(CHECKS)/utilization.txt

vt-mix:
	@mkdir -p $(CHECKS)
	python3 scripts/check_vt_mix.py --tile $(call latest_def,$(CHECK_TILE)) --top $(call latest_def,$(CHECK_TOP)) \
	  $(VT_MIX_BOUNDS) --report $(CHECKS)/vt-mix.txt

channels:
	@mkdir -p $(CHECKS)
	python3 scripts/check_channels.py --def $(call latest_def,$(CHECK_TOP)) --lef $(CHECK_TILE)/l1_tile.lef \
	  --report $(CHECKS)/channels.txt

# Four-state check of the control outputs through reset, on the RTL with the SRAM model and the kit's clock gate
# and reset bypass cells
XCHECK := tests/cases/xcheck
XCHECK_FILES = $(shell python3 scripts/design_files.py design.json) models/fakeram7_256x32.sv \
  $(XCHECK)/icg_l.sv $(XCHECK)/l1_cluster_xcheck_tb.sv
XCHECK_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

xcheck_run = test -n "$(SIM)" || { echo "FAIL: no simulator (SIM is not set)"; exit 1; }; \
  $(SIM) $(XCHECK_FILES) $(call sim_top,l1_cluster_xcheck_tb,$(XCHECK_CELL_MODELS)) $(1)

xcheck:
	@mkdir -p $(CHECKS)
	@$(call xcheck_run,) > $(CHECKS)/xcheck.log 2>&1; status=$$?; \
	grep -h '^xcheck:\|^cycle' $(CHECKS)/xcheck.log > $(CHECKS)/xcheck.txt; \
	if [ $$status = 0 ] && grep -q '^xcheck: PASS' $(CHECKS)/xcheck.txt; then sed -i '1i PASS: no unknown control output after reset' $(CHECKS)/xcheck.txt; \
	else sed -i '1i FAIL: unknown control outputs or no result' $(CHECKS)/xcheck.txt; status=1; fi; \
	cat $(CHECKS)/xcheck.txt; exit $$status

# Occupancy bound of the remote response buffers over every bench run, on the RTL with a monitor bound into
# each buffer
RSP_BOUND_SIM = $(SIM) $(call sim_top,l1_cluster_tb,$(XCHECK_CELL_MODELS))

rsp-bound:
	@mkdir -p $(CHECKS)
	@sh scripts/rsp_bound.sh . $(CHECKS)/rsp-bound.txt $(RSP_BOUND_SIM)

# Scan shift through every chain of each level's final netlist, in the simulator with the kit's cell models.
# The kit models the RVT cells only, so the LVT and SLVT ones are renamed copies made at run time.
SCAN := $(CHECKS)/scan-shift
SCAN_TILE_NETLIST ?= $(CHECK_TILE)/l1_tile.v
SCAN_TOP_NETLIST ?= $(CHECK_TOP)/eco.v
SCAN_CELL_DIR := $(CHECK_PLATFORM)/verilog/stdcell
SCAN_KIT_MODELS := $(sort $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(SCAN_CELL_DIR)/empty.v
SCAN_VT_MODELS := $(foreach vt,L SL,$(addprefix $(SCAN)/cells/$(vt)_,$(notdir $(SCAN_KIT_MODELS))))

scan_models = mkdir -p $(SCAN)/cells; \
  for vt in L SL; do for model in $(SCAN_KIT_MODELS); do \
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCAN)/cells/$${vt}_$$(basename $$model) || exit 1; \
  done; done;

# $(1) name of the run, $(2) netlists, $(3) options of the preparation. The run passes only on its PASS line.
scan_run = test -n "$(SIM)" || { echo "FAIL: no simulator (SIM is not set)"; exit 1; }; \
  python3 scripts/scan_shift.py --out $(SCAN)/$(1) $(3) > $(SCAN)/$(1).log 2>&1 \
  && $(SIM) $(2) models/fakeram7_256x32.sv scripts/scan_shift_tb.sv -I $(SCAN)/$(1) \
    $(call sim_top,scan_shift_tb,$(SCAN_KIT_MODELS) $(SCAN_VT_MODELS)) >> $(SCAN)/$(1).log 2>&1 \
  && grep -q '^scan-shift: PASS' $(SCAN)/$(1).log

scan_level = echo "$(1): $(2)"; grep -h '^chain \|^scan-shift:' $(SCAN)/$(1).log || tail -5 $(SCAN)/$(1).log; echo;

scan-shift:
	@mkdir -p $(SCAN)
	@rm -f $(CHECKS)/scan-shift.txt
	@$(scan_models) failed=0; \
	$(call scan_run,l1_tile,$(SCAN_TILE_NETLIST),--netlist $(SCAN_TILE_NETLIST) --listing $(CHECK_TILE)/scan_chains.txt) \
	  || failed=1; \
	$(call scan_run,l1_cluster,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),--netlist $(SCAN_TOP_NETLIST) \
	  --listing $(CHECK_TOP)/scan_chains.txt --tile-netlist $(SCAN_TILE_NETLIST) --tile-listing $(CHECK_TILE)/scan_chains.txt) \
	  || failed=1; \
	if [ $$failed = 0 ]; then verdict="PASS: every chain of both levels shifts the pattern at its listed length"; \
	else verdict="FAIL: a chain differs from its listing, or no result (see $(SCAN))"; fi; \
	{ echo "$$verdict"; echo; $(call scan_level,l1_tile,$(SCAN_TILE_NETLIST)) \
	  $(call scan_level,l1_cluster,$(SCAN_TOP_NETLIST) with $(SCAN_TILE_NETLIST)) } > $(CHECKS)/scan-shift.txt; \
	cat $(CHECKS)/scan-shift.txt; exit $$failed

# Each check on an input that must fail, with the reason it must give
expect_failure = out=$$($(1) 2>&1); status=$$?; echo "$$out" | tail -5; \
  if [ $$status = 0 ]; then echo "$@: the check passed a bad input"; exit 1; fi; \
  echo "$$out" | grep -qF -- "$(2)" || { echo "$@: no '$(2)' in the output"; exit 1; }; \
  echo "$@: failure detected"

BAD := tests/cases

# The bound on a copy whose hold-back of local requests acts one cycle late
rsp-bound-bad:
	@rm -rf $(CHECKS)/bad/rsp_bound && mkdir -p $(CHECKS)/bad/rsp_bound
	@cp -r rtl tb models scripts tests design.json $(CHECKS)/bad/rsp_bound/
	@patch -s -p0 -d $(CHECKS)/bad/rsp_bound < $(BAD)/rsp_bound_bad/holdback.patch
	@$(call expect_failure,sh scripts/rsp_bound.sh $(CHECKS)/bad/rsp_bound $(CHECKS)/bad/rsp_bound.txt $(RSP_BOUND_SIM),holds 4 entries)

flat-timing-bad:
	@mkdir -p $(CHECKS)/bad
	@$(call expect_failure,$(call flat_env,func,SS,$(BAD)/flat_timing_bad/clock.sdc,ideal) TOP=mini_cluster TILE=mini_tile \
	  TILE_COUNT=2 TILE_NETLIST=$(BAD)/flat_timing_bad/tile.v TOP_NETLIST=$(BAD)/flat_timing_bad/top.v TOP_SPEF= \
	  REPORT=$(CHECKS)/bad/flat_timing.txt PATHS=$(CHECKS)/bad/flat_timing.paths $(FLAT_TIMER) scripts/flat_timing.tcl,FAIL: negative slack)

clock_case = $(call flat_env,func,SS,$(BAD)/clock_bad/clock.sdc,propagated) TOP=mini_cluster TILE=mini_tile TILE_COUNT=2 \
  TILE_NETLIST=$(BAD)/clock_bad/$(1) TOP_NETLIST=$(BAD)/clock_bad/$(2) TOP_SPEF= MAX_LATENCY=$(CLOCK_MAX_LATENCY) \
  MAX_SKEW=$(CLOCK_MAX_SKEW) REPORT=$(CHECKS)/bad/clock_$(basename $(2)).txt $(FLAT_TIMER) scripts/clock_levels.tcl

clock-levels-bad:
	@mkdir -p $(CHECKS)/bad
	@$(call expect_failure,$(call clock_case,tile_no_tree.v,top_no_tree.v),FAIL: no clock tree)
	@$(call expect_failure,$(call clock_case,tile.v,top_skewed.v),FAIL: latency and skew over target)

utilization-bad:
	@mkdir -p $(CHECKS)/bad
	@$(call expect_failure,python3 scripts/check_utilization.py --netlist $(BAD)/utilization_bad/synth.v \
	  --floorplan $(BAD)/utilization_bad/floorplan.def --lef $(CHECK_LEFS) --settings $(BAD)/utilization_bad/settings.tcl \
	  --report $(CHECKS)/bad/utilization.txt,FAIL: starting utilization)

vt-mix-bad:
	@mkdir -p $(CHECKS)/bad
	@$(call expect_failure,python3 scripts/check_vt_mix.py --tile $(BAD)/vt_mix_bad/tile.def --top $(BAD)/vt_mix_bad/top.def \
	  --report $(CHECKS)/bad/vt_mix.txt,FAIL: over the bound in block)

# A tile over the bound of release 1.3 in a block that stays under its own
vt-mix-level-bad:
	@mkdir -p $(CHECKS)/bad
	@$(call expect_failure,python3 scripts/check_vt_mix.py --tile $(BAD)/vt_mix_bad/tile_over_level.def \
	  --top $(BAD)/vt_mix_bad/top.def $(GATED_VT_MIX_BOUNDS) --report $(CHECKS)/bad/vt_mix_level.txt,FAIL: over the bound in tile)

channels-bad:
	@mkdir -p $(CHECKS)/bad
	@$(call expect_failure,python3 scripts/check_channels.py --def $(BAD)/channels_bad/top.def --lef $(BAD)/channels_bad/tile.lef \
	  --report $(CHECKS)/bad/channels.txt,FAIL: gap g_tile[1].u_tile | g_tile[2].u_tile)

xcheck-bad:
	@mkdir -p $(CHECKS)/bad
	@$(call expect_failure,$(call xcheck_run,$(shell cat $(BAD)/xcheck_bad/plusargs)),xcheck: control outputs unknown after reset)

# One SI pin of the tile moved back by a stage, in a copy of its final netlist
SCAN_BAD_NETLIST := $(SCAN)/bad/$(notdir $(SCAN_TILE_NETLIST))

scan-shift-bad:
	@mkdir -p $(SCAN)
	@$(call expect_failure,$(scan_models) $(call scan_run,bad,$(SCAN_BAD_NETLIST),--netlist $(SCAN_TILE_NETLIST) \
	  --listing $(CHECK_TILE)/scan_chains.txt --rewire $(shell grep -v '^#' $(BAD)/scan_shift_bad/rewire)); \
	  status=$$?; grep -h '^rewired\|^chain \|^scan-shift:' $(SCAN)/bad.log; exit $$status,scan-shift: FAIL in 1 of 8 chains)
