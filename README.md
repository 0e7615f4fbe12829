# iex: 64-bit integer execution cluster on ASAP7

The cluster executes the RV64I integer ALU operations of one server core on four lanes at 900 MHz
(SS, 0.63 V, 100 C). It is built as eight identical byte-slice tiles (`iex_tile`, one master
placed eight times, byte 0 west) in one row under a top (`iex_cluster`) that holds four 64x64
payload memories, the register width tags and poison bits, replay control and an AHB-Lite port
for mode bits and replay counters. A result predicted at most 16 bits wide reaches its
dependents the next cycle, any other two cycles later, and a wrong prediction replays the
dependents. The latency from grant to result is a fixed 7 cycles.

![The top of run signoff_clean_j: the eight tiles in one row with their 4 um channels, the four payload memories in the north strip, the top's cells coloured by kind over the north and south strips](runs/signoff_clean_j.png)

**Status: the design is not signed off, and release 1.0 has not been made.** The current RTL
(commit dac629c, issue 39) has no finished layout of the top. Its build signoff_clean_l
(`runs/signoff_clean_l.rst`, 27 December 2026, both levels from a clean checkout) gives
`SIGNOFF PASS iex_tile` (setup +1.4 ps at SS, hold +0.8 ps at FF). Its top routed with 0
violations; the first of the top's three ECO passes ran, and the second, which in `make signoff`
of 311e3c9 and 1052013 stopped with RSZ-0074 so that the top had no final database and no
sign-off report (issue 42), runs through since 50fe14e. Before that pass the top's paths read
-5.9 ps at SS and a path from tile 0 to tile 7 along the shift amount -5.8 ps, which has no cell
of the top on it. The second and third passes, the top's final database and its sign-off had not
ended when this landing was made, so no verdict of the top exists for the current RTL. The last
finished layout of the top is signoff_clean_j3 (`runs/signoff_clean_j.rst`, 25 December 2026),
of commit 73793dc with the RTL of ac93751 and the tile of signoff_clean_g, which the current RTL
changes in one condition of the top's `iex_ahb_slave`. Its `make signoff` gave `SIGNOFF FAIL iex_cluster: 28 passed; failed:
electrical`, where the only failing items were two pending rows for the slew pin
`output8400/A` that its third ECO pass had fixed; no `SIGNOFF PASS iex_cluster` line exists. In
that layout setup at SS is met through the views (+0.7 ps in signoff_clean_j, before the third
pass), and hold (+15.6 ps at FF), slew, crossings, IR (1.874%), DRC and the record pass; power
115.9 mW. No ECO script or patch of an earlier layout is kept: the three ECO passes of the top
are stages of the flow that run on each new database.

The own flat timing fails setup at SS by 132.0 ps in signoff_clean_j, and by 158.3 ps into tile
7 behind its north input `n_ex_sel` in signoff_clean_f, where the top's driver reaches the tile with a slow slew and the tile's hold
cell behind the pin slows down. Read by hand on signoff_clean_g, 245 endpoints fail flat setup
at SS, in every tile, and tile input pins see up to 750 ps of slew. The tile's views assume the
ideal slew at the north inputs and set no limit there, so neither sign-off run sees it; a bound
of 80 ps in the views left the top at -72.6 ps at global route and was taken out again
(`runs/north_slew_a.rst`). Tile-to-tile timing meets (setup +37.4 ps and hold +276.0 ps at SS in
signoff_clean_j, hold +142.1 ps at FF in signoff_clean_f). Both own IR checks and the IR split
pass on signoff_clean_f (0.597% + 1.979%). `signoff/pending` lists the flat miss.

A fabric reset while STATUS.CORE_READY reads 0 restarts the request tags inside a pause, in
which the core domain takes nothing, and ends the pause once every answer from before the restart
has arrived; a fabric reset during a restart starts it again. So after power-up, with both resets
applied in either order, CORE_READY reads 1 within the specification's bounds and counter
accesses end with OKAY, whatever state the handshake powered up in (doc/interface.rst, section
AHB-Lite registers); this is tested from two fixed power-up states and 900 random ones, not
proven. CORE_READY stays 0 for up to 18 `clk` and 16 `hclk` cycles after `hresetn`
rises when a fabric reset met it at 0. The bench's `power_up` runs, built apart from sign-off
because they set the power-up state inside the design (`make bench-power-up`, in CI), fail on the
RTL of d684182 and pass on the current one (`runs/power_up.rst`); the restart sweep and the runs
at six clock pairs are in `runs/tag_restart.rst`. On the current RTL, sign-off's bench, coverage
(100% of lines and branches of the top), mutants (29 of 30 and 18 of 20, the three listed
survivors) and gate-level runs of the synthesized top pass, and the four-state x-reset check
passes on the RTL and on the synthesized top (`runs/signoff_clean_k.rst`).

RTL freeze is declared on the RTL of commit 7cc89c1 (doc/plan.rst, section Floorplan); the
counter handshake (commits 1652d68, 625793c, 4f2c991, ac93751 and dac629c) is the one change
since, in the top. The tile's outline of 48.816 x
120.420 um holds at 53.66% utilization after routing, and the die of the row is 432.000 x
184.950 um. The figures below name the run that made each, and `runs/index.rst` lists the runs.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 1.111 ns | tile +1.7 ps routed and extracted (sign-off, met); top +0.7 ps through the tile's views (sign-off of signoff_clean_j, met); flat -132.0 ps at `u_tile7/g_lane[1].u_lane.rr_sel_rr[2]_reg` (not met), tile-to-tile setup +37.4 ps | signoff_clean_g (tile sign-off); signoff_clean_j (top sign-off, `make check-flat-timing`) |
| hold, SS and FF | 0 | tile +2.0 ps at FF, shift +5.1 ps at FF (sign-off, met); top +15.6 ps at FF (sign-off of signoff_clean_j, met); flat +8.0 ps at FF at `u_tile0/load_data[2]_reg`, tile to tile +142.1 ps at FF (met) | signoff_clean_g (sign-off); signoff_clean_f (`make check-flat-timing`) |
| fabric clock | 500 MHz | flat: SS setup +714.7 ps, hold +41.4 ps; FF setup +898.1 ps, hold +15.6 ps (met) | signoff_clean_f (`make check-flat-timing`) |
| scan shift | 100 MHz, full scan | every flop a scan flop; netlist shift of the final netlists: tile chains 4 x 393 to 394 flops, 256 bits, 0 errors; top chains 0 to 3 through the eight tiles (3,144 to 3,152 flops), chain 4 (1,969 flops, clk) and chain 5 (60 flops, hclk), 384 bits, 0 errors (met) | signoff_clean_f (`make check-scan`) |
| grant to result | at most 8 cycles, fixed | 7 cycles, spread 0 | bench `workload` (sign-off of signoff_clean_g) |
| throughput | 4 per cycle | 4,000 results per 1,000 cycles | bench `workload` (sign-off of signoff_clean_g) |
| dependent narrow adds | 1 per cycle | 1,000 per 1,000 cycles | bench `chain` (sign-off of signoff_clean_g) |
| cells per tile | about 24,000 | 24,493 at synthesis, 25,939 placed | signoff_clean_g (sign-off size and placement) |
| cells, all levels | about 204,000 | 230,548 in the flat final netlists (eight tiles and the top) | signoff_clean_f (`make check-slvt`) |
| tile utilization | 54% | 53.66% after routing and the ECO (met; 50.20% placed) | signoff_clean_f (`make check-utilization`) |
| skew across tiles | 100 ps (target 40) | flat 58.0 ps at SS, 40.9 ps at FF over all 12,592 tile registers, none without a clock (met; target missed, where tiles 6 and 7 are clocked about 15 ps later on purpose); 75.9 ps with the top's flip-flops and 125.4 ps with the payload memories, which the top clocks early on purpose (not judged) | signoff_clean_f (`make check-skew`) |
| flat tile-to-tile timing | setup and hold met | routed and extracted: SS setup +42.4 ps, hold +277.0 ps; FF hold +142.1 ps, over every pair of tiles with paths, tiles 0 and 1 included (met); the whole cluster flat fails setup at SS by 158.3 ps (above) | signoff_clean_f (`make check-flat-timing`) |
| channel width | at most 10 um | 4.032 um | signoff_clean_f (`make check-row-nets`) |
| facing pins and channels | within one track, each net in its own channel | 3,612 pairs 0 tracks apart; 3,588 tile-to-tile nets routed, each in its own channel | signoff_clean_f (`make check-row-nets`) |
| control outputs after reset | never unknown | none unknown in a four-state simulation of the RTL and of the top's netlist (84 control samples after reset, 0 errors); the same on the RTL of dac629c and its synthesized top | signoff_clean_f (`make check-x-reset`); `checks/x_reset.py` on signoff_clean_k's synthesized top |
| SLVT share | at most 28% | tile 4.24%, top 6.17%, all levels 4.43% (final netlists) | signoff_clean_f (`make check-slvt`) |
| static IR drop | 3% per rail (tile 0.8%, top 2.2%) | tile 0.597% (sign-off, met); top 1.874% with each memory at its Liberty power 4.98 mW (sign-off of signoff_clean_j, met; 1.979% in signoff_clean_f); sum 2.576% (met); own check of the top with each memory at 2 mW: VDD 1.46%, VSS 0.92% | signoff_clean_f (sign-off; `make check-ir-split check-ir-top`) |
| power | from the workload, with the gating saving | tile 10.283 mW over 2,386 ns (24.54 nJ); top 115.9 mW with each memory at its Liberty power (sign-off power check of signoff_clean_j, passed; 116.2 mW in signoff_clean_f); on equally long runs the gating saves 0.24% of the tile's energy on the workload and 0.12% with the paper's width mix, for 356 cells and 40.4 um2 | signoff_clean_f (sign-off); runs/power_width_mix.rst for the saving |
| routing layers | tile M1-M6, top M1-M7 | tile routed on M2 to M6, top on M2 to M7, zero router violations at sign-off | signoff_clean_g |
| RTL coverage | 90% lines and branches | tile 100% and 100%; top 100% (363 of 363 lines) and 100% (126 of 126 branches) on the RTL of dac629c | sign-off coverage of signoff_clean_g; `signoff run --only` at dac629c for the top |
| mutants | 26 of 30, 14 of 20 | tile 28 of 30 and 18 of 20, top 29 of 30 and 18 of 20 (passed); survivors listed in doc/verification.rst | sign-off mutants of signoff_clean_g; `signoff run --only` on the RTL of dac629c and the bench of f93605f for the top |

## Exit criteria

| criterion | check | run | state |
| --- | --- | --- | --- |
| tile and top signed off, flat timing met on every tile-to-tile path | `signoff run` on each level; `make check-flat-timing` | signoff_clean_j3 (RTL of ac93751): SIGNOFF PASS iex_tile, SIGNOFF FAIL iex_cluster only on two pending rows that its own ECO had made stale, removed since; signoff_clean_j: flat tile to tile +37.4 ps setup at SS, the whole cluster -132.0 ps at SS; signoff_clean_k (current RTL): not finished | not met: the top is not signed off, the current RTL has no finished layout, and the whole cluster fails flat setup |
| each tile-to-tile net in its own channel, facing pins within one track | `make check-row-nets` | signoff_clean_f: 3,588 nets each in its own channel, 3,612 pairs 0 tracks apart | met |
| latency bound, four results per cycle, a correct replay for every misprediction | sign-off bench and goals; `make check-bench-figures` for the replay cases | bench `workload` and `chain` (7 cycles, 4,000 results per 1,000 cycles) | met on the RTL |

## Release 1.0

Not made. Release 1.0 is the commit whose `make signoff` from a clean checkout gives `SIGNOFF
PASS` at both levels with every own check passing; signoff_clean_c to signoff_clean_j3 do not, and signoff_clean_k did not finish, so `signoff run
--release` and `make handoff` have not been run on a release build. The mutant survivors and the
counter wrap test are settled in doc/verification.rst.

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
| `make bench-power-up` | the bench's `power_up` runs, which set power-up states of the counter handshake inside the design and so are built apart from sign-off (doc/verification.rst, section Power-up) |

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
