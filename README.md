# iex: 64-bit integer execution cluster on ASAP7

The cluster executes the RV64I integer ALU operations of one server core on four lanes at 900 MHz
(SS, 0.63 V, 100 C). It is built as eight identical byte-slice tiles (`iex_tile`, one master
placed eight times, byte 0 west) in one row under a top (`iex_cluster`) that holds four 64x64
payload memories, the register width tags and poison bits, replay control and an AHB-Lite port
for mode bits and replay counters. A result predicted at most 16 bits wide reaches its
dependents the next cycle, any other two cycles later, and a wrong prediction replays the
dependents. The latency from grant to result is a fixed 7 cycles.

![The routed top of run cluster_eco_l, whose placement cluster_eco_m keeps: the four payload memories on the north edge, the eight tiles in one row, the north and south strips](runs/cluster_eco_l.png)

**Status: the tile is signed off; the top is not.** Both levels were rebuilt from RTL on a new
machine with the committed flow. The tile, run tile_route_l (`runs/tile_route_l.rst`), has
`SIGNOFF PASS iex_tile`: 27 checks pass, among them slack (setup +1.3 ps at SS, hold +2.0 ps
at FF, shift mode +3.9 ps), gatesim, equivalence, DRC, LVS (connectivity traced from the GDS,
since the kit has no LVS deck), routing, electrical, grid, power (10.282 mW), IR drop (0.597%),
clocks, crossings and the constraint checks. It took two ECO passes on the routed tile: the
first routes with the clock trunks' non-default rule lifted on the nets that keep their wires
(runs/tile_route_k.rst), the second pads hold for up to eight rounds. The top, run cluster_eco_m
(`runs/cluster_eco_m.rst`: cluster_route_g's routed top, its ECO against tile_route_l's views,
with tiles 6 and 7 clocked later for the row's eastward chains), meets setup (+0.9 ps at SS)
and hold (+14.5 ps at FF) through the tile's views; its sign-off reads `SIGNOFF OPEN
iex_cluster`: 29 checks pass, its levels check among them, and it is open only on the 2% static
drop limit (VDD 3.55% beside a payload
memory, VSS 2.13%), where the locked memory power misstates the requirement (signoff/pending).
Flat timing, skew, scan, row nets, SLVT, utilization and the bench figures pass; the IR split
fails with the top's drop. RTL freeze is declared on the RTL of commit 7cc89c1 (doc/plan.rst,
section Floorplan): the tile's outline of 48.816 x 120.420 um holds at 53.66% utilization after
routing, and the die of the row is 432.000 x 184.950 um. The figures below name the run that made
each, and `runs/index.rst` lists the runs.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 1.111 ns | tile +1.3 ps routed and extracted (sign-off, met); top +0.9 ps through the tile's views on the add sign's chain from tile 0 to tile 7, with tiles 6 and 7 clocked later (sign-off, met); flat tile-to-tile setup +34.7 ps (met) | tile_route_l, cluster_eco_m (`make check-flat-timing`) |
| hold, SS and FF | 0 | tile +2.0 ps at FF, shift +3.9 ps at FF (sign-off, met); top +14.5 ps at FF (sign-off, met); flat +8.1 ps at FF at u_tile0/e_look[15]_reg, tile to tile +138.9 ps (met) | tile_route_l, cluster_eco_m (`make check-flat-timing`) |
| fabric clock | 500 MHz | constrained; not reported separately yet | cluster_route_a |
| scan shift | 100 MHz, full scan | every flop a scan flop; netlist shift of the final netlists: tile chains 4 x 393 to 394 flops, 256 bits, 0 errors; top chains 0 to 3 through the eight tiles (3,144 to 3,152 flops), chain 4 (1,961 flops, clk) and chain 5 (47 flops, hclk), 0 errors (met) | tile_route_l, cluster_eco_m (`make check-scan`) |
| grant to result | at most 8 cycles, fixed | 7 cycles, spread 0 | bench `workload` |
| throughput | 4 per cycle | 4,000 results per 1,000 cycles | bench `workload` |
| dependent narrow adds | 1 per cycle | 1,000 per 1,000 cycles | bench `chain` |
| cells per tile | about 24,000 | 23,966 at synthesis (`PREG_COUNT` 112) | signoff size on the tile at commit 730bd71 |
| cells, all levels | about 204,000 | 207,793 at synthesis | preg_count |
| tile utilization | 54% | 53.66% after routing and the ECO (met; 50.20% placed) | tile_route_l (`make check-utilization`) |
| skew across tiles | 100 ps (target 40) | flat 60.3 ps at SS, 35.4 ps at FF over all 12,464 tile registers (met; target missed at SS, where tiles 6 and 7 are clocked about 15 ps later on purpose; 48.4 ps without that in cluster_eco_l); 82.9 ps with the top's flip-flops and 132.0 ps with the payload memories, which the top clocks early on purpose (not judged) | tile_route_l with cluster_eco_m (`make check-skew`) |
| flat tile-to-tile timing | setup and hold met | routed and extracted: SS setup +34.7 ps, hold +264.5 ps; FF hold +138.9 ps (met) | tile_route_l with cluster_eco_m (`make check-flat-timing`) |
| channel width | at most 10 um | 4.032 um | cluster_eco_m (`make check-row-nets`) |
| facing pins and channels | within one track, each net in its own channel | 3,612 pairs 0 tracks apart; 3,588 tile-to-tile nets routed, each in its own channel | cluster_eco_m (`make check-row-nets` on the routed top) |
| control outputs after reset | never unknown | none unknown in a four-state simulation of the RTL and of the top's netlist (82 control samples after reset, 0 errors) | `make check-x-reset`, top synthesis of cluster_route_g |
| SLVT share | at most 28% | tile 4.24%, top 6.18%, all levels 4.42% (final netlists) | tile_route_l, cluster_eco_m (`make check-slvt`) |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.597%; top VDD 3.55% beside the lane 2 payload memory and VSS 2.13% (not met), each memory counted at 6.98 mW where the specification assumes 2 mW; split 4.145% against 3% (not met) | tile_route_l, cluster_eco_m (sign-off, `make check-ir-split`) |
| power | from the workload, with the gating saving | tile 10.282 mW over 2,386 ns (24.534 nJ) with gating, 10.264 mW over 2,398 ns (24.616 nJ) with `+gating_off`: the gating saves 0.33% of the energy; top 123.61 mW with the tiles and memories | tile_route_l, cluster_eco_m (sign-off) |
| routing layers | tile M1-M6, top M1-M7 | tile routed on M2 to M6, top on M2 to M7, zero router violations at sign-off | tile_route_l, cluster_eco_m |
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
