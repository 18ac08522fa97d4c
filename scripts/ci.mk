# Checks of every landing: function and coverage of both levels (coverage from the RTL freeze on) and function
# of the changes of releases 1.1 and 1.3, the tile through placement, logic and early sign-off

SIGNOFF ?= signoff
CI_OUT ?= build/ci
CI_JOBS ?= 8

.PHONY: ci ci-function ci-mutants ci-layout ci-logic ci-checks

ci: ci-function ci-mutants ci-layout ci-logic ci-checks

# Release 1.1 is the block of release 1.0 with the patches of eco/ applied to a copy of its RTL and testbench, and
# release 1.3 adds the clock gates of eco/gating/ to that copy. The bench of release 1.3 runs once, from the block;
# the tile's configuration is read and its design checked.
ci-function: eco-src gated-src
	$(SIGNOFF) run signoff/l1_cluster.toml -j $(CI_JOBS) --only lock,design,bench,coverage --out $(CI_OUT)/l1_cluster.function
	$(SIGNOFF) run signoff/l1_tile.toml -j $(CI_JOBS) --only lock,design,bench,coverage --out $(CI_OUT)/l1_tile.function
	$(SIGNOFF) run signoff/l1_cluster_eco.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/l1_cluster_eco.function
	$(SIGNOFF) run signoff/l1_cluster_gated.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/l1_cluster_gated.function
	$(SIGNOFF) run signoff/l1_tile_gated.toml -j $(CI_JOBS) --only lock,design --out $(CI_OUT)/l1_tile_gated.function

# The tile is tested where it stands, by the top's bench, so the top's draw covers the tile's modules too.
ci-mutants:
	$(SIGNOFF) run signoff/l1_cluster.toml -j $(CI_JOBS) --only mutants --out $(CI_OUT)/l1_cluster.mutants

ci-layout: tile-place gate-tile gate-bad check-floorplan-tile check-floorplan-bad

ci-logic: tile-place
	sh scripts/ci_logic.sh

# Own checks that need no layout, each with the bad input that it must fail on
ci-checks: rsp-bound rsp-bound-bad check-abstract-bad
