# Flow counter and meter engine

`fcm_engine` counts bytes and packets for 4,096 flows and polices traffic
with 2,048 color-aware two-rate three-color meters, in ASAP7 at 850 MHz. It
takes one update per cycle, returns each color 16 cycles later, streams
counter snapshots over AXI4-Stream and is configured over APB on its own
clock. Eight placed copies of one hardened slice, `fcm_slice`, hold all
state in 96 register-file macros. The specification (Flow counter and meter
engine), the interface description (Interface) and the design review (Design
review) are in `doc/`, and the run records (Runs) in `runs/`.

![Routed engine: eight slices in two rows facing the center channel, the west end with the request and APB logic, the east end with the record stream](runs/fcm_engine_route.png)

![Routed slice: twelve macros along the north edge, pipeline logic between them and the ports on the south edge](runs/fcm_slice_route.png)

The slice passes the full sign-off (`SIGNOFF PASS`, 28 checks) on version 2
of its port budgets. The top, rebuilt on that slice with a corrected clock
tree, a threshold-swap ECO and a hold and slew ECO, is routed with no router
marker and gives `SIGNOFF OPEN`: 27 checks pass, and the two open ones are
rows where the command cannot judge a hardened block (its IR solver takes
each slice as one node, its DRC marks the register-file black box inside
the slices), with the project's own IR check standing in (record Engine,
rebuilt on the slice of version 2). Flat timing across both levels passes
inside all eight slices and misses at the top's ports; the design is not
signed off (see Status).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 update per cycle | 1.0 | engine bench `+test=workload`, top sign-off run below |
| Request to result | at most 16 cycles | 16 | same run, `bench_result_latency_cycles` |
| Slice setup at SS, extracted | met | +11.7 ps | `signoff run signoff/fcm_slice.toml` at commit 720989b, record Slice on version 2 of the port budgets |
| Slice hold at SS and FF, extracted | met | +31.4 ps at SS, +1.1 ps at FF (an output on its version 2 minimum delay) | same run |
| Slice slew | 0.32 ns | met, worst 0.3038 ns at SS | same run |
| Slice static IR drop | 1.0% (share of 3%) | 0.71% (4.97 mV) | same run |
| Slice power, engine workload | none | 84.3 mW (macros at 1.5 mW each) | same run |
| Slice routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | same run |
| Slice sign-off | SIGNOFF PASS | PASS, 28 checks | same run |
| Top setup at SS, extracted | met | +10.6 ps (record output `rec_tdata[78]`) | `signoff run signoff/fcm_engine.toml` at commit ce31e99 on trial t15 (flow of 9bf77b4), record Flat timing at the top's ports |
| Top hold at SS and FF, extracted | met | +5.8 ps at SS, +4.5 ps at FF | same run |
| Top clock slew | 60 ps at TT | 41.7 ps | same run (clocks) |
| Top port skew | 58.8 ps | 41.7 ps at SS | same run (clocks) |
| Top slew | 0.32 ns | met, worst 0.3192 ns at SS | same run (electrical) |
| Top routing, LVS | clean | 0 router markers, LVS clean | same run |
| Top DRC | no class beyond a stock block's | only M4.W.3 (1,816) and M4.S.2 (6), all inside the slices' outlines, on the register-file black box (pending, tool) | same run |
| Top sign-off | SIGNOFF PASS | OPEN: 27 passed, ir and drc open on their tool rows | same run |
| Top clock tree | own bounds in `checks/clock_tree.tcl` | FAIL: registers 857.1 to 999.9 ps at SS, skew 142.8 ps against 117.6 ps (three registers on far-sink buffers; with the fix of 37e39b2, routed trial t17 reads 79.6 ps, not signed off); slices -5.5 to +23.5 ps from the top's mean | `make check-clock-engine` on the same layout |
| Flat timing, 8 contexts, extracted | met | FAIL on one endpoint: slice 0 -6.7 ps setup at SS (functional-mode path from `scan_in[0]` through the slice's input hold cell); the top's ports pass (+6.0 ps setup, +15.3 ps hold at SS, +4.5 ps at FF); slices 1 to 7 +11.7, +31.4, +9.7 ps | `make check-flat-timing` on the same layout |
| Top static IR drop | 2.0% (share of 3%) | own check with each slice's current spread over its pins: 0.93% (VDD), 1.57% (VSS); sign-off's one-node slice model reads 6.95% and 8.21% (pending, tool) | `make check-ir-engine` on the same layout |
| SLVT share per level | at most 35% | slice 0%, top 0.0% (17 ECO cells) | `make check-slvt` on the same layouts |
| Scan shift and four-state reset | pass | pass at both levels on the routed netlists (5 top chains, 4 slice chains) | `make check-scan-engine check-fourstate-engine check-scan-slice check-fourstate-slice` |
| Top utilization | at most 70% in each region | center channel 27.1%, east end 61.3%, west end 13.9% | `make check-utilization` |
| Top power, engine workload | none | 679.4 mW, each slice at its own run's power | top sign-off run |
| Slice clock tree | own bounds in `checks/clock_tree.tcl` | skew 34.7 ps at the registers at FF; PASS | `make check-clock-slice` |
| Slice cells | plan 24,000 | 27,203 at synthesis, 34,091 with taps and 2,366 hold cells after routing | record Slice on version 2 of the port budgets |
| Top cells of its own | plan 14,000 | 24,970 at synthesis (with the wire stations) | top sign-off run |
| Coverage, both levels | 90% lines and branches | 100% and 100% at both levels | both sign-off runs |
| Mutants, slice | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | slice sign-off run |
| Mutants, engine | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | top sign-off run |

The figures rest on the SRAM macros' typical-only Liberty with a 10%
derate, so timing and power through the macros are estimates.

## Building

You need the installed tools: Yosys, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and
the `signoff` command, which is the project's sign-off (`signoff help`).

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, sign-off of sources, benches, coverage and mutants at both levels, the slice through global placement with its floorplan check, and early sign-off at both levels |
| `make signoff` | both levels from the sources to GDS, the sign-off command at each level (`--record`), then `make checks`; hours, outside CI |
| `make checks` | the own checks on the final layouts: scan shift, four-state reset, clock insertion and skew, utilization, SLVT share, flat timing, the top's static IR drop with its self-test |
| `make views` | every hand-off view of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF by corner, SDC by mode), listed in the integration notes |
| `make rebudget` | version 2 of the slice port budgets from flat timing of the final views; made once, outside `make checks` |
| `make place` | both levels from RTL to placement, with the slice's views |
| `make unit` | unit tests of the meter and counter pipelines, the top's plumbing and the reference model |
| `make bench` | both testbenches outside sign-off |
| `make model` | the Murphi models of both pipelines (installs Rumur; outside CI) |

