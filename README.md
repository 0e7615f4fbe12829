# iex: 64-bit integer execution cluster on ASAP7

The cluster executes the RV64I integer ALU operations of one server core on four lanes at 900 MHz
(SS, 0.63 V, 100 C). It is built as eight identical byte-slice tiles (`iex_tile`, one master
placed eight times, byte 0 west) in one row under a top (`iex_cluster`) that holds four 64x64
payload memories, the register width tags and poison bits, replay control and an AHB-Lite port
for mode bits and replay counters. A result predicted at most 16 bits wide reaches its
dependents the next cycle, any other two cycles later, and a wrong prediction replays the
dependents. The latency from grant to result is a fixed 7 cycles.

![The top after its clock tree: the payload memories in the north strip, eight tiles in one row, the south strip below](runs/cluster_cts_a.png)

**Status: not signed off.** The RTL, the testbench, the reference model, the Murphi models and
the flow through the clock tree of both levels are in place; the tile and the top are routed
next. After its clock tree the tile misses 1.111 ns at SS by 129 ps on the row-crossing port budgets
(`runs/tile_cts_b.rst`), and its hold repair takes it over 54% utilization. The first flat run
across the row misses by 505 ps on the shift amount, because each passing tile cost three gates
of position select (`runs/flat_a.rst`); the row selects are now a single OR
(`runs/tile_place_d.rst`). Timed again against an older top netlist (`runs/flat_b.rst`), the row
misses by 603 ps on a path that the current top's ties remove, and every passing tile carries
hold buffers that repair put on input nets shared with the feedthroughs. The routed databases
of this session were started from an older netlist and had not finished. No
full `signoff run` has been made yet at either level. The figures below name the run that made
each; `runs/index.rst` lists the runs. The RTL is that of commit 44d3a78 unless a run says
otherwise. RTL freeze has not been declared.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 1.111 ns | tile WNS -129.2 ps after its tree; top's own paths -147.5 ps against the placed tile's views (not met) | tile_cts_b, cluster_cts_a |
| hold, SS and FF | 0 | tile -51.0 ps at FF, top +3.9 ps (not met) | tile_cts_b, cluster_cts_a |
| fabric clock | 500 MHz | constrained; not reported separately yet | cluster_cts_a |
| scan shift | 100 MHz, full scan | every flop a scan flop; tile chains 4 x 392 with a lockup latch each, top chains 4 (1,993 flops) and 5 (47) | tile_cts_b, cluster_cts_a |
| grant to result | at most 8 cycles, fixed | 7 cycles, spread 0 | bench `workload` |
| throughput | 4 per cycle | 4,000 results per 1,000 cycles | bench `workload` |
| dependent narrow adds | 1 per cycle | 1,000 per 1,000 cycles | bench `chain` |
| cells per tile | about 24,000 | 24,158 at synthesis (`PREG_COUNT` 112) | preg_count |
| cells, all levels | about 204,000 | 207,793 at synthesis | preg_count |
| tile utilization | 54% | 50.9% placed, 56.7% after hold repair (not met) | tile_cts_b |
| skew across tiles | 100 ps (target 40) | tile clock pins 3.1 ps apart, register spread in a tile 31.2 ps; flat skew not yet measured | cluster_cts_a, tile_cts_a |
| flat tile-to-tile timing | setup and hold met | SS setup -505.5 ps, hold +249.4 ps; FF setup +150.2 ps, hold +126.4 ps (not met) | flat_a |
| channel width | at most 10 um | 4.05 um | cluster_cts_a (`make check-row-nets`) |
| facing pins | within one track | 2,604 pairs, 0 tracks apart | cluster_cts_a (`make check-row-nets`) |
| SLVT share | at most 28% | tile 7.9%, top below 0.1% | tile_cts_b, cluster_cts_a |
| static IR drop | 3% per rail (tile 1%, top 2%) | not yet run | - |
| routing layers | tile M1-M6, top M1-M7 | set in the flow; not yet routed | - |
| RTL coverage | 90% lines and branches | 100% and 100% | signoff coverage on the bench |
| mutants | 26 of 30, 14 of 20 | passed; two survivors, listed in doc/verification.rst | signoff mutants on the bench |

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the own checks |
| `make checks` | the own checks (flat timing, skew, row nets, utilization, SLVT, IR split, X after reset, scan shift, bench figures) |
| `make model` | the Murphi models of the replay protocol and pipeline (outside CI) |

`build/` holds every generated file. It may be a link to a folder elsewhere; a clean checkout
starts without it.
