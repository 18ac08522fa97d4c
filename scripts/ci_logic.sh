#!/bin/sh
# Logic checks of CI on release 1.4: synthesis and early sign-off of both levels, and equivalence of their last
# netlists with the repaired RTL
set -eu
cd "$(dirname "$0")/.."

out=${CI_OUT:-build/ci}
synth=$out/repair/synth
placed=$out/layout/l1_tile

# The top is synthesized and judged against stand-in views of the synthesized tile: the configuration points at
# the views of the tile's layout, which CI does not build.
logic() {
    make --no-print-directory -f tools/tools.mk -f scripts/logic.mk \
        TILE_DESIGN=build/repair/l1_tile.json TOP_DESIGN=build/repair/design.json \
        TILE_BUILD="$synth" TOP_BUILD="$out/repair/l1_cluster" \
        TILE_SLOW_LIB="$synth/synth_view_slow.lib" TOP_EARLY_TILE="$synth/synth_view" \
        TILE_EARLY_INPUT="$placed/place.def" TILE_LAST_NETLIST="$placed/placed.v" \
        TILE_SIGNOFF=signoff/l1_tile_repair.toml TOP_SIGNOFF=signoff/l1_cluster_repair.toml EARLY_OUT="$out" \
        "$@"
}

logic synth-tile
logic tile-synth-view
logic synth-top
logic early-tile
logic early-top
logic equiv-tile
logic equiv-top
