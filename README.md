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

**Status: release 1.4, two repairs on the layouts of release 1.3, signed off at both levels.**
Release 1.4 mends two faults of every earlier release: an APB write that
ended with `apb_pslverr` = 1 could still be applied when a second short
`clk` reset followed the first one closely, and in test mode the ports took
requests during a `clk` reset and never answered them. The APB block now
ties its down state to one reset by a generation bit, and the local reset
registers stay in test mode (`doc/interface.rst`, Reset and Test). The RTL
and bench changes are patches in `eco/repair/`, applied after those of
releases 1.1 and 1.3, and both levels take them as scripted changes on the
routed databases of release 1.3 (`make repair`): the tile ties its four
gates that read `test_mode` low, and the block takes the APB block's changed
cones (124 cells added, 100 removed, none moved). The tile ended SIGNOFF
PASS (29 checks, `signoff/l1_tile_repair.toml`, run `rs1`) and the block
SIGNOFF PASS (31 checks, `signoff/l1_cluster_repair.toml`, run `rs2`), with every
SRAM at 1.5 mW or more in the drop analysis. The release runs of both (`--release`, runs `rs3` and `rs4`) passed. `runs/repair.rst`
records the faults, the runs and what failed on the way, and
`doc/release.rst` what release 1.4 changed and what stays open. Release 1.4's
build inputs and configurations are those of commit `a1d1b98`; later
commits add records only. It starts from the layouts of releases 1.0 to
1.3. A `make signoff` from a clean clone of `a1d1b98`, run `s32`, took
126.6 min, rebuilt every release to its recorded DEF digests, including
the layouts that `rs1` to `rs4` judged, and passed both levels and every
own check (`runs/clean_signoff.rst`).

