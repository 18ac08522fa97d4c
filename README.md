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

![Placed block: two rows of four tiles around the crossbar spine](doc/l1_cluster_placed.png)

**Status: both levels pass sign-off; the clean-checkout confirmation is still
to run.** Both levels are routed and have a GDS, and the whole sign-off run of
each ends SIGNOFF PASS: the tile in run `s19` (27 checks) and the block in run
`s20` (29 checks, its `levels` check on the tile's run). The project's own
checks pass on the same layouts (`make checks` with the final netlists and
extracted parasitics, `make check-rules`, `make top-grid-drop`), and
`signoff/pending` is empty. These runs judged layouts that the flow of this
commit built in the working build folder. The last `make signoff` from a clean
checkout (run `s16`) was of an earlier commit, before the last RTL change; it
rebuilt both levels in 51.5 min and reproduced the tile's recorded figures.
A clean-checkout `make signoff` of this commit has not been run. The RTL was frozen at commit `f95ad09`; since then two changes went in, each with
its reason: the test-mode reset bypass behind a wrapper (commit `98f67b4`,
from the crossing check of runs `s5` and `s7`), and the APB register block's
clk side waiting for the pclk side's echo of its down state after a reset
(from the testbench's sweep of short `clk` resets, which found a write that
ended with an error and still changed the mapping). Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

The layout figures come from the tile of run `t14` and the top of run `c16`;
`runs/runs.rst` lists every layout and sign-off run, and `runs/signoff.csv`
holds the recorded sign-off figures of `s19` and `s20`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` 850 MHz, setup at SS 0.63 V 100 C, 5% OCV, 35 ps | slack >= 0 | tile +4.7 ps; top +7.2 ps; flat across both levels +16.2 ps | `s19`; `s20`; `make checks` |
| Hold at FF and SS, 8 ps | slack >= 0 | tile +9.0 ps; top +9.0 ps; flat +0.6 ps | `s19`; `s20`; `make checks` |
| `pclk` 100 MHz asynchronous; scan shift 100 MHz | both modes timed | `func` and `shift` at SS, TT and FF | `s19`, `s20` |
| Insertion delay, block clock pin to every flop and SRAM clock pin | <= 590 ps | 578.1 ps at SS, 405.4 ps at FF | `make checks` (`clock-levels`) |
| Skew across the hierarchy | <= 100 ps | 62.4 ps at SS, 51.1 ps at FF | `make checks` (`clock-levels`) |
| Local requests per cycle, conflict-free | 64 | 64 | bench `workload` |
| Remote requests per cycle, permutation of tiles | 8 | 8 (uniform random targets: 5.01) | bench `remote` |
| Local load latency | <= 5 cycles | 4 | bench `latency` |
| Remote load latency | <= 9 cycles | 8 (host: 6) | bench `latency` |
| Starting utilization of the tile | 47% | 46.6% (53.3% routed) | `make checks` (`utilization`), `s19` |
| Top channels | <= 12 um | 11.88 um (spine) | `make checks` (`channels`) |
| SLVT share | <= 28% of cells | 16.7% of the block (tile 13.7%, top's own 39.6%) | `make checks` (`vt-mix`) |
| Static IR drop, 1.5 mW per SRAM | 0.5% tile, 2.5% top | tile 0.37%; top 0.81% (VSS) and 0.63% (VDD) with every tile at its run's 37.3 mW; top's grid before routing 1.13% | `s19`; `s20`; `make top-grid-drop` |
| Manufacturability rules on the routed database | 0 violations | 0 at both levels (3 of 3 rules) | `make check-rules` |
| Scan chains | shift through every chain | 8 per tile, 70 at the block, all pass | `make checks` (`scan-shift`) |
| Size | about 215,000 cells, 128 SRAMs | 249,032 placed cells (tile 27,540, top's own 28,712) and 128 SRAMs; synthesis 18,786 per tile | `t14`, `c16` |
| Mutants and coverage | at least 85% caught; 90% lines and branches | tile 29 of 30, 100% / 95.6%; top 29 of 30, 99.5% / 97.5% | `s19`; `s20` |

The tile's outline is 135.648 x 136.080 um and the block's 572.832 x
296.460 um, a ratio of 1.93. The design of each level is described in
`doc/tile_layout.rst` and `doc/top_layout.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing, which `.ci/run` calls: sign-off's lock, design, bench and coverage checks of both levels and its mutants, the tile through placement with the placement gate and the floorplan check, early sign-off of both levels and equivalence of the placed tile with the RTL |
| `make tile top` | Both levels from synthesis to GDS: floorplan, power grid, scan, placement, clock tree, routing and the change round |
| `make top-grid-drop` | The static drop of the placed top's supply grid at the bump points, before routing (`top-grid-drop-bad` must fail) |
| `make views` | The hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make checks` | The project's own checks beside sign-off |
| `make signoff` | Both levels rebuilt to GDS and views with the rule check and the grid drop run, the sign-off command on each, then `make checks` |

The project needs the installed sign-off command `signoff`, OpenROAD and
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
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and the records of those that decided
  something.
