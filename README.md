# iex: 64-bit integer execution cluster on ASAP7

The cluster executes the RV64I integer ALU operations of one server core on four lanes at 900 MHz
(SS, 0.63 V, 100 C). It is built as eight identical byte-slice tiles (`iex_tile`, one master
placed eight times, byte 0 west) in one row under a top (`iex_cluster`) that holds four 64x64
payload memories, the register width tags and poison bits, replay control and an AHB-Lite port
for mode bits and replay counters. A result predicted at most 16 bits wide reaches its
dependents the next cycle, any other two cycles later, and a wrong prediction replays the
dependents. The latency from grant to result is a fixed 7 cycles.

![The top after its clock tree: the payload memories in the north strip, eight tiles in one row, the south strip below](runs/cluster_cts_a.png)

**Status: not signed off.** Both levels have been routed to zero router violations, with GDS,
hand-off views and a full `signoff run` each, on the RTL of commit 849d3b6
(`runs/tile_route_b.rst`, `runs/cluster_route_b.rst`; figures in `runs/signoff.csv`). The
tile's run passes gatesim, DRC, LVS (connectivity traced from the GDS, since the kit has no
LVS deck), routing, grid, power (10.6 mW), IR drop (0.53%), clocks and the constraint checks, and fails on timing
(setup -113.3 ps at SS, hold -64.1 ps at FF), 26 slew pins, and a fault of the flow's port
buffering: two output ports that share one driver end up with one of them on an internal
inverter, so the final netlist differs from the RTL in six outputs. The top was routed against
stand-in views of the placed tile, so its GDS carries the stand-in abstract and its LVS fails
on that cell, and its DRC finds about 11,000 M4 markers near the clock trunk of the north strip. `signoff/pending` lists every miss with its figure.

Since those runs the four row crossings that start in one byte (`add_sign`, `gate_sign`,
`shamt`, `word_sign`) travel on nearest-first buses, so a passing tile holds port buffers
only and every pitch costs 61 to 66 ps instead of 103 to 163 ps (`runs/tile_grt_f.rst`), and
tile 3 forms the word sign from a carry of its own (`runs/tile_grt_h.rst`). The row timed flat
at placement misses 1.111 ns at SS by 3.0 ps, against 396.3 ps before the buses, while the
tile's own timing at global route misses by 195.4 ps, because every capture selects its hop
and the budgets still hold each pitch to 60 ps. RTL freeze is not declared: the hop selects,
the register file's write address and the operand bypass still need RTL work (doc/plan.rst,
section Budgets). The current RTL is that of commit 7cc89c1. The figures below name the run
that made each, and `runs/index.rst` lists the runs.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 1.111 ns | tile -113.3 ps routed and extracted (sign-off), -195.4 ps at global route with the crossing buses; top's own paths -47.2 ps against stand-in views (not met) | tile_route_b, tile_grt_h, cluster_route_b |
| hold, SS and FF | 0 | tile -64.1 ps at FF on `e_cmp` (sign-off); top's own paths -15.0 ps at FF on 18 endpoints, +4.3 ps after the ECO stage on a copy (not yet signed off) | tile_route_b, cluster_route_b, cluster_eco_a |
| fabric clock | 500 MHz | constrained; not reported separately yet | cluster_route_a |
| scan shift | 100 MHz, full scan | every flop a scan flop; netlist shift of the final netlists: tile chains 4 x 393 to 394 clean, top chain 5 (hclk) reads X at `scan_out[5]` from the port-buffering fault (not met) | tile_route_b, cluster_route_b (`make check-scan`) |
| grant to result | at most 8 cycles, fixed | 7 cycles, spread 0 | bench `workload` |
| throughput | 4 per cycle | 4,000 results per 1,000 cycles | bench `workload` |
| dependent narrow adds | 1 per cycle | 1,000 per 1,000 cycles | bench `chain` |
| cells per tile | about 24,000 | 23,966 at synthesis (`PREG_COUNT` 112) | signoff size on the tile at commit 730bd71 |
| cells, all levels | about 204,000 | 207,793 at synthesis | preg_count |
| tile utilization | 54% | 54.52% after routing (not met by 0.5 points); 55.2% at global route with the buses | tile_route_b (`make check-utilization`), tile_grt_h |
| skew across tiles | 100 ps (target 40) | flat at SS 159.3 ps over all registers (not met): tile means 543.8 to 560.5 ps, the top's own registers 493.0 ps; tile clock pins 15.6 ps apart | tile_route_b with cluster_route_b (`make check-skew`) |
| flat tile-to-tile timing | setup and hold met | routed and extracted, before the buses: SS setup -401.0 ps, hold +142.4 ps, FF hold +74.5 ps; at placement with the buses: SS setup -3.0 ps (not met) | tile_route_b with cluster_route_b (`make check-flat-timing`), tile_grt_h (flat) |
| channel width | at most 10 um | 4.086 um | cluster_route_b (`make check-row-nets`) |
| facing pins and channels | within one track, each net in its own channel | 2,604 pairs 0 tracks apart; 2,556 tile-to-tile nets routed, each in its own channel | cluster_route_b (`make check-row-nets` on the routed top) |
| control outputs after reset | never unknown | none unknown in a four-state simulation of the RTL and of the top's netlist | `make check-x-reset`, top synthesis of cluster_route_a |
| SLVT share | at most 28% | tile 18.6%, top 2.8%, flat 17.3% of cells | tile_route_b, cluster_route_b (`make check-slvt`) |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.53% (3.7 mV); top VDD 7.32% and VSS 190.9%, a weakly joined part of the top's VSS grid (not met); the split check not run | tile_route_b, cluster_route_b |
| power | from the workload, with the gating saving | tile 10.63 mW, top 40.89 mW with the tiles and memories as their Liberty gives them, on the workload run (sign-off); the run with gating off not made | tile_route_b, cluster_route_b |
| routing layers | tile M1-M6, top M1-M7 | tile routed on M2 to M6, top on M2 to M7, zero router violations | tile_route_b, cluster_route_b |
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
