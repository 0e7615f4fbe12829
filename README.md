# iex: 64-bit integer execution cluster on ASAP7

The cluster executes the RV64I integer ALU operations of one server core on four lanes at 900 MHz
(SS, 0.63 V, 100 C). It is built as eight identical byte-slice tiles (`iex_tile`, one master
placed eight times, byte 0 west) in one row under a top (`iex_cluster`) that holds four 64x64
payload memories, the register width tags and poison bits, replay control and an AHB-Lite port
for mode bits and replay counters. A result predicted at most 16 bits wide reaches its
dependents the next cycle, any other two cycles later, and a wrong prediction replays the
dependents. The latency from grant to result is a fixed 7 cycles.

![The top of run signoff_clean_c: the eight tiles in one row with their 4 um channels, the four payload memories in the north strip, the top's cells coloured by kind over the north and south strips](runs/signoff_clean_c.png)

**Status: the design is not signed off, and release 1.0 has not been made.** The clean build
signoff_clean_c (`runs/signoff_clean_c.rst`, 25 December 2026, commits 08f0597 to aa3abe1) gives
`SIGNOFF PASS iex_tile` and `SIGNOFF FAIL iex_cluster`. Its top, after a second ECO pass that
repairs setup as well (signoff_clean_d, `runs/signoff_clean_d.rst`, commit 8d68df5), still
fails on four checks:

- setup at SS, -20.1 ps from the input `ldwb_dest[9]` into `u_tile7/n_ld_dest[9]`, 10
  endpoints (-22.4 ps from a payload memory into `u_tile7/n_rr_sel[28]` before that pass);
- slew, one pin: the scan-enable repeater `wire8510/A` in the south strip reads 424.4 ps
  against 320 ps, at the end of a 135 um wire through the tile row from the kit's strongest
  buffer, which no sizing mends;
- port skew at TT, 55.7 ps against 55.55 ps, the result registers clocked late by the south
  tree's insertion match;
- the record of figures, against an earlier build's (`runs/signoff.csv` now holds
  signoff_clean_d's).

The own flat timing fails setup at SS by 160.9 ps into tile 7 behind its north input
`n_rr_sel`, where the top's driver reaches the tile with a slow slew and the tile's hold cell
behind the pin takes 410.8 ps; the tile's views assume a fast slew at the north inputs, so
neither sign-off run sees it. Tile-to-tile timing meets (setup +39.4 ps at SS, hold +144.0 ps at
FF), now with the registers behind the operand clock gates of tiles 0 and 1, which earlier flat
runs left without a clock. Both own IR checks and the IR split pass (0.597% + 2.056%).

The counter handshake now tags each request, so an acknowledge answers only its own request
(doc/interface.rst, section AHB-Lite registers; doc/verification.rst, section Counter
handshake). The layout of signoff_clean_c holds that RTL.

RTL freeze is declared on the RTL of commit 7cc89c1 (doc/plan.rst, section Floorplan); the
counter handshake is the one change since, in the top. The tile's outline of 48.816 x
120.420 um holds at 53.66% utilization after routing, and the die of the row is 432.000 x
184.950 um. The figures below name the run that made each, and `runs/index.rst` lists the runs.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 1.111 ns | tile +1.7 ps routed and extracted (sign-off, met); top -20.1 ps through the tile's views, 10 endpoints (sign-off of signoff_clean_d, not met); flat -160.9 ps into tile 7 behind its north input `n_rr_sel` (not met), tile-to-tile setup +39.4 ps | signoff_clean_c (sign-off; `make check-flat-timing`) |
| hold, SS and FF | 0 | tile +2.0 ps at FF, shift +5.1 ps at FF (sign-off, met); top +11.8 ps at FF (sign-off of signoff_clean_c and signoff_clean_d, met); flat +8.0 ps at FF at `u_tile0/load_data[2]_reg`, tile to tile +144.0 ps at FF (met) | signoff_clean_c (sign-off; `make check-flat-timing`) |
| fabric clock | 500 MHz | flat: SS setup +550.4 ps, hold +40.7 ps; FF setup +762.3 ps, hold +15.3 ps (met) | signoff_clean_c (`make check-flat-timing`) |
| scan shift | 100 MHz, full scan | every flop a scan flop; netlist shift of the final netlists: tile chains 4 x 393 to 394 flops, 256 bits, 0 errors; top chains 0 to 3 through the eight tiles (3,144 to 3,152 flops), chain 4 (1,968 flops, clk) and chain 5 (60 flops, hclk), 384 bits, 0 errors (met) | signoff_clean_c (`make check-scan`) |
| grant to result | at most 8 cycles, fixed | 7 cycles, spread 0 | bench `workload` (sign-off of signoff_clean_c) |
| throughput | 4 per cycle | 4,000 results per 1,000 cycles | bench `workload` (sign-off of signoff_clean_c) |
| dependent narrow adds | 1 per cycle | 1,000 per 1,000 cycles | bench `chain` (sign-off of signoff_clean_c) |
| cells per tile | about 24,000 | 24,493 at synthesis, 25,939 placed | signoff_clean_c (sign-off size and placement) |
| cells, all levels | about 204,000 | 229,458 in the flat final netlists (eight tiles and the top) | signoff_clean_c (`make check-slvt`) |
| tile utilization | 54% | 53.66% after routing and the ECO (met; 50.20% placed) | signoff_clean_c (`make check-utilization`) |
| skew across tiles | 100 ps (target 40) | flat 54.7 ps at SS, 38.8 ps at FF over all 12,592 tile registers, none without a clock (met; target missed at SS, where tiles 6 and 7 are clocked about 15 ps later on purpose); 88.6 ps with the top's flip-flops and 148.1 ps with the payload memories, which the top clocks early on purpose (not judged) | signoff_clean_c (`make check-skew`) |
| flat tile-to-tile timing | setup and hold met | routed and extracted: SS setup +39.4 ps, hold +279.7 ps; FF hold +144.0 ps, over every pair of tiles with paths, tiles 0 and 1 included (met); the whole cluster flat fails setup at SS by 160.9 ps (above) | signoff_clean_c (`make check-flat-timing`) |
| channel width | at most 10 um | 4.032 um | signoff_clean_c (`make check-row-nets`) |
| facing pins and channels | within one track, each net in its own channel | 3,612 pairs 0 tracks apart; 3,588 tile-to-tile nets routed, each in its own channel | signoff_clean_c (`make check-row-nets`) |
| control outputs after reset | never unknown | none unknown in a four-state simulation of the RTL and of the top's netlist (84 control samples after reset, 0 errors) | signoff_clean_c (`make check-x-reset`) |
| SLVT share | at most 28% | tile 4.24%, top 4.10%, all levels 4.23% (final netlists) | signoff_clean_c (`make check-slvt`) |
| static IR drop | 3% per rail (tile 0.8%, top 2.2%) | tile 0.597% (sign-off, met); top 2.056% with each memory at its Liberty power 4.98 mW (sign-off, met); sum 2.653% (met); own check of the top with each memory at 2 mW: VDD 1.55%, VSS 0.86% | signoff_clean_c (sign-off; `make check-ir-split check-ir-top`) |
| power | from the workload, with the gating saving | tile 10.283 mW over 2,386 ns (24.54 nJ); top 115.70 mW with each memory at its Liberty power (sign-off power check, passed); on equally long runs the gating saves 0.24% of the tile's energy on the workload and 0.12% with the paper's width mix, for 356 cells and 40.4 um2 | signoff_clean_c (sign-off); runs/power_width_mix.rst for the saving |
| routing layers | tile M1-M6, top M1-M7 | tile routed on M2 to M6, top on M2 to M7, zero router violations at sign-off | signoff_clean_c |
| RTL coverage | 90% lines and branches | 100% and 100% | sign-off coverage on the bench, signoff_clean_c |
| mutants | 26 of 30, 14 of 20 | tile 28 of 30 and 18 of 20, top 29 of 30 and 19 of 20 (passed); survivors listed in doc/verification.rst | sign-off mutants of signoff_clean_c |

## Exit criteria

| criterion | check | run | state |
| --- | --- | --- | --- |
| tile and top signed off, flat timing met on every tile-to-tile path | `signoff run` on each level; `make check-flat-timing` | signoff_clean_c and signoff_clean_d: SIGNOFF PASS iex_tile, SIGNOFF FAIL iex_cluster (slack, slew, port skew, record); flat tile to tile +39.4 ps setup at SS, +144.0 ps hold at FF; the whole cluster -160.9 ps at SS | not met: the top is not signed off, and the whole cluster fails flat setup |
| each tile-to-tile net in its own channel, facing pins within one track | `make check-row-nets` | signoff_clean_c: 3,588 nets each in its own channel, 3,612 pairs 0 tracks apart | met |
| latency bound, four results per cycle, a correct replay for every misprediction | sign-off bench and goals; `make check-bench-figures` for the replay cases | bench `workload` and `chain` (7 cycles, 4,000 results per 1,000 cycles) | met on the RTL |

## Release 1.0

Not made. Release 1.0 is the commit whose `make signoff` from a clean checkout gives `SIGNOFF
PASS` at both levels with every own check passing; signoff_clean_c and signoff_clean_d do not, so `signoff run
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
