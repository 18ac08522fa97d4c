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

**Release 1.2, power recovery, is in progress.** `make recover-tile` and
`make recover-top` give the regular threshold voltage to cells with slack
to spare, without moving a wire: 615 in the routed tile of release 1.0 and
4,168 in the top of the changed block of release 1.1. Every worst slack of
both levels stays as it was, in both modes and at all three corners, but
the power target of 10% less outside the SRAMs is missed by far and stands
in `signoff/pending`. `runs/power_recovery.rst` gives the breakdown of the
block's power, the three attempts and what limits them. The table below is
that of release 1.1, with a row for the recovery.

**Status: release 1.1.** Release 1.1 adds the `LOCK` register to the APB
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
of the changed block (`--release`, run `s27`) passed as well. `runs/clean_signoff.rst` records both. `signoff/pending` is empty.
What stays open is listed in `doc/release.rst`.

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

The block's figures are those of release 1.1, the changed block, from runs
`e1` and `s26`, which agree; the tile is that of release 1.0 and its
figures come from runs `s24` and `s26`, which agree.
Both are the sign-off run of each level and the project's own checks on the
same layouts, unless another source is named. Figures marked *estimate*
rest on the SRAM's typical-only Liberty view or its abstract (timing page,
Figures that are estimates). `doc/release.rst` sets the block's figures of
both releases side by side, `runs/runs.rst` lists every layout and sign-off
run, and `runs/signoff.csv` holds the recorded sign-off figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk` 850 MHz, setup at SS 0.63 V 100 C, 5% OCV, 35 ps | slack >= 0 | tile +4.7 ps; block +7.2 ps; flat across both levels +8.0 ps (*estimate* on paths through a bank) | sign-off; `make eco-checks` (`flat-timing`) |
| Hold at FF and SS, 8 ps | slack >= 0 | tile +9.0 ps; block +7.5 ps (7.46); flat +6.1 ps (*estimate* on paths through a bank) | sign-off; `make eco-checks` |
| `pclk` 100 MHz asynchronous; scan shift 100 MHz | both modes timed | `func` and `shift` at SS, TT and FF | sign-off |
| Insertion delay, block clock pin to every flop and SRAM clock pin | <= 590 ps | 583.2 ps at SS, 411.0 ps at FF | `make eco-checks` (`clock-levels`) |
| Skew across the hierarchy | <= 100 ps | 64.4 ps at SS, 52.8 ps at FF | `make eco-checks` (`clock-levels`) |
| Local requests per cycle, conflict-free | 64 | 64 | bench `workload` |
| Remote requests per cycle, permutation of tiles | 8 | 8 (uniform random targets: 5.01) | bench `remote` |
| Local load latency | <= 5 cycles | 4 | bench `latency` |
| Remote load latency | <= 9 cycles | 8 (host: 6) | bench `latency` |
| Starting utilization of the tile | 47% | 46.6% (53.3% routed) | `make checks` (`utilization`) |
| Outline | tile <= 18,500 um2, block <= 170,000 um2 | 18,459 um2 (135.648 x 136.080 um); 169,822 um2 (572.832 x 296.460 um) | sign-off (`goals`) |
| Top channels | <= 12 um | 11.88 um (spine) | `make checks` (`channels`) |
| SLVT share | <= 28% of cells | 16.7% of the block (tile 13.7%, top's own 39.4%) | `make vt-mix` on the changed block |
| Static IR drop, 1.5 mW per SRAM | 0.5% tile, 2.5% block | tile 0.37%; block 0.81% (VSS) and 0.63% (VDD) with every tile at its run's 37.3 mW (*estimate*: SRAM current); grid of the routed block with fill 1.85%, as in release 1.0 (1.13% before routing) | sign-off; `make eco-grid-drop`, `make top-grid-drop` |
| Power at TT, functional workload | none | block 304.2 mW, tile 37.3 mW (*estimate*: SRAM share) | sign-off (`power`) |
| Power outside the SRAMs (release 1.2) | at most 103.66 mW, 10% below release 1.1's 115.18 mW | not met: 114.982 mW (block 303.966 mW, tile 37.320 mW) | sign-off (`power`, `goals`), runs `r20`, `r21` |
| Worst slacks (release 1.2) | none lower than in release 1.1 | equal at both levels, in both modes and at SS, TT and FF, and in the flat check | sign-off (`goals`), `make recover-checks` |
| SLVT share and leakage (release 1.2) | no higher than in release 1.1 | block 14.4% (tile 12.9%, top's own 25.4%); leakage tile 2.126 mW, top 0.196 mW (release 1.1: 2.129 and 0.296) | `make vt-mix`, sign-off (`goals`) |
| Design rules; manufacturability rules | 0 violations | 0 at both levels, 258 deck rules on the windows that sign-off draws (40 of 196 at the tile, 348 of 1,740 at the block; *estimate* inside the SRAM, which has no layout); 0 of 3 project rules | sign-off (`drc`); `make eco-check-rules`, `make check-rules` |
| Reserved M7 tracks in the block's abstract | open | 2,237 tracks, none blocked; the abstract is that of release 1.0 | `make eco-check-abstract` |
| Hand-off SDC in plain OpenSTA | within 2 ps of sign-off | block: 8 of 8 worst slacks (both modes, SS and FF); release 1.0: 16 of 16 (both levels), on the layouts of run `s24` re-timed with the current hand-off SDC | `make eco-check-handoff`, `make check-handoff` |
| Scan chains | shift through every chain | 8 per tile, 70 at the block (chain 64 of 514 and chain 69 of 25 stages with the new registers), all pass | `make eco-checks` (`scan-shift`) |
| Size | about 215,000 cells, 128 SRAMs | 249,149 placed cells (tile 27,540, top's own 28,829) and 128 SRAMs; synthesis 18,786 per tile | `make vt-mix`, sign-off (`size`) |
| Mutants and coverage | at least 85% caught; 90% lines and branches | tile 29 of 30, 100% / 95.6%; block 29 of 30, 99.5% / 97.6% (three survivors, `runs/mutants.rst`) | sign-off |
| `LOCK` register (release 1.1) | as specified | bench run `mapping,lock` passes on the patched RTL; a lock that a write of 0 clears and a lock that refuses reads both fail it | sign-off (`bench`, `faults`) |
| Size of the change (release 1.1) | the goals of `signoff/l1_cluster_eco.toml` | 115 cells added, 70 removed, 0 moved, 0 resized, 292 nets routed again | sign-off (`frozen`, `goals`) |
| Remote response buffer | no overflow | at most 3 of 8 entries valid in every bench run of release 1.0, whose tile logic the change leaves as it is | `make checks` (`rsp-bound`) |

The design of each level is described in `doc/tile_layout.rst` and
`doc/top_layout.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing, which `.ci/run` calls: sign-off's lock, design, bench and coverage checks of both levels and its mutants, its lock, design and bench checks of release 1.1, the tile through placement with the placement gate and the floorplan check, early sign-off of both levels and equivalence of the placed tile with the RTL |
| `make tile top` | Both levels of release 1.0 from synthesis to GDS: floorplan, power grid, scan, placement, clock tree, routing and the change round |
| `make eco-src`, `make eco-top`, `make eco-views` | Release 1.1: the patches of `eco/` applied to a copy of the RTL and testbench, the change on the routed block of release 1.0 with its GDS, and the changed block's views |
| `make eco-checks`, `eco-check-rules`, `eco-grid-drop`, `eco-check-abstract`, `eco-check-handoff`, `eco-equiv` | The project's own checks on the changed block (flat timing, clock levels and scan shift; the three rules; the grid drop; the abstract; the hand-off SDC), and its proof against the patched RTL |
| `make top-grid-drop` | The static drop of the placed top's supply grid at the bump points, before routing (`top-grid-drop-bad` must fail) |
| `make views` | The hand-off views of both levels: GDS, LEF, netlist, and Liberty, SPEF and plain SDC per corner, with the rule-check reports (`doc/integration.rst` lists them) |
| `make checks` | The project's own checks beside sign-off |
| `make check-abstract`, `make check-handoff` | The block's abstract against the reserved M7 tracks, and the hand-off SDC in plain OpenSTA against the sign-off figures (each has a `-bad` case that must fail) |
| `make signoff` | Both levels of release 1.0 and the change of release 1.1 rebuilt to GDS and views with the rule check and the grid drop run, the sign-off command on the tile and on both blocks, then the project's own checks on both blocks |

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
- `doc/release.rst`: what releases 1.1 and 1.0 contain and their known
  limitations.
- `runs/`: the table of runs and the records of those that decided
  something; `runs/lock_eco.rst` records the change of release 1.1.