`make ci` runs on twelve cores. The engine's function check starts at once
on eight of them, because its mutant check first spends seven to ten minutes
preparing proofs on one core. The unit tests, the slice's function check and
the flow run one after another on the other four. Every part runs to its
verdict when another one fails, and each prints its time. A run of
`.ci/run` on a clean clone of commit 37e39b2, with an empty HOME, took
750 s, 742 s of it in the engine's function check (unit tests 121 s, the
slice's function check 152 s, the flow 474 s beside it). The proof preparation
needs about 30 GB of memory, so run CI where that much is free.

`build/` holds every result and is never committed.

## Status

The RTL was frozen at commit b4b36b7 and changed since, in f7d4843 and
5181f6f to add wire stations in the center channel for the paths that
crossed the die in one cycle, in 1b24f3c to fix the APB reset during a
waiting read and `rec_tvalid` in a core reset (review rows W1 and W2), and in
f8d0c47 (now the last change under `rtl/`) to drive the record outputs' select
from a register (specification, RTL freeze). The outlines (slice 164.16 x
82.08 um, top 723.6 x 203.04 um after the center channel was widened for
congestion, record Engine, closure floorplan) stand as goals in the sign-off
configurations.

Version 2 of the slice port budgets, made once from flat timing of the
closure layouts, is in force (integration notes, Port budgets). The figures
above come from the layouts in `build/`: the slice closed to version 2 by
the scripted ECO stage on the routed database of record Slice closure
(record Slice on version 2 of the port budgets), and the top built from the
placement of trial t14 with the flow of commit 9bf77b4 (trial t15), whose
tree balances each slice by its registers' mean clock latency, signed off
at ce31e99 (record Flat timing at the top's ports). A slice built from a
clean checkout of 31b8bd8 was signed off with SIGNOFF PASS, setup +9.1 ps
and hold +9.2 ps (record Slice from a clean checkout); that run was stopped
once the top reached global routing. Release 1.0 has not been made:
`make signoff` has not been run from a clean checkout through to its end.
The design is not signed off. Open items, the sign-off ones also in
`signoff/pending`:

- Flat timing: one endpoint misses, slice 0's first scan flop fed from the
  port `scan_in[0]` in functional mode, by 6.7 ps at SS: the slice's own
  hold cell on that input is 28.7 ps slower behind t15's wire into the pin,
  and the top's flow and sign-off, which count from the top's own registers'
  mean (11.4 ps before the whole engine's after routing), read no miss
  there. The top's ports and the other seven slices pass.
- Own clock check at the top: register skew 142.8 ps at SS against
  117.6 ps, from three registers on the tree stage's far-sink buffers.
  Commit 37e39b2 feeds those buffers one level higher; routed to finish on
  t15's placement (trial t17) the top's registers span 79.6 ps at SS with
  +10.1 ps setup, but t17 was not signed off or checked.
- Tool rows: sign-off's IR solver takes each slice as one node (6.95% and
  8.21%), and its DRC marks the register-file black box inside each slice
  (M4.W.3, M4.S.2), all markers inside the slices' outlines. The project's
  own IR check stands in (0.93% and 1.57%, PASS).
- The balance of the slices' registers against the top's rests on the tree
  stage's estimates: routing moved the slices about 14 ps later on t15.
- Hold cells: 2,366 in the slice in `build/` (2,258 at global route in the
  clean build) against the plan's 1,500 (review R11), most on scan shift
  paths; about 4,500 in the top at the tree stage, also mostly scan.
- The top's hold and slew ECO routes a handful of new cells for about an
  hour (3,817 s on t15 for 10 cells): the router's first passes go over the
  whole die with about 1,000 M1 and M2 spacing markers before they clear.
  Why was not traced. The routing stages now take fourteen threads (commit
  ce31e99); one `make signoff` is estimated at about 5 h 20 min from the
  stage times measured on eight threads (record Slice from a clean
  checkout), not yet measured on fourteen.
- Surviving mutants need a second age tick (2^31 cycles), 2^27 cycles of
  engine time, or change no output (record Benches on the wire stations).
