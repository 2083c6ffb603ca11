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

The slice passes the full sign-off (`SIGNOFF PASS`, 28 checks). The top,
with wire stations in a 21.6 um center channel, a tapped clock tree and a
threshold-swap ECO, is routed with no router marker and passes 18 sign-off
checks; its open items are 6 hold misses of up to 5.9 ps at FF and 25 clock
pins over the clock slew limit at the skid buffer's gated entries, 3 record
outputs 0.6 ps short, 9 slew pins, the slice abstract it was built on, and
two tool rows (record Engine, closure sign-off). Flat timing fails hold at
FF inside four slices and setup by 12.2 ps at the top. The design is not
signed off (see Status).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 update per cycle | 1.0 | engine bench `+test=workload`, top sign-off run below |
| Request to result | at most 16 cycles | 16 | same run, `bench_result_latency_cycles` |
| Slice setup at SS, extracted | met | +12.1 ps | `signoff run signoff/fcm_slice.toml` at commit 14c6ec1, record Slice closure |
| Slice hold at SS and FF, extracted | met | +31.4 ps at SS, +9.8 ps at FF | same run |
| Slice slew | 0.32 ns | met, worst 0.3038 ns at SS | same run |
| Slice static IR drop | 1.0% (share of 3%) | 0.71% (4.95 mV) | same run |
| Slice power, engine workload | none | 84.3 mW (macros at 1.5 mW each) | same run |
| Slice routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | same run |
| Slice sign-off | SIGNOFF PASS | PASS, 28 checks | same run |
| Top setup at SS, extracted | met | -0.6 ps on 3 of 303 record outputs after the ECO | `signoff run signoff/fcm_engine.toml` at commit bdc92a0, record Engine, closure sign-off |
| Top hold at SS and FF, extracted | met | +14.7 ps at SS; -5.9 ps at FF on 6 scan paths | same run |
| Top clock slew | 60 ps at TT | 154.3 ps on 25 pins at the skid buffer's gated entries | same run (clocks) |
| Top port skew | sign-off bound | met | same run (clocks) |
| Top slew | 0.32 ns | 9 pins over at SS (worst 0.399 ns), 2 at TT and FF | same run (electrical) |
| Top routing, LVS | clean | 0 router markers, LVS clean | same run |
| Top DRC | no class beyond a stock block's | only M4.W.3 and M4.S.2 on the register-file black box inside the slices (pending, tool) | same run |
| Top clock tree | own bounds in `checks/clock_tree.tcl` | registers 832.6 to 943.1 ps at SS, skew 110.5 ps; slices -11.3 to +15.6 ps from the top's mean; PASS | `make check-clock-engine` on the same layout |
| Flat timing, 8 contexts, extracted | met | FAIL: slices +12.1 ps setup, hold at FF -2.5 to -10.8 ps in u_slice1, 2, 5 and 6; top -12.2 ps setup (40 endpoints), -5.9 ps hold at FF | `make check-flat-timing` on the same layout |
| Top static IR drop | 2.0% (share of 3%) | own check with each slice's current spread over its pins: 0.96% (VDD), 1.57% (VSS); sign-off's one-node slice model reads 6.95% and 8.21% (pending, tool) | `make check-ir-engine` on the same layout |
| SLVT share per level | at most 35% | slice 0%, top 0.6% (201 ECO cells) | `make check-slvt` on the same layouts |
| Scan shift and four-state reset | pass | pass at both levels on the routed netlists (5 top chains, 4 slice chains) | `make check-scan-engine check-fourstate-engine check-scan-slice check-fourstate-slice` |
| Top utilization | at most 70% in each region | center channel 26.6%, east end 59.8%, west end 13.6% | `make check-utilization` |
| Top power, engine workload | none | 679.3 mW, each slice at its own run's power | top sign-off run |
| Slice clock tree | own bounds in `checks/clock_tree.tcl` | skew 34.7 ps at the registers at FF; PASS | `make check-clock-slice` |
| Slice cells | plan 24,000 | 27,203 at synthesis, 33,780 with taps and 2,055 hold cells after routing | record Slice closure |
| Top cells of its own | plan 14,000 | 24,970 at synthesis (with the wire stations) | top sign-off run |
| Coverage, both levels | 90% lines and branches | 100% and 100% at both levels | top run; record Benches on the wire stations |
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
verdict when another one fails, and each prints its time. A clean run of
`.ci/run` with this schedule on the sources of commit 7b4e571 took 786 s,
785 s of it in the engine's function check. The proof preparation needs about 30 GB of memory, so run CI where
that much is free.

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

The figures above come from the layouts in `build/`: the slice of record
Slice closure (flow at commit 5e86742) and the top of trial t12 in record
Engine, closure route (flow at commit bdc92a0, supply grid of dbe7dbd). The
top was built on the second slice pass's abstract and timing views, which
the closed slice replaced while the top was being routed; its clock insertion
differs by 1.5 ps. The design is not signed off. Open items, the sign-off
ones also in `signoff/pending`:

- Top hold at FF: 6 scan paths miss by up to 5.9 ps. Top clock slew: 25
  pins at 154.3 ps at TT against 60 ps. Both sit at the skid buffer's two
  gated entries, which each drive 237 registers along the whole east edge
  through two buffer levels; the entry trees need rebuilding.
- Top setup: 3 record outputs miss by 0.6 ps in sign-off, met by 0.3 ps in
  the flow's own timing; the ECO needs a setup margin. Top slew: 9 pins over
  0.32 ns after the ECO.
- The top's slice abstract differs from the closed slice's in the top edge
  of its obstructions (macros check); the next top build reads the new one.
- Flat timing: hold at FF fails inside u_slice1, 2, 5 and 6 by up to
  10.8 ps, and top setup by 12.2 ps; the cause of the slice misses has not
  been traced. The single rebudget of the slice
  ports is made from this layout's flat timing (`make rebudget`); the slice
  is not yet closed to version 2.
- Tool rows: sign-off's IR solver takes each slice as one node, and its DRC
  marks the register-file black box inside each slice (M4.W.3, M4.S.2). The
  project's own IR check stands in (0.96% and 1.57%).
- Hold cells: 2,055 in the slice against the plan's 1,500 (review R11), most
  on scan shift paths; 4,714 in the top at the tree stage, also mostly scan.
- Surviving mutants need a second age tick (2^31 cycles), 2^27 cycles of
  engine time, or change no output (record Benches on the wire stations).
