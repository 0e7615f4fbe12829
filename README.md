# iex: 64-bit integer execution cluster on ASAP7

The cluster executes the RV64I integer ALU operations of one server core on four lanes at 900 MHz
(SS, 0.63 V, 100 C). It is built as eight identical byte-slice tiles (`iex_tile`, one master
placed eight times, byte 0 west) in one row under a top (`iex_cluster`) that holds four 64x64
payload memories, the register width tags and poison bits, replay control and an AHB-Lite port
for mode bits and replay counters. A result predicted at most 16 bits wide reaches its
dependents the next cycle, any other two cycles later, and a wrong prediction replays the
dependents. The latency from grant to result is a fixed 7 cycles.

![The top of run cluster_eco_m: the eight tiles in one row with their 4 um channels, the four payload memories on the north edge, the top's own cells in teal, the north strip in blue and the south strip in sand](runs/cluster_eco_m_floorplan.png)

**Status: the design is not signed off, and release 1.0 has not been made.** The best routed
databases are still tile_route_l and cluster_eco_m, both ECO passes on earlier routed databases
rather than one clean build. The tile, run tile_route_l (`runs/tile_route_l.rst`), has `SIGNOFF
PASS iex_tile` under the limits of that time: slack (setup +1.3 ps at SS, hold +2.0 ps at FF,
shift mode +3.9 ps), gatesim, equivalence, DRC, LVS (connectivity traced from the GDS, since the
kit has no LVS deck), routing, power (10.282 mW) and IR drop (0.597%, now against 0.8%). The
top, run cluster_eco_m (`runs/cluster_eco_m.rst`), met setup (+0.9 ps at SS) and hold (+14.5 ps
at FF) through the tile's views and was open only on the static drop.

The locked limits now count each payload memory at its Liberty power, 4.98 mW, and split the 3%
drop as 0.8% in the tile and 2.2% in the top. Sign-off runs the top's power and IR checks again,
and `signoff/pending` is empty. On cluster_eco_m's routes and grid sign-off reads VDD 3.07%. The
grid now has the VDD bump rows 5 um south of the VSS rows and two 2.0 um M8 straps per net,
which our own check estimates at VDD 1.51% and VSS 1.09% at 4.98 mW a memory
(`runs/ir_grid.rst`). No routed top with that grid has been through sign-off yet.

The clean run signoff_clean_b (`runs/signoff_clean_b.rst`, commit 7f363d7, started 24 December
at 16:44:58 UTC) stopped after 2 h 43 min in the tile's second ECO, on a router error
(GRT-0013) that commit 7f9581c mends. It reached no verdict. The same build folder was then
resumed at commit 7f9581c for diagnosis. That build is not a sign-off run. In it the tile
reached `SIGNOFF PASS iex_tile` (setup +1.3 ps at SS, hold +2.1 ps at FF, IR 0.595%), and what
the top reached is in the same record.

Three faults found in this round are mended on main but have not been through a clean run:

- The top's global route put long nets on M2 and M4. Assigned by resistance, the top ends its
  global route at +7.9 ps setup where signoff_clean_b read -18.8 ps (`runs/cluster_grt_ra.rst`).
- The tile views counted each output's SDC load twice and left the derates out of their checks;
  against flat timing no feedthrough hop is now optimistic for hold at FF, and four last hops
  read under 1 ps optimistic at SS (`runs/views_fix.rst`).
- `make check-flat-timing` reported the first path group's worst path as the overall worst. Fixed,
  it fails tile_route_l with cluster_eco_m at SS: -171.6 ps into `u_tile7/g_lane[3].u_lane.ex_sel_rr[17]_reg`,
  where the top drives the tile's north input `n_ex_sel` with a 541.7 ps slew and a hold cell
  behind it takes 454 ps. The views assume an ideal slew there, so neither the top's sign-off
  nor the earlier check saw it. This is open: the tile's north inputs need a slew bound that the
  views assume and the top holds.

RTL freeze is declared on the RTL of commit 7cc89c1 (doc/plan.rst, section Floorplan): the
tile's outline of 48.816 x 120.420 um holds at 53.66% utilization after routing, and the die of
the row is 432.000 x 184.950 um. The figures below name the run that made each, and
`runs/index.rst` lists the runs.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 1.111 ns | tile +1.3 ps routed and extracted (sign-off, met); top +0.9 ps through the tile's views (sign-off, met); flat -171.6 ps into tile 7's north input `n_ex_sel` (not met), tile-to-tile setup +34.7 ps | tile_route_l, cluster_eco_m (`make check-flat-timing` of commit cf1e905) |
| hold, SS and FF | 0 | tile +2.0 ps at FF, shift +3.9 ps at FF (sign-off, met); top +14.5 ps at FF (sign-off, met); flat +8.1 ps at FF at u_tile0/e_look[15]_reg, tile to tile +138.9 ps (met) | tile_route_l, cluster_eco_m (`make check-flat-timing` of commit cf1e905) |
| fabric clock | 500 MHz | flat: SS setup +537.1 ps, hold +43.9 ps; FF setup +755.1 ps, hold +16.9 ps (met) | tile_route_l with cluster_eco_m (`make check-flat-timing`) |
| scan shift | 100 MHz, full scan | every flop a scan flop; netlist shift of the final netlists: tile chains 4 x 393 to 394 flops, 256 bits, 0 errors; top chains 0 to 3 through the eight tiles (3,144 to 3,152 flops), chain 4 (1,961 flops, clk) and chain 5 (47 flops, hclk), 0 errors (met) | tile_route_l, cluster_eco_m (`make check-scan`) |
| grant to result | at most 8 cycles, fixed | 7 cycles, spread 0 | bench `workload` |
| throughput | 4 per cycle | 4,000 results per 1,000 cycles | bench `workload` |
| dependent narrow adds | 1 per cycle | 1,000 per 1,000 cycles | bench `chain` |
| cells per tile | about 24,000 | 23,966 at synthesis (`PREG_COUNT` 112) | signoff size on the tile at commit 730bd71 |
| cells, all levels | about 204,000 | 207,793 at synthesis | preg_count |
| tile utilization | 54% | 53.66% after routing and the ECO (met; 50.20% placed) | tile_route_l (`make check-utilization`) |
| skew across tiles | 100 ps (target 40) | flat 60.3 ps at SS, 35.4 ps at FF over all 12,464 tile registers (met; target missed at SS, where tiles 6 and 7 are clocked about 15 ps later on purpose; 48.4 ps without that in cluster_eco_l); 82.9 ps with the top's flip-flops and 132.0 ps with the payload memories, which the top clocks early on purpose (not judged) | tile_route_l with cluster_eco_m (`make check-skew`) |
| flat tile-to-tile timing | setup and hold met | routed and extracted: SS setup +34.7 ps, hold +264.5 ps; FF hold +138.9 ps (met); the whole cluster flat fails setup at SS by 171.6 ps (above) | tile_route_l with cluster_eco_m (`make check-flat-timing` of commit cf1e905) |
| channel width | at most 10 um | 4.032 um | cluster_eco_m (`make check-row-nets`) |
| facing pins and channels | within one track, each net in its own channel | 3,612 pairs 0 tracks apart; 3,588 tile-to-tile nets routed, each in its own channel | cluster_eco_m (`make check-row-nets` on the routed top) |
| control outputs after reset | never unknown | none unknown in a four-state simulation of the RTL and of the top's netlist (82 control samples after reset, 0 errors) | `make check-x-reset`, top synthesis of cluster_route_g |
| SLVT share | at most 28% | tile 4.24%, top 6.18%, all levels 4.42% (final netlists) | tile_route_l, cluster_eco_m (`make check-slvt`) |
| static IR drop | 3% per rail (tile 0.8%, top 2.2%) | tile 0.597% (sign-off, met); top with each memory at its Liberty power 4.98 mW: sign-off VDD 3.07% on cluster_eco_m's grid (not met); own check on the same routes VDD 2.12% and VSS 1.58% fed from the offset bump rows, about 1.51% and 1.09% with two M8 straps per net (estimates); with each memory at 2 mW, as the specification assumes, own check VDD 1.62%, VSS 1.11% | tile_route_l, cluster_eco_m (`signoff run --only power,ir`, `make check-ir-top`, runs/ir_grid.rst) |
| power | from the workload, with the gating saving | tile 10.282 mW over 2,386 ns (24.534 nJ); on equally long runs the gating saves 0.24% of the energy on the workload and 0.12% on a workload with the paper's width mix, for 356 cells and 40.4 um2 (1.3% of the tile's cell area); top 115.61 mW with each memory at its Liberty power (sign-off power check, passed) | tile_route_l (sign-off, runs/power_width_mix.rst), cluster_eco_m (runs/ir_grid.rst) |
| routing layers | tile M1-M6, top M1-M7 | tile routed on M2 to M6, top on M2 to M7, zero router violations at sign-off | tile_route_l, cluster_eco_m |
| RTL coverage | 90% lines and branches | 100% and 100% | signoff coverage on the bench |
| mutants | 26 of 30, 14 of 20 | tile 28 of 30 and 18 of 20, top 29 of 30 and 19 of 20 (passed); survivors listed in doc/verification.rst | `signoff run --only bench,mutants` on each level, bench of commit 0821fde |

