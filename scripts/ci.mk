# Checks of every landing, on the delivered release 1.4: function and coverage of both repaired levels and the
# block's mutants, the repaired tile through placement in the layout of release 1.3, logic and early sign-off of
# both levels, and the own checks that need no layout

SIGNOFF ?= signoff
CI_OUT ?= build/ci
CI_JOBS ?= 8

.PHONY: ci ci-function ci-mutants ci-layout ci-tile-place ci-gate ci-check-floorplan ci-logic ci-checks

ci: ci-function ci-mutants ci-layout ci-logic ci-checks

ci-function: repair-src
	$(SIGNOFF) run signoff/l1_cluster_repair.toml -j $(CI_JOBS) --only lock,design,bench,coverage \
	  --out $(CI_OUT)/l1_cluster_repair.function
	$(SIGNOFF) run signoff/l1_tile_repair.toml -j $(CI_JOBS) --only lock,design,bench,coverage \
	  --out $(CI_OUT)/l1_tile_repair.function

# The tile is tested where it stands, by the top's bench, so the top's draw covers the tile's modules too.
ci-mutants: repair-src
	$(SIGNOFF) run signoff/l1_cluster_repair.toml -j $(CI_JOBS) --only mutants --out $(CI_OUT)/l1_cluster_repair.mutants

# Layout builds in CI_OUT, clear of the release builds. The delivered tile is release 1.3's layout of the repaired
# netlist in the die of release 1.0's tile floorplan, so release 1.0's tile is synthesized and floorplanned here for
# that die alone.
CI_LAYOUT := $(CI_OUT)/layout
CI_TILE := $(CI_LAYOUT)/l1_tile
CI_RULES := $(CI_OUT)/rules/asap7.tcl
ci_make = $(MAKE) --no-print-directory BUILD=$(CI_OUT) TILE_BUILD=$(CI_OUT)/l1_tile GATED=$(CI_LAYOUT) \
  GATED_TILE_BUILD=$(CI_OUT)/repair/synth GATED_TILE_DESIGN=$(REPAIR_TILE_DESIGN)

ci-layout: ci-tile-place ci-gate ci-check-floorplan

ci-tile-place: repair-src
	$(ci_make) gated-tile-place

# The gate reads the tile under BUILD, where the Makefile's placement rule is release 1.0's: take the placement as
# it stands (-o), or make would place the tile again with that flow.
ci-gate: ci-tile-place
	$(MAKE) --no-print-directory gate-tile gate-bad BUILD=$(CI_LAYOUT) RULES=$(CI_RULES) -o $(CI_TILE)/place.odb

# The check reads one settings file: release 1.0's with release 1.3's changes after it, as the layout sources them
ci-check-floorplan: ci-tile-place
	cat flow/l1_tile/settings.tcl $(GATED_SETTINGS) > $(CI_TILE)/layout_settings.tcl
	python3 scripts/check_floorplan.py --level l1_tile --def $(CI_TILE)/place.def --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  --settings $(CI_TILE)/layout_settings.tcl --pin-order flow/l1_tile/pin_order.txt --rules $(CI_RULES) \
	  --chains $(CI_TILE)/scan_chains.txt --signoff signoff/l1_tile_repair.toml
	$(ci_make) check-floorplan-bad

ci-logic: ci-tile-place
	CI_OUT=$(CI_OUT) sh scripts/ci_logic.sh

# Own checks that need no layout, each with the bad input that it must fail on
ci-checks:
	$(ci_make) rsp-bound rsp-bound-bad check-abstract-bad
