# iex: 64-bit integer execution cluster on ASAP7

The cluster executes the RV64I integer ALU operations of one server core on four lanes at 900 MHz
(SS, 0.63 V, 100 C). It is built as eight identical byte-slice tiles (`iex_tile`, one master
placed eight times, byte 0 west) in one row under a top (`iex_cluster`) that holds four 64x64
payload memories, the register width tags and poison bits, replay control and an AHB-Lite port
for mode bits and replay counters. A result predicted at most 16 bits wide reaches its
dependents the next cycle, any other two cycles later, and a wrong prediction replays the
dependents. The latency from grant to result is a fixed 7 cycles.

![The routed top of run cluster_route_f: the four payload memories on the north edge, the eight tiles in one row, the north and south strips](runs/cluster_route_f.png)

**Status: not signed off.** The latest tile, run tile_route_h (`runs/tile_route_h.rst`), meets
setup at every corner (+1.1 ps at SS) and misses hold by 17.7 ps at FF at the early results; 25
of its sign-off checks pass. The top's figures below are still those of cluster_route_f against
the views of tile_route_e: the top's ECO against tile_route_h's views ran, and its sign-off had
not ended when the session stopped. RTL freeze is declared on the RTL of commit 7cc89c1 (doc/plan.rst,
section Floorplan): the tile's outline of 48.816 x 120.420 um holds at 54.4% utilization, and
the die of the row is 432.000 x 184.950 um. The tile of that RTL, with its port budgets
corrected and slew and setup repaired by its ECO stage, is routed to zero router violations
with GDS, hand-off views and a full `signoff run` (`runs/tile_route_e.rst`): 24 checks pass,
among them gatesim, equivalence, DRC, LVS (connectivity traced from the GDS, since the kit has
no LVS deck), routing, electrical, grid, power (10.465 mW), IR drop (0.551%), clocks,
crossings and the constraint checks; it misses setup by 17.4 ps at SS and hold by 46.0 ps at
FF, both at the early results and the row feedthroughs. The top with its bumps on the M8
crossings is routed to zero violations (`runs/cluster_route_f.rst`), with its ECO stage, final
database, GDS and `signoff run` against the routed tile's views: 26 checks pass, among them
electrical, LVS, DRC, routing, equivalence, gatesim and power (124.8 mW); it misses its own
setup by 12.9 ps at SS on a payload read path into tile 7 and the 2% drop limit (VDD 3.56%
beside a payload memory, VSS 2.13%), and its levels check waits for the tile. Flat timing
misses hold by 8.4 ps at FF at a top register behind a tile output; flat skew is 114.0 ps.
`signoff/pending` lists every miss with its figure. The figures below name the run that made
each, and `runs/index.rst` lists the runs.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 1.111 ns | tile -17.4 ps routed and extracted (sign-off, row feedthroughs; -16.8 ps into the early results); top's own paths -12.9 ps against the routed tile's views (sign-off; not met) | tile_route_e, cluster_route_f |
| hold, SS and FF | 0 | tile -46.0 ps at FF at the early results (sign-off); top +2.3 ps at FF (sign-off, met); flat -8.4 ps at FF behind a tile output (not met) | tile_route_e, cluster_route_f (`make check-flat-timing`) |
| fabric clock | 500 MHz | constrained; not reported separately yet | cluster_route_a |
| scan shift | 100 MHz, full scan | every flop a scan flop; netlist shift of the final netlists: tile chains 4 x 393 to 394 flops, 256 bits, 0 errors; top chains 0 to 3 through the eight tiles (3,144 to 3,152 flops), chain 4 (1,961 flops, clk) and chain 5 (47 flops, hclk), 384 bits, 0 errors (met) | tile_route_e, cluster_route_f (`make check-scan`) |
| grant to result | at most 8 cycles, fixed | 7 cycles, spread 0 | bench `workload` |
| throughput | 4 per cycle | 4,000 results per 1,000 cycles | bench `workload` |
| dependent narrow adds | 1 per cycle | 1,000 per 1,000 cycles | bench `chain` |
| cells per tile | about 24,000 | 23,966 at synthesis (`PREG_COUNT` 112) | signoff size on the tile at commit 730bd71 |
| cells, all levels | about 204,000 | 207,793 at synthesis | preg_count |
| tile utilization | 54% | 54.40% after the ECO's setup sizing (not met; 53.52% in tile_route_d) | tile_route_e (`make check-utilization`) |
| skew across tiles | 100 ps (target 40) | flat 44.3 ps at SS, 40.0 ps at FF over all 12,464 tile registers (met; target missed at SS); 59.0 ps with the top's flip-flops and 114.0 ps with the payload memories, which the top clocks early on purpose (not judged) | tile_route_e with cluster_route_f (`make check-skew`) |
| flat tile-to-tile timing | setup and hold met | routed and extracted: SS setup +52.6 ps, hold +227.8 ps; FF hold +112.9 ps (met) | tile_route_e with cluster_route_f (`make check-flat-timing`) |
| channel width | at most 10 um | 4.032 um | cluster_route_f (`make check-row-nets`) |
| facing pins and channels | within one track, each net in its own channel | 3,612 pairs 0 tracks apart; 3,588 tile-to-tile nets routed, each in its own channel | cluster_route_f (`make check-row-nets` on the routed top) |
| control outputs after reset | never unknown | none unknown in a four-state simulation of the RTL and of the top's netlist | `make check-x-reset`, top synthesis of cluster_route_a |
| SLVT share | at most 28% | tile 7.03%, top 5.47%, all levels 6.89% (final netlists) | tile_route_e, cluster_route_f (`make check-slvt`) |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.551% (3.86 mV); top VDD 3.56% beside the lane 2 payload memory and VSS 2.13% (not met), each memory counted at 6.98 mW where the specification assumes 2 mW; split 4.111% against 3% (not met) | tile_route_e, cluster_route_f (sign-off, `make check-ir-split`) |
| power | from the workload, with the gating saving | tile 10.294 mW over 2,386 ns (24.562 nJ) with gating, 10.274 mW over 2,398 ns (24.641 nJ) with `+gating_off`: the gating saves 0.3% of the energy; top 124.8 mW with the tiles and memories (cluster_route_f, sign-off); the tile of tile_route_e draws 10.465 mW (24.971 nJ), the gating run was not repeated on it | tile_route_d, tile_route_e, cluster_route_f |
| routing layers | tile M1-M6, top M1-M7 | tile routed on M2 to M6, top on M2 to M7, zero router violations | tile_route_e, cluster_route_f |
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