## Exit criteria

| criterion | check | run | state |
| --- | --- | --- | --- |
| tile and top signed off, flat timing met on every tile-to-tile path | `signoff run` on each level; `make check-flat-timing` | tile_route_l (SIGNOFF PASS), cluster_eco_m (open on IR); flat tile to tile +34.7 ps setup at SS, +138.9 ps hold at FF, the whole cluster -171.6 ps at SS | not met: no clean build has completed (signoff_clean_b stopped in the tile's ECO), and flat setup fails |
| each tile-to-tile net in its own channel, facing pins within one track | `make check-row-nets` | cluster_eco_m: 3,588 nets each in its own channel, 3,612 pairs 0 tracks apart | met on cluster_eco_m |
| latency bound, four results per cycle, a correct replay for every misprediction | sign-off bench and goals; `make check-bench-figures` for the replay cases | bench `workload` and `chain` (7 cycles, 4,000 results per 1,000 cycles) | met on the RTL |

## Release 1.0

Not made. Release 1.0 is the commit whose uninterrupted `make signoff` gives `SIGNOFF PASS` at
both levels with every own check passing. The only clean run of this round, signoff_clean_b,
stopped in the tile's ECO, so `signoff run --release` and `make handoff` have not been run on a
release build. The mutant survivors and the counter wrap test are settled in
doc/verification.rst.

## Documents

- `doc/integration.rst`: the integration notes, with outline and pins, supplies and bumps,
  clocks, port budgets, scan, resets, the hand-off views and the open items.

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
| `make checks` | the own checks (flat timing, skew, row nets, utilization, SLVT, static drop of the top, IR split, X after reset, scan shift, bench figures) |
| `make model` | the Murphi models of the replay protocol and pipeline (outside CI) |
| `make handoff` | copies the GDS and views of both levels into `build/handoff` with a `MANIFEST` of sizes and SHA-256 sums; it builds nothing and fails on a missing view |
| `make bench-counter-wrap` | the bench's `counter_wrap` run, which presets counters inside the design and so is built apart from sign-off (doc/verification.rst) |

The hand-off views of each level come from its final database. `make tile-views` writes them to
`build/iex_tile/views` and `make cluster-views` to `build/iex_cluster/views`, and `make tile-gds`
and `make cluster-gds` stream `6_final.gds` of each level. Each level has an abstract LEF,
Liberty timing models at SS, TT and FF in functional mode, the final netlist, SPEF for each
corner, and an SDC for each mode (`iex_*.sdc` for functional mode, `iex_*.shift.sdc` for scan
shift; the top's SDCs have the row-end constants written in). The payload memory is an empty
cell in the top's GDS, and doc/integration.rst lists which figures rest on its typical-only
model. None of these files is committed.

`make signoff` routes the tile and the top at the same time: the top is placed and routed
against stand-in views of the tile after its clock tree and takes the routed tile's views from
its ECO on. The tile takes 8 threads and the top 6, and each step's time goes to
`build/signoff/times.txt`.

`build/` holds every generated file. It may be a link to a folder elsewhere; a clean checkout
starts without it.
