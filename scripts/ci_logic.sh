#!/bin/sh
# Logic checks of CI: synthesis and early sign-off of both levels, and equivalence of their last netlists
set -eu
cd "$(dirname "$0")/.."

logic() {
    make --no-print-directory -f tools/tools.mk -f scripts/logic.mk "$@"
}

logic synth-tile
logic tile-synth-view
logic synth-top
logic early-tile
logic early-top
logic equiv-tile
logic equiv-top
