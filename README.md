# iex: 64-bit integer execution cluster on ASAP7

The cluster executes the RV64I integer ALU operations of one server core on four lanes at 900 MHz
(SS, 0.63 V, 100 C). It is built as eight identical byte-slice tiles (`iex_tile`, one master
placed eight times, byte 0 west) in one row under a top (`iex_cluster`) that holds four 64x64
payload memories, the register width tags and poison bits, replay control and an AHB-Lite port
for mode bits and replay counters. A result predicted at most 16 bits wide reaches its
dependents the next cycle, any other two cycles later, and a wrong prediction replays the
dependents. The latency from grant to result is a fixed 7 cycles.

![The top of run signoff_clean_m: the eight tiles in one row with their 4 um channels, the four payload memories in the north strip, the top's cells coloured by kind over the north and south strips](runs/signoff_clean_m.png)

**Status: both levels of the current RTL are signed off; release 1.0 has not been made.** The
current RTL (commit dac629c, whose `iex_ahb_slave` restarts the request tags when a fabric reset
meets STATUS.CORE_READY at 0) is laid out in build signoff_clean_m (`runs/signoff_clean_m.rst`,
27 December 2026). That build began from a clean checkout of 311e3c9 (as signoff_clean_l) and
was taken on by `make signoff` at 1cb6309, ee68c4c and last 45cc001, each of which ran again the
stages whose inputs had changed: the top's ECO passes and everything after them. The tile, and
the top up to its routed database, kept their content stamps from the clean start, and in the
last run every stage's stamp matched 45cc001. `runs/signoff.csv` of 171a3d8 was in the checkout
when sign-off read it, and the commits after 171a3d8 change documents and comments of
`flow/iex_cluster.mk` only, which no stage's stamp reads. No `make signoff`
of one commit from a clean checkout has been run on this layout. The last `make signoff` gives
`SIGNOFF PASS iex_tile: 27 passed` (setup +1.4 ps at SS, hold +0.8 ps at FF) and `SIGNOFF PASS iex_cluster: 29 passed`
(setup +6.5 ps at SS through the tile's views, on the row path from `u_tile0/e_shamt[44]` to
`u_tile7/w_shamt[80]`; hold +15.1 ps at FF; static IR drop 2.011%; power 115.4 mW; DRC and
router violations 0). Of the own checks that it runs, all pass but flat timing (below), so the
make exits with 2.

Three flow changes made the top close. Its clock tree stage clocks tiles 6 and 7 15 ps late on
global-route estimates, and on the extracted routes that lateness was 9 ps, so the row path
above missed by 6.0 ps in signoff_clean_l; the top's first ECO pass now gives those two tiles'
clock buffers the threshold-voltage flavour that suits the extracted routes
(`flow/iex_cluster/clock_retune.tcl`, doc/plan.rst, section Budgets), which took the row path
from -5.4 to +6.0 ps. The later ECO passes' setup repair removes no buffer, after the second
pass had crashed in that move. And a fourth ECO pass repairs setup again on the routes of the
third, whose resized cells' new wires had left a path of the top at -7.8 ps. No ECO script or patch of
an earlier layout is kept: the four ECO passes of the top are stages of the flow that run on each
new database.

The own flat timing of signoff_clean_m (`make check-flat-timing`) fails setup at SS by 114.5 ps at
`u_tile7/g_lane[1].u_lane.ex_sel_rr[13]_reg/D`, behind tile 7's north input `n_ex_sel`, where the
top's driver reaches the tile with a slow slew and the tile's hold cell behind the pin slows down
(132.0 ps in signoff_clean_j). Read by hand on signoff_clean_g, 245 endpoints failed flat setup at
SS, in every tile, and tile input pins saw up to 750 ps of slew. The tile's views assume the
ideal slew at the north inputs and set no limit there, so neither sign-off run sees it; a bound
of 80 ps in the views left the top at -72.6 ps at global route and was taken out again
(`runs/north_slew_a.rst`). Tile-to-tile timing meets in signoff_clean_m (setup +34.3 ps and hold
+262.7 ps at SS, hold +137.7 ps at FF). `signoff/pending` lists the flat miss, and `make
signoff` exits with an error for it.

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
at six clock pairs are in `runs/tag_restart.rst`. On the current RTL, the top's sign-off in
signoff_clean_m passes its bench, coverage (100% of lines and branches of the top), mutants (29
of 30 and 18 of 20, the three listed survivors) and gate-level runs of the synthesized and final
netlists, and the own four-state x-reset check passes on the RTL and on the synthesized top
(`make check-x-reset` of signoff_clean_m).

RTL freeze is declared on the RTL of commit 7cc89c1 (doc/plan.rst, section Floorplan); the
counter handshake (commits 1652d68, 625793c, 4f2c991, ac93751 and dac629c) is the one change
since, in the top. The tile's outline of 48.816 x
120.420 um holds at 53.66% utilization after routing, and the die of the row is 432.000 x
184.950 um. The figures below name the run that made each, and `runs/index.rst` lists the runs.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 1.111 ns | tile +1.4 ps routed and extracted (sign-off, met); top +6.5 ps through the tile's views, on the row path from `u_tile0/e_shamt[44]` to `u_tile7/w_shamt[80]` (sign-off, met); flat -114.5 ps at `u_tile7/g_lane[1].u_lane.ex_sel_rr[13]_reg/D` (not met), tile-to-tile setup +34.3 ps | signoff_clean_m (sign-off of both levels, `make check-flat-timing`) |
| hold, SS and FF | 0 | tile +0.8 ps at FF, shift +2.7 ps at FF (sign-off, met); top +15.1 ps at FF (sign-off, met); flat +8.1 ps at FF at `u_tile0/load_data[0]_reg/SI`, tile to tile +137.7 ps at FF (met) | signoff_clean_m (sign-off, `make check-flat-timing`) |
| fabric clock | 500 MHz | flat: SS setup +681.6 ps, hold +41.0 ps; FF setup +901.3 ps, hold +15.4 ps (met) | signoff_clean_m (`make check-flat-timing`) |
| scan shift | 100 MHz, full scan | every flop a scan flop; netlist shift of the final netlists: tile chains 4 x 393 to 394 flops, 256 bits, 0 errors; top chains 0 to 3 through the eight tiles (3,144 to 3,152 flops), chain 4 (1,975 flops, clk) and chain 5 (66 flops, hclk), 384 bits, 0 errors (met) | signoff_clean_m (`make check-scan`) |
| grant to result | at most 8 cycles, fixed | 7 cycles, spread 0 | bench `workload` (sign-off of signoff_clean_m) |
| throughput | 4 per cycle | 4,000 results per 1,000 cycles | bench `workload` (sign-off of signoff_clean_m) |
| dependent narrow adds | 1 per cycle | 1,000 per 1,000 cycles | bench `chain` (sign-off of signoff_clean_m) |
| cells per tile | about 24,000 | 24,493 at synthesis, 25,938 placed | signoff_clean_m (tile sign-off size and placement) |
| cells, all levels | about 204,000 | 228,453 in the flat final netlists (eight tiles and the top) | signoff_clean_m (`make check-slvt`) |
| tile utilization | 54% | 53.66% after routing and the ECO (met; 50.20% placed) | signoff_clean_m (`make check-utilization`) |
| skew across tiles | 100 ps (target 40) | flat 67.2 ps at SS, 42.2 ps at FF over all 12,592 tile registers, none without a clock (met; target missed, where tiles 6 and 7 are clocked about 23 ps later on purpose); 67.2 ps at SS with the top's flip-flops and 123.2 ps with the payload memories, which the top clocks early on purpose (not judged) | signoff_clean_m (`make check-skew`) |
| flat tile-to-tile timing | setup and hold met | routed and extracted: SS setup +34.3 ps, hold +262.7 ps over 32 pairs of tiles; FF hold +137.7 ps over 33 pairs (met); the whole cluster flat fails setup at SS by 114.5 ps (above) | signoff_clean_m (`make check-flat-timing`) |
| channel width | at most 10 um | 4.032 um | signoff_clean_m (`make check-row-nets`) |
| facing pins and channels | within one track, each net in its own channel | 3,612 pairs 0 tracks apart; 3,588 tile-to-tile nets routed, each in its own channel | signoff_clean_m (`make check-row-nets`) |
| control outputs after reset | never unknown | none unknown in a four-state simulation of the RTL and of the top's synthesized netlist (84 control samples after reset, 0 errors) | signoff_clean_m (`make check-x-reset`) |
| SLVT share | at most 28% | tile 4.22%, top 4.05%, all levels 4.21% (final netlists) | signoff_clean_m (`make check-slvt`) |
| static IR drop | 3% per rail (tile 0.8%, top 2.2%) | tile 0.597% (sign-off, met); top 2.011% with each memory at its Liberty power 4.98 mW (sign-off, met); sum 2.609% (met); own check of the top with each memory at 2 mW: VDD 1.52%, VSS 0.92% | signoff_clean_m (sign-off; `make check-ir-split check-ir-top`) |
| power | from the workload, with the gating saving | tile 10.285 mW over 2,386 ns (24.54 nJ); top 115.4 mW with each memory at its Liberty power (sign-off power check, passed); on equally long runs the gating saves 0.24% of the tile's energy on the workload and 0.12% with the paper's width mix, for 356 cells and 40.4 um2 | signoff_clean_m (sign-off); runs/power_width_mix.rst for the saving |
| routing layers | tile M1-M6, top M1-M7 | tile routed on M2 to M6, top on M2 to M7, zero router violations at sign-off | signoff_clean_m |
| RTL coverage | 90% lines and branches | tile 100% and 100%; top 100% and 100% | sign-off coverage of signoff_clean_m |
| mutants | 26 of 30, 14 of 20 | tile 28 of 30 and 18 of 20, top 29 of 30 and 18 of 20 (passed); survivors listed in doc/verification.rst | sign-off mutants of signoff_clean_m |

## Exit criteria

| criterion | check | run | state |
| --- | --- | --- | --- |
| tile and top signed off, flat timing met on every tile-to-tile path | `signoff run` on each level; `make check-flat-timing` | signoff_clean_m (RTL of dac629c): SIGNOFF PASS iex_tile, SIGNOFF PASS iex_cluster; flat tile to tile +34.3 ps setup at SS and +137.7 ps hold at FF, the whole cluster -114.5 ps at SS | met for both levels and every tile-to-tile path; the whole cluster fails flat setup (listed in `signoff/pending`) |
| each tile-to-tile net in its own channel, facing pins within one track | `make check-row-nets` | signoff_clean_m: 3,588 nets each in its own channel, 3,612 pairs 0 tracks apart | met |
| latency bound, four results per cycle, a correct replay for every misprediction | sign-off bench and goals; `make check-bench-figures` for the replay cases | bench `workload` and `chain` (7 cycles, 4,000 results per 1,000 cycles) | met on the RTL |

## Release 1.0

Not made. Release 1.0 is the commit whose `make signoff` from a clean checkout gives `SIGNOFF
PASS` at both levels with every own check passing. signoff_clean_m gives `SIGNOFF PASS` at both
levels, but its own flat timing check fails (above), and it is a build taken on from an earlier
checkout rather than a clean checkout of one commit, so `signoff run --release` and `make
handoff` have not been run on a release build. The mutant survivors and the counter wrap test
are settled in doc/verification.rst.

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
