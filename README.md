# iex: 64-bit integer execution cluster on ASAP7

The cluster executes the RV64I integer ALU operations of one server core on four lanes at 900 MHz
(SS, 0.63 V, 100 C). It is built as eight identical byte-slice tiles (`iex_tile`, one master
placed eight times, byte 0 west) in one row under a top (`iex_cluster`) that holds four 64x64
payload memories, the register width tags and poison bits, replay control and an AHB-Lite port
for mode bits and replay counters. A result predicted at most 16 bits wide reaches its
dependents the next cycle, any other two cycles later, and a wrong prediction replays the
dependents. The latency from grant to result is a fixed 7 cycles.

![The routed top of run cluster_route_f, whose routes run cluster_eco_i keeps: the four payload memories on the north edge, the eight tiles in one row, the north and south strips](runs/cluster_route_f.png)

**Status: not signed off.** The latest tile, run tile_route_i (`runs/tile_route_i.rst`), meets
setup at every corner (+0.5 ps at SS) and misses hold by 5.0 ps at FF at four early results
(shift mode -2.2 ps at FF); 25 of its sign-off checks pass, among them gatesim, equivalence,
DRC, LVS (connectivity traced from the GDS, since the kit has no LVS deck), routing,
electrical, grid, power (10.278 mW), IR drop (0.597%), clocks, crossings and the constraint
checks. RTL freeze is declared on the RTL of commit 7cc89c1 (doc/plan.rst, section Floorplan):
the tile's outline of 48.816 x 120.420 um holds at 53.60% utilization after routing, and the
die of the row is 432.000 x 184.950 um. The top (`runs/cluster_eco_i.rst`: cluster_route_f's
routed top with its ECO against tile_route_i's views) has a routed database, GDS, views and a
full `signoff run`: 25 checks pass, among them electrical, LVS, DRC, routing, equivalence,
gatesim and power (123.54 mW); it misses setup by 15.2 ps at SS on the add sign's chain from
tile 0 to tile 7 as the tiles' views time it (flat timing of both netlists passes that chain by
17.1 ps) and by 12.9 ps on a payload read into tile 7, and the 2% drop limit (VDD 3.57% beside
a payload memory, VSS 2.13%); its levels check waits for the tile. Flat timing, skew, scan,
row nets, SLVT and utilization pass; the IR split fails. `signoff/pending` lists every miss
with its figure. On a new machine both levels were rebuilt from RTL with the committed flow
(runs/tile_route_j.rst, runs/cluster_route_g.rst): the tile repeated tile_route_h to global
route and routed clean, the top routed clean, and the tile's new ECO (delay cells from an SLVT
first rung) did not converge in detailed routing (634 violations left after 30 passes, a second round running at landing), so neither rebuild has a sign-off run yet
and the figures below stay those of tile_route_i and cluster_eco_i. A diagnosis on the rebuilt
routes read the add sign's chain from tile 0 to tile 7 at -18.0 ps through the tile's views and
+33.5 ps flat: the views take each feedthrough about 10 ps slower than the netlists. The figures below name the run that made each, and `runs/index.rst` lists the
runs.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 1.111 ns | tile +0.5 ps routed and extracted (sign-off, met); top -15.2 ps through the routed tile's views on the add sign's chain from tile 0 to tile 7 and -12.9 ps on a payload read into tile 7 (sign-off; not met); flat tile-to-tile setup +17.1 ps (met) | tile_route_i, cluster_eco_i |
| hold, SS and FF | 0 | tile -5.0 ps at FF at the early results, shift -2.2 ps at FF (sign-off; not met); top +11.3 ps at FF (sign-off, met); flat 0.0 ps at FF at res_data[226]_reg, tile to tile +146.7 ps (met) | tile_route_i, cluster_eco_i (`make check-flat-timing`) |
| fabric clock | 500 MHz | constrained; not reported separately yet | cluster_route_a |
| scan shift | 100 MHz, full scan | every flop a scan flop; netlist shift of the final netlists: tile chains 4 x 393 to 394 flops, 256 bits, 0 errors; top chains 0 to 3 through the eight tiles (3,144 to 3,152 flops), chain 4 (1,961 flops, clk) and chain 5 (47 flops, hclk), 384 bits, 0 errors (met) | tile_route_i, cluster_eco_i (`make check-scan`) |
| grant to result | at most 8 cycles, fixed | 7 cycles, spread 0 | bench `workload` |
| throughput | 4 per cycle | 4,000 results per 1,000 cycles | bench `workload` |
| dependent narrow adds | 1 per cycle | 1,000 per 1,000 cycles | bench `chain` |
| cells per tile | about 24,000 | 23,966 at synthesis (`PREG_COUNT` 112) | signoff size on the tile at commit 730bd71 |
| cells, all levels | about 204,000 | 207,793 at synthesis | preg_count |
| tile utilization | 54% | 53.60% after routing and the ECO (met; 50.20% placed) | tile_route_i (`make check-utilization`) |
| skew across tiles | 100 ps (target 40) | flat 49.0 ps at SS, 36.7 ps at FF over all 12,464 tile registers (met; target missed at SS); 60.9 ps with the top's flip-flops and 113.8 ps with the payload memories, which the top clocks early on purpose (not judged) | tile_route_i with cluster_eco_i (`make check-skew`) |
| flat tile-to-tile timing | setup and hold met | routed and extracted: SS setup +17.1 ps, hold +289.2 ps; FF hold +146.7 ps (met) | tile_route_i with cluster_eco_i (`make check-flat-timing`) |
| channel width | at most 10 um | 4.032 um | cluster_eco_i (`make check-row-nets`) |
| facing pins and channels | within one track, each net in its own channel | 3,612 pairs 0 tracks apart; 3,588 tile-to-tile nets routed, each in its own channel | cluster_eco_i (`make check-row-nets` on the routed top) |
| control outputs after reset | never unknown | none unknown in a four-state simulation of the RTL and of the top's netlist (82 control samples after reset, 0 errors) | `make check-x-reset`, top synthesis of cluster_route_g |
| SLVT share | at most 28% | tile 3.87%, top 5.28%, all levels 4.00% (final netlists) | tile_route_i, cluster_eco_i (`make check-slvt`) |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.597%; top VDD 3.57% beside the lane 2 payload memory and VSS 2.13% (not met), each memory counted at 6.98 mW where the specification assumes 2 mW; split 4.167% against 3% (not met) | tile_route_i, cluster_eco_i (sign-off, `make check-ir-split`) |
| power | from the workload, with the gating saving | tile 10.294 mW over 2,386 ns (24.562 nJ) with gating, 10.274 mW over 2,398 ns (24.641 nJ) with `+gating_off`: the gating saves 0.3% of the energy; top 123.54 mW with the tiles and memories (cluster_eco_i, sign-off); the tile of tile_route_i draws 10.278 mW, the gating run was not repeated on it | tile_route_d, tile_route_i, cluster_eco_i |
| routing layers | tile M1-M6, top M1-M7 | tile routed on M2 to M6, top on M2 to M7, zero router violations | tile_route_i, cluster_eco_i |
| RTL coverage | 90% lines and branches | 100% and 100% | signoff coverage on the bench |
| mutants | 26 of 30, 14 of 20 | passed at both levels; survivors listed in doc/verification.rst | signoff mutants on the bench |

## Documents

- `doc/plan.rst`: the implementation plan, with pipeline, floorplan, clocks, power grid and the
  derived budgets.
- `doc/interface.rst`: the interface specification, every port, register, rule and collision
  outcome.
- `doc/design_review.rst`: the review findings with their fixes and covering tests.
- `doc/replay_models.rst`: the model checking of the replay protocol and pipeline.
- `runs/`: the runs table (`runs/index.rst`) and a record of each run that decided something.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only
SIGNOFF PASS from it is signed off. It also uses Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 kit and platform
under `$FLOW_HOME/platforms/asap7`, and, for `make model` only, the Debian package `rumur`.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command; `.ci/run` installs what it needs and calls it |
| `make tile`, `make cluster` | each level from RTL to GDS and hand-off views |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the own checks; every step runs, and the target fails if any did |
| `make checks` | the own checks (flat timing, skew, row nets, utilization, SLVT, IR split, X after reset, scan shift, bench figures) |
| `make model` | the Murphi models of the replay protocol and pipeline (outside CI) |

`build/` holds every generated file. It may be a link to a folder elsewhere; a clean checkout
starts without it.
