# psammite-l1: shared L1 memory of a 64-core cluster

`l1_cluster` is the shared, software-managed L1 data memory of one 64-core
cluster of an AI inference accelerator, on ASAP7 at 850 MHz. It holds 128 KiB
in 128 SRAM banks (`fakeram7_256x32`) and joins 64 core ports, a host and DMA
port and an APB configuration port to them, with hybrid address interleaving:
a configurable sequential region per tile keeps stacks and private data local,
and all other words are interleaved across the 128 banks. The block is
hardened as eight identical `l1_tile` partitions (8 cores and 16 banks each)
under a top that holds the cluster crossbar, the host port and the register
block, and is closed under the product's manufacturability rules.

![Routed block: the eight tiles as grey outlines, the top's own logic cells (cyan) and buffers and inverters (red) in the spine and channels, and the block's pins (yellow) along its edges](doc/l1_cluster_routed.png)

**Status: release 1.2, power recovery, with its power target open.**
`make recover-tile` and `make recover-top` give the regular threshold
voltage to cells with slack to spare, without moving a wire: 615 cells in
the routed tile of release 1.0 and 4,168 in the top of the changed block of
release 1.1. Every worst slack of both levels, and of the flat check across
them, stays as in release 1.1 in both modes and at all three corners, and
every other target of release 1.1 holds on the recovered layouts. The
recovered tile ended SIGNOFF PASS (29 checks, `signoff/l1_tile_recover.toml`,
run `r20`), and its release run `r22` passed (30 checks). The recovered
block ended SIGNOFF OPEN (`signoff/l1_cluster_recover.toml`, run `r21`):
every check passed but the two power goals. It draws 303.966 mW, 114.982 mW
of it outside the SRAMs, against the target of at most 103.66 mW (10% below
release 1.1's 115.176 mW). Three attempts, recorded in
`runs/power_recovery.rst` with the breakdown of the block's power, found no
way to that target within the layouts and margins of release 1.1, so it
stands in `signoff/pending` with its best figure, and the block's release
run cannot pass while it is open. The largest candidate lies in the RTL,
for a later release: clock gates on the 1,016 registers of each tile that
are clocked every cycle. `doc/release.rst` lists what release 1.2 changed
and what stays open.
Release 1.2 is commit `b5080f4`. A `make signoff` from a clean checkout
of it, run `s30`, took 326.0 min and ended with no level and no check failing: SIGNOFF PASS for the tile, the block of 1.0, the changed block and the recovered tile, the recovered block OPEN on its two power goals only, every figure as in `r20` and `r21`; the recovered
block's release run `r23` failed on the two open power goals alone (`runs/clean_signoff.rst`).

Release 1.1 adds the `LOCK` register to the APB
block (`doc/interface.rst`, Register lock). It was made as a late functional
change on the routed block of release 1.0: the RTL and testbench changes are
patches in `eco/`, and `flow/l1_cluster/lock.tcl` copies the changed cones
into the routed database, places only the new cells and routes the changed
nets, with the tile's GDS and views used as they are. In run `e1` the change
added 115 cells, removed 70 and moved none, and the changed block ended
SIGNOFF PASS (31 checks, `signoff/l1_cluster_eco.toml`) with every own check
passing. Release 1.1 is commit `3118a48`. A `make signoff` from a clean
checkout of that commit, run `s26`, rebuilt release 1.0 and the change from
the sources, ended SIGNOFF PASS for the tile (28 checks), the block of 1.0
(29) and the changed block (31), and every own check of both blocks passed,
with every figure as in `s24` and `e1`. The sign-off command's release run
of the changed block (`--release`, run `s27`) passed as well. `runs/clean_signoff.rst` records both.

Release 1.0 is commit `4a9c3f8`. A `make signoff` from a clean checkout of
that commit, run `s24`, rebuilt both levels from the RTL and ended SIGNOFF
PASS for the tile (28 checks) and for the block (29 checks), and the
project's own checks passed on those layouts; its release run (`s25`)
passed at both levels. The RTL was frozen at commit `f95ad09`; two later
changes went in, each with its reason (the test-mode reset bypass behind a
wrapper, commit `98f67b4`, and the APB block's wait for its echo after a
`clk` reset, commit `9cb48a9`). `make tile top` still builds release 1.0
exactly, and `signoff/l1_tile.toml` and `signoff/l1_cluster.toml` judge it.

## Targets and results

The figures are those of release 1.2: the recovered tile from its sign-off
run `r20`, the recovered block from its sign-off run `r21`, and the
project's own checks on the same layouts (`make recover-checks` and the
other `recover-*` targets), unless another source is named. Figures of the
bench and of the RTL are those of release 1.1, whose RTL and testbench
release 1.2 keeps; sign-off runs the bench, coverage and mutants again in
`r20` and `r21` with the same results. Figures marked *estimate* rest on the
SRAM's typical-only Liberty view or its abstract (timing page, Figures that
are estimates). `doc/release.rst` sets the block's figures of the releases
side by side, `runs/runs.rst` lists every layout and sign-off run, and
`runs/signoff.csv` holds the recorded sign-off figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk` 850 MHz, setup at SS 0.63 V 100 C, 5% OCV, 35 ps | slack >= 0, and none lower than in release 1.1 | tile +4.7 ps; block +7.2 ps; flat across both levels +8.0 ps (*estimate* on paths through a bank); each as in release 1.1 | sign-off (`timing`, `goals`); `make recover-checks` (`flat-timing`) |
| Hold at FF and SS, 8 ps | slack >= 0, and none lower than in release 1.1 | tile +9.0 ps; block +7.5 ps (7.46); flat +6.1 ps (*estimate* on paths through a bank); each as in release 1.1 | sign-off; `make recover-checks` |
| Worst slack of each mode and corner | none lower than in release 1.1 | equal at both levels in `func` and `shift` at SS, TT and FF, and in the flat check at SS and FF | sign-off (`goals`), `make recover-checks` |
| Endpoints within 10 ps of their limit | stated before and after | unchanged: tile 61 at SS setup and 19 at FF hold, top 1 and 31 | the recovery stages' own timing (`runs/power_recovery.rst`) |
| `pclk` 100 MHz asynchronous; scan shift 100 MHz | both modes timed | `func` and `shift` at SS, TT and FF | sign-off |
| Insertion delay, block clock pin to every flop and SRAM clock pin | <= 590 ps | 583.2 ps at SS, 411.0 ps at FF | `make recover-checks` (`clock-levels`) |
| Skew across the hierarchy | <= 100 ps | 64.4 ps at SS, 52.8 ps at FF | `make recover-checks` (`clock-levels`) |
| Power outside the SRAMs, TT, functional workload | at most 103.66 mW, 10% below release 1.1's 115.176 mW | not met, pending: 114.982 mW (tile 13.697 mW outside its SRAMs; release 1.1: 13.709) | sign-off (`power`, `goals`) |
| Power at TT, functional workload | block at most 292.7 mW | not met, pending: block 303.966 mW (release 1.1: 304.160), tile 37.320 mW (37.332) (*estimate*: SRAM share) | sign-off (`power`, `goals`) |
| Leakage at TT | no higher than in release 1.1 | tile 2.126 mW (2.129), top's own cells 0.196 mW (0.296) | sign-off (`power`, `goals`) |
| SLVT share | <= 28% of cells, and no higher than in release 1.1 | block 14.4% (16.7%), tile 12.9% (13.7%), top's own cells 25.4% (39.4%) | `make recover-checks` (`vt-mix`) |
| Size of the change | the goals of `signoff/l1_tile_recover.toml` and `signoff/l1_cluster_recover.toml` | tile 615 cells resized, top 4,168; none added, removed or moved, no net routed again | sign-off (`frozen`, `goals`) |
| Local requests per cycle, conflict-free | 64 | 64 | bench `workload` |
| Remote requests per cycle, permutation of tiles | 8 | 8 (uniform random targets: 5.01) | bench `remote` |
| Local load latency | <= 5 cycles | 4 | bench `latency` |
| Remote load latency | <= 9 cycles | 8 (host: 6) | bench `latency` |
| Starting utilization of the tile | 47% | 46.6% (53.3% routed) | `make checks` (`utilization`) on release 1.0, whose placement release 1.2 keeps |
| Outline | tile <= 18,500 um2, block <= 170,000 um2 | 18,459 um2 (135.648 x 136.080 um); 169,822 um2 (572.832 x 296.460 um) | sign-off (`goals`) |
| Top channels | <= 12 um | 11.88 um (spine) | `make checks` (`channels`) on release 1.0, whose floorplan release 1.2 keeps |
| Static IR drop, 1.5 mW per SRAM | 0.5% tile, 2.5% block | tile 0.37%; block 0.81% with every tile at its run's 37.3 mW (*estimate*: SRAM current); grid of the routed block with fill 1.47% (release 1.1: 1.85%) | sign-off (`ir`); `make recover-grid-drop` |
| Design rules; manufacturability rules | 0 violations | 0 at both levels on the windows that sign-off draws (*estimate* inside the SRAM, which has no layout); 0 of 3 project rules | sign-off (`drc`); `make recover-check-rules` |
| Reserved M7 tracks in the block's abstract | open | 2,237 tracks, none blocked; the abstract is that of release 1.0 | `make recover-check-abstract` |
| Hand-off SDC in plain OpenSTA | within 2 ps of sign-off | 16 of 16 worst slacks (both levels, both modes, SS and FF), largest difference 1.48 ps | `make recover-check-handoff` |
| Scan chains | shift through every chain | 8 per tile, 70 at the block, all pass | `make recover-checks` (`scan-shift`) |
| Size | about 215,000 cells, 128 SRAMs | 249,149 placed cells (tile 27,540, top's own 28,829) and 128 SRAMs; synthesis 18,786 per tile | `make recover-checks` (`vt-mix`), sign-off (`size`) |
| Mutants and coverage | at least 85% caught; 90% lines and branches | tile 29 of 30, 100% / 95.6%; block 29 of 30, 99.5% / 97.6% (three survivors, `runs/mutants.rst`) | sign-off |
| `LOCK` register (release 1.1) | as specified | bench run `mapping,lock` passes on the patched RTL; a lock that a write of 0 clears and a lock that refuses reads both fail it | sign-off (`bench`, `faults`) of release 1.1 |
| Remote response buffer | no overflow | at most 3 of 8 entries valid in every bench run of release 1.0, whose tile logic releases 1.1 and 1.2 leave as it is | `make checks` (`rsp-bound`) |

The design of each level is described in `doc/tile_layout.rst` and
`doc/top_layout.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing, which `.ci/run` calls: sign-off's lock, design, bench and coverage checks of both levels and its mutants, its lock, design and bench checks of release 1.1, the tile through placement with the placement gate and the floorplan check, early sign-off of both levels and equivalence of the placed tile with the RTL |
| `make tile top` | Both levels of release 1.0 from synthesis to GDS: floorplan, power grid, scan, placement, clock tree, routing and the change round |
| `make eco-src`, `make eco-top`, `make eco-views` | Release 1.1: the patches of `eco/` applied to a copy of the RTL and testbench, the change on the routed block of release 1.0 with its GDS, and the changed block's views |
| `make eco-checks`, `eco-check-rules`, `eco-grid-drop`, `eco-check-abstract`, `eco-check-handoff`, `eco-equiv` | The project's own checks on the changed block (flat timing, clock levels and scan shift; the three rules; the grid drop; the abstract; the hand-off SDC), and its proof against the patched RTL |
| `make recover`, `make recover-views` | Release 1.2: the power recovery of the routed tile of release 1.0 and of the changed block of release 1.1 with the recovered tile, their GDS, and the views of both recovered levels |
| `make recover-checks`, `recover-check-rules`, `recover-grid-drop`, `recover-check-abstract`, `recover-check-handoff`, `recover-equiv` | The project's own checks on the recovered block, as those of the changed block, and the proof of both recovered netlists against the RTL |
| `make top-grid-drop` | The static drop of the placed top's supply grid at the bump points, before routing (`top-grid-drop-bad` must fail) |
| `make views` | The hand-off views of both levels: GDS, LEF, netlist, and Liberty, SPEF and plain SDC per corner, with the rule-check reports (`doc/integration.rst` lists them) |
| `make checks` | The project's own checks beside sign-off |
| `make check-abstract`, `make check-handoff` | The block's abstract against the reserved M7 tracks, and the hand-off SDC in plain OpenSTA against the sign-off figures (each has a `-bad` case that must fail) |
| `make signoff` | Both levels of release 1.0, the change of release 1.1 and the recovery of release 1.2 rebuilt to GDS and views with the rule check and the grid drop run, the sign-off command on the tile, the three blocks and the recovered tile, then the project's own checks on each block |

The project needs the installed sign-off command `signoff`, which judges
each level, and OpenROAD and
OpenSTA, Verilator, KLayout, Python 3 and the ASAP7 platform under
`$FLOW_HOME`, together with the team's synthesis, place-and-route, simulation
and equivalence tools, which `tools/README.rst` names with their versions and
the steps they run. Builds go to `build/`.

## Documents

- `doc/interface.rst`: ports, registers, address map, latencies, contention
  outcomes and resets, written so that a testbench can be built from it.
- `doc/plan.rst`: the design plan, with units, pipeline, tile ports and size.
- `doc/floorplan.rst` and `doc/timing.rst`: floorplan, grid and the derived
  budgets.
- `doc/design_review.rst`: the review of the plan and what covers each fault.
- `doc/integration.rst`: notes for chip integration, with the hand-off views.
- `doc/release.rst`: what releases 1.2, 1.1 and 1.0 contain and their
  known limitations.
- `runs/`: the table of runs and the records of those that decided
  something; `runs/lock_eco.rst` records the change of release 1.1,
  `runs/power_recovery.rst` the power recovery of release 1.2, and
  `runs/clean_signoff.rst` the clean-checkout sign-off of each release.