Release 1.3, commit `ec9044a`, added 86 clock gates a tile in the RTL (a patch in `eco/gating/`,
applied after release 1.1's), laid the tile out again inside the outline,
pins, pin order, SRAM placement and grid of release 1.0 (`make gated-tile`),
and dropped it into the recovered block of release 1.2, whose top changed only
by a scripted stage (`make gated-top`): 51 cells added, 27 resized, 4 moved.
Its tile ended SIGNOFF PASS (30 checks, `signoff/l1_tile_gated.toml`,
run `g24`) and its block SIGNOFF PASS (30 checks,
`signoff/l1_cluster_gated.toml`, run `gb1`), with the drop taken at 1.30 mW
an SRAM (`runs/repair.rst`). The block drew 265.898 mW at
the sign-off workload, 99.105 mW of it outside the SRAMs, 14.0% below
release 1.1's 115.176 mW (target at most 103.66 mW). The release runs of both
(`--release`, runs `g25` and `gb2`) passed. `runs/clock_gating.rst` records the runs, what failed
and the breakdown after the change. Release 1.3's build inputs and configurations
are those of commit `3e86ba2`; a `make signoff` from a clean clone of it,
run `s31`, took 118.1 min, rebuilt every release to the recorded DEF
digests and passed every level and own check but the block's `record`
check, whose rows came in the next commit; the block's run repeated on
those layouts with the records in place, `gb3`, passed
(`runs/clean_signoff.rst`).

Release 1.2, commit `b5080f4`, gave the regular threshold voltage to cells
with slack to spare in the routed tile of release 1.0 and in the top of
release 1.1 (`make recover`), without moving a wire: its recovered tile
passed and its recovered block ended SIGNOFF OPEN on the power target,
114.982 mW outside the SRAMs, which stays in `signoff/pending` for that
configuration (`runs/power_recovery.rst`). A `make signoff` from a clean
checkout of that commit, run `s30`, took 326.0 min and ended with no level and no check failing: SIGNOFF PASS for the tile, the block of 1.0, the changed block and the recovered tile, the recovered block OPEN on its two power goals only, every figure as in `r20` and `r21`; the recovered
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

The figures are those of release 1.4: the tile from its sign-off run
`rs1`, the block from its sign-off run `rs2`, and the project's own checks
on the same layouts (`make repair-checks` and the other `repair-*` targets),
unless another source is named. Figures of the bench are those that sign-off
measured on the repaired RTL in `rs2`. Figures marked *estimate* rest on the
SRAM's typical-only Liberty view or its abstract (timing page, Figures that
are estimates). `doc/release.rst` sets the figures of the releases side by
side, `runs/runs.rst` lists every layout and sign-off run, and
`runs/signoff.csv` holds the recorded sign-off figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk` 850 MHz, setup at SS 0.63 V 100 C, 5% OCV, 35 ps | slack >= 0 | tile +6.1 ps (6.13); block +2.9 ps (2.87); flat across both levels +6.5 ps (*estimate* on paths through a bank) | sign-off (`slack`); `make repair-checks` (`flat-timing`) |
| Hold at FF and SS, 8 ps | slack >= 0 | tile +6.2 ps (6.17); block +7.5 ps (7.50); flat +0.1 ps (*estimate* on paths through a bank) | sign-off; `make repair-checks` |
| Endpoints within 10 ps of their limit | stated before and after | tile 11 at SS setup and 44 at FF hold in release 1.3 and in release 1.4; block 7 and 34, then 7 and 36 | `make repair-near-limit` (hand-off views, functional mode) |
| `pclk` 100 MHz asynchronous; scan shift 100 MHz | both modes timed | `func` and `shift` at SS, TT and FF | sign-off |
| Insertion delay, block clock pin to every flop and SRAM clock pin | <= 590 ps | 583.5 ps at SS, 411.2 ps at FF | `make repair-checks` (`clock-levels`) |
| Skew across the hierarchy | <= 100 ps | 64.7 ps at SS, 51.7 ps at FF | `make repair-checks` (`clock-levels`) |
| Power outside the SRAMs, TT, functional workload | at most 103.66 mW, 10% below release 1.1's 115.176 mW | 99.106 mW (tile 11.710 mW outside its SRAMs; release 1.1: 13.709) | sign-off (`power`, `goals`) |
| Power at TT, functional workload | block at most 292.7 mW, with each SRAM at 0.07 mW above its Liberty figure as when the target was set | block 292.779 mW with each SRAM at 0.28 mW above it for the drop analysis, 265.899 mW at 0.07 mW (release 1.1: 304.160); tile 35.920 mW (*estimate*: SRAM share) | sign-off (`power`, `goals`) |
| Leakage at TT | no higher than in release 1.1 | tile 2.128 mW (2.129), top's own cells 0.196 mW (0.296) | sign-off (`power`, `goals`) |
| SLVT share | <= 28% of cells, and no higher than in release 1.1 | block 12.6% (16.7%), tile 11.1% (13.7%), top's own cells 25.4% (39.4%) | `make repair-checks` (`vt-mix`) |
| Size of each level's change | the goals of `signoff/l1_tile_repair.toml` and `signoff/l1_cluster_repair.toml` | tile 4 tie cells added, nothing else; block 124 cells added, 100 removed (each named), none resized or moved, 332 nets routed again | sign-off (`frozen`, `goals`) |
| Refused APB write after a second short `clk` reset | never applied | bench run `reset_clk,apb_rereset` passes; the handshake of release 1.3 fails it | sign-off (`bench`, `faults`) |
| Ports in test mode during a `clk` reset | no transfer accepted | bench run `test_reset,subword` passes; the reset of release 1.3 in test mode fails it | sign-off (`bench`, `faults`) |
| Local requests per cycle, conflict-free | 64 | 64 | bench `workload` |
| Remote requests per cycle, permutation of tiles | 8 | 8 (uniform random targets: 5.01) | bench `remote` |
| Local load latency | <= 5 cycles | 4 | bench `latency` |
| Remote load latency | <= 9 cycles | 8 (host: 6) | bench `latency` |
| Starting utilization of the tile | 47% | 46.8% from release 1.3's tile cell area in the kept outline (release 1.0: 46.6%) | the floorplan stage of `make gated-tile` (`runs/clock_gating.rst`) |
| Outline | tile <= 18,500 um2, block <= 170,000 um2 | 18,459 um2 (135.648 x 136.080 um); 169,822 um2 (572.832 x 296.460 um); both LEFs those of earlier releases byte for byte | sign-off (`goals`) |
| Top channels | <= 12 um | 11.88 um (spine) | `make checks` (`channels`) on release 1.0, whose floorplan every release keeps |
| Static IR drop, 1.5 mW per SRAM | 0.5% tile, 2.5% block | tile 0.41% (0.407); block 0.79% with every tile at its run's 35.92 mW; every SRAM at 1.506 mW or more (*estimate*: SRAM current); grid of the routed block with fill 1.46%. Releases 1.0 to 1.3 took the drop at less than 1.5 mW an SRAM (1.476 and 1.303 mW on average, `runs/repair.rst`) | sign-off (`ir`); `make repair-grid-drop` |
| Design rules; manufacturability rules | 0 violations | 0 at both levels on the windows that sign-off draws (*estimate* inside the SRAM, which has no layout); 0 of 3 project rules | sign-off (`drc`); `make repair-check-rules` |
| Reserved M7 tracks in the block's abstract | open | 2,237 tracks, none blocked; the abstract is that of release 1.0 | `make repair-check-abstract` |
| Hand-off SDC in plain OpenSTA | within 2 ps of sign-off | 16 of 16 worst slacks (both levels, both modes, SS and FF), largest difference 1.86 ps (the block's shift-mode hold at SS) | `make repair-check-handoff` |
| Scan chains | shift through every chain | 8 per tile, 70 at the block, all pass | `make repair-checks` (`scan-shift`) |
| Size | about 215,000 cells, 128 SRAMs | 268,376 placed cells (tile 29,934, top's own 28,904) and 128 SRAMs; synthesis of the repaired tile 18,794 (the layout keeps release 1.3's netlist and adds four tie cells) | `make repair-checks` (`vt-mix`), sign-off (`size`) |
| Mutants and coverage | at least 85% caught; 90% lines and branches | tile 29 of 30, 100% / 97.7%; block 29 of 30 and 19 of 20 of the control logic, 99.5% / 98.3% (two survivors at each level, `runs/mutants.rst`) | sign-off |
| Equivalence with the repaired RTL | proved | both netlists of release 1.4 | sign-off (`equiv`, `rtl`); `make repair-equiv` |
| `LOCK` register (release 1.1) | as specified | bench run `mapping,lock` passes on the repaired RTL; a lock that a write of 0 clears and a lock that refuses reads both fail it | sign-off (`bench`) of release 1.4, (`faults`) of release 1.1 |
| Remote response buffer | no overflow | at most 3 of 8 entries valid in every bench run of release 1.0 | `make checks` (`rsp-bound`) |

The design of each level is described in `doc/tile_layout.rst` and
`doc/top_layout.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing, which `.ci/run` calls, on the RTL of release 1.4: sign-off's lock, design, bench and coverage checks of both levels and the block's mutants, the repaired tile through placement with release 1.3's layout flow, the placement gate and the floorplan check, early sign-off of both levels, and the proofs of the placed tile and the synthesized top against the RTL |
| `make tile top` | Both levels of release 1.0 from synthesis to GDS: floorplan, power grid, scan, placement, clock tree, routing and the change round |
| `make eco-src`, `make eco-top`, `make eco-views` | Release 1.1: the patches of `eco/` applied to a copy of the RTL and testbench, the change on the routed block of release 1.0 with its GDS, and the changed block's views |
| `make eco-checks`, `eco-check-rules`, `eco-grid-drop`, `eco-check-abstract`, `eco-check-handoff`, `eco-equiv` | The project's own checks on the changed block (flat timing, clock levels and scan shift; the three rules; the grid drop; the abstract; the hand-off SDC), and its proof against the patched RTL |
| `make recover`, `make recover-views` | Release 1.2: the power recovery of the routed tile of release 1.0 and of the changed block of release 1.1 with the recovered tile, their GDS, and the views of both recovered levels |
| `make recover-checks`, `recover-check-rules`, `recover-grid-drop`, `recover-check-abstract`, `recover-check-handoff`, `recover-equiv` | The project's own checks on the recovered block, as those of the changed block, and the proof of both recovered netlists against the RTL |
| `make gated-src`, `make gated-tile`, `make gated-top`, `make gated-views` | Release 1.3: the clock gates of `eco/gating/` applied to the copy of release 1.1, the new tile in the outline of release 1.0 with its recovery, GDS and views, the recovered block of release 1.2 with the new tile and the top's change stage, and the hand-off views of both levels |
| `make gated-checks`, `gated-check-rules`, `gated-grid-drop`, `gated-check-abstract`, `gated-check-handoff`, `gated-near-limit`, `gated-equiv` | The project's own checks on release 1.3, as those of release 1.2, the endpoints within 10 ps of their limit before and after, and the proofs of both new netlists against the patched RTL |
| `make repair-src`, `make repair`, `make repair-views` | Release 1.4: the repairs of `eco/repair/` applied to the copy of release 1.3, the changes on the routed tile and block of release 1.3 with their GDS, the tile's views and the synthesis of the repaired tile that its sign-off reads, and the hand-off views of both levels |
| `make repair-checks`, `repair-check-rules`, `repair-grid-drop`, `repair-check-abstract`, `repair-check-handoff`, `repair-near-limit`, `repair-equiv` | The project's own checks on release 1.4, as those of release 1.3, the endpoints near their limit against release 1.3, and the proofs of both changed netlists against the repaired RTL |
| `make top-grid-drop` | The static drop of the placed top's supply grid at the bump points, before routing (`top-grid-drop-bad` must fail) |
| `make views` | The hand-off views of both levels: GDS, LEF, netlist, and Liberty, SPEF and plain SDC per corner, with the rule-check reports (`doc/integration.rst` lists them) |
| `make checks` | The project's own checks beside sign-off |
| `make check-abstract`, `make check-handoff` | The block's abstract against the reserved M7 tracks, and the hand-off SDC in plain OpenSTA against the sign-off figures (each has a `-bad` case that must fail) |
| `make signoff` | Every release rebuilt to GDS and views (release 1.0, the change of release 1.1, the recovery of release 1.2, the new levels of release 1.3 and the changes of release 1.4) with the rule check and the grid drop run, then the sign-off command on both levels of release 1.4 and the project's own checks on them |
| `make signoff-earlier` | The same build, then the sign-off command and the own checks on the levels of releases 1.0 to 1.3 |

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
- `doc/release.rst`: what releases 1.3, 1.2, 1.1 and 1.0 contain and their
  known limitations.
- `runs/`: the table of runs and the records of those that decided
  something; `runs/lock_eco.rst` records the change of release 1.1,
  `runs/power_recovery.rst` the power recovery of release 1.2,
  `runs/clock_gating.rst` the clock gates and new tile of release 1.3, and
  `runs/clean_signoff.rst` the clean-checkout sign-off of each release.
