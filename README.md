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

Release 1.1 (commit 0c1c034) was built from a clean checkout by one
`make signoff` (record Release 1.1). The slice passes the full sign-off
(`SIGNOFF PASS`, 28 checks). The top is routed with no router marker, after
a global route with no overflow, and gives `SIGNOFF OPEN`: 27 checks pass,
and the two open ones are rows where the command cannot judge a hardened
block (its IR solver takes each slice as one node, its DRC marks the
register-file black box inside the slices), with the project's own IR check
standing in. The project's own checks all pass, flat timing across both
levels in all eight slice contexts included. The design is therefore not
signed off: the top's verdict is OPEN on those two tool rows (see Status).

Since release 1.1 the slice's RTL gates every macro clock, the meter ages
and the same-row bypass registers, and the flow stitches the scan chains
again by clock leaf after each tree. These changes are not released yet:
the table below is release 1.1's, and section Power and area recovery gives
the trial figures of the new slice.

## Targets and results

Every figure is from release 1.1 (commit 0c1c034, `make signoff` from a
clean checkout, record Release 1.1): the slice's and the top's sign-off
runs (`signoff run ... --record`) and `make checks` on the same layouts.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 update per cycle | 1.0 | engine bench `+test=workload`, top sign-off |
| Request to result | at most 16 cycles | 16 | top sign-off, `bench_result_latency_cycles` |
| Slice setup at SS, extracted | met | +9.1 ps | slice sign-off |
| Slice hold at SS and FF, extracted | met | +11.2 ps at SS, +9.2 ps at FF | slice sign-off |
| Slice slew | 0.32 ns | 0 pins over at every corner, worst 0.2881 ns at SS | slice sign-off (electrical) |
| Slice clock slew and port skew | 60 ps at TT, 58.8 ps | 32.4 ps, 26.2 ps at SS | slice sign-off (clocks) |
| Slice static IR drop | 1.0% (share of 3%) | 0.70% (4.87 mV) | slice sign-off |
| Slice power, slice bench workload at TT | none | 84.3 mW: the twelve macros 74.8 mW (their Liberty's 56.8 mW, which charges every edge of both clocks, read or write or not, 4.58 mW a macro, plus the 1.5 mW estimate added to each), the standard cells 9.5 mW | slice sign-off (record Power baseline) |
| Slice routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | slice sign-off |
| Slice sign-off | SIGNOFF PASS | PASS, 28 checks | slice sign-off |
| Top setup at SS, extracted | met | +46.4 ps (`rec_tready` to the skid buffer) | top sign-off |
| Top hold at SS and FF, extracted | met | +35.4 ps at SS, +3.9 ps at FF | top sign-off |
| Top clock slew | 60 ps at TT | 33.8 ps | top sign-off (clocks) |
| Top port skew | 58.8 ps | 46.6 ps at SS | top sign-off (clocks) |
| Top slew | 0.32 ns, and 80 ps at the slices' data inputs | 0 pins over at every corner; worst 64.3 ps at `u_slice3/cmd_op[1]` at SS | top sign-off (electrical) |
| Top global route | no overflow | 0 congested gcells | top global route stage |
| Top routing, LVS | clean | 0 router markers, LVS clean | top sign-off |
| Top DRC | no class beyond a stock block's | only M4.W.3 (2,036) and M4.S.2 (6), all inside the slices' outlines, on the register-file black box (pending, tool) | top sign-off |
| Top sign-off | SIGNOFF PASS | OPEN: 27 passed, ir and drc open on their tool rows | top sign-off |
| Top clock tree | own bounds in `checks/clock_tree.tcl` | PASS: registers 846.5 to 935.3 ps at SS (skew 88.8 ps against 117.6 ps); slices -2.9 to +23.0 ps from the top's mean (35 ps) | `make check-clock-engine` |
| Flat timing, 8 contexts, extracted | met | PASS: slices +12.6 ps setup at SS, hold +31.9 ps at SS and at least +3.8 ps at FF; top +34.9 ps setup, +35.4 / +3.9 ps hold | `make check-flat-timing` |
| Top static IR drop | 2.0% (share of 3%) | own check with each slice's current spread over its pins: 0.93% (VDD), 1.57% (VSS); sign-off's one-node slice model reads 6.95% and 8.21% (pending, tool) | `make check-ir-engine` |
| SLVT share per level | at most 35% | slice 0%, top 0% | `make check-slvt` |
| Scan shift and four-state reset | pass | pass at both levels on the routed netlists (5 top chains, 4 slice chains) | `make check-scan-engine check-fourstate-engine check-scan-slice check-fourstate-slice` |
| Top utilization | at most 70% in each region | center channel 27.2%, east end 62.4%, west end 15.1% | `make check-utilization` |
| Top power at TT | none | 679.2 mW: the top's own cells 5.0 mW on the engine bench's workload, and the eight slices at their own run's 84.3 mW each (674.2 mW, on the slice bench's workload) | top sign-off (record Power baseline) |
| Slice clock tree | own bounds in `checks/clock_tree.tcl` | skew 41.0 ps at the registers at FF, 71.9 ps at SS; PASS | `make check-clock-slice` |
| Slice cells | plan 24,000 | 27,203 at synthesis, 31,653 placed and routed (taps and hold cells included) | slice sign-off |
| Top cells of its own | plan 14,000 | 24,970 at synthesis (with the wire stations), 35,137 routed | top sign-off |
| Coverage, both levels | 90% lines and branches | 100% and 100% at both levels | both sign-off runs |
| Mutants, slice | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | slice sign-off |
| Mutants, engine | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | top sign-off |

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
| `make unit` | unit tests of the meter and counter pipelines, the meter ages, the slice's memory clock gates (against a copy of the slice with the gates open), the memories' read data (both pipeline tests and both benches on a checking memory wrapper), the top's plumbing and the reference model |
| `make bench` | both testbenches outside sign-off |
| `make model` | the Murphi models of both pipelines (installs Rumur; outside CI) |

`make ci` runs on fifteen cores. The engine's function check starts at
once on eight of them, because its mutant check first spends seven to ten
minutes preparing proofs on one core. The flow runs beside it on four, and
the unit tests and then the slice's function check on the rest. Every part
runs to its verdict when another one fails, and each prints its time. The
parts were last run one at a time on a clone of commit 2a2941d, on a busy
machine: the engine's function check 1,031 s (at four jobs, where CI gives
it eight), the unit tests 255 s, the slice's function check 103 s, and the
flow 696 s (on commit 7c8f125). A whole `.ci/run` was not run on these
commits; release 1.1's took 876 s. The proof preparation needs about 30 GB
of memory, so run CI where that much is free.

In `make signoff` the top's sign-off runs four tools at a time instead of
eight, because its mutant check builds two proof models of about 14.7 GB
each, and beside the layout checks at eight a 47 GB machine ran out of
memory (record Mutant proofs at the top).

`build/` holds every result and is never committed.

## Power and area recovery

The slice's macros drew most of release 1.1's power on clock edges in
cycles without a read or a write (record Power baseline). Every macro clock
now runs behind a clock gate (specification, Memories), and the ages and
bypass registers load only when they change. Slice trial g3 (commit
034db77, record Slice with gated macro clocks) gives SIGNOFF PASS. It holds
every change of this section except the clock routing rule, which came
later:

| Figure | Target | Release 1.1 | Trial g3 |
|---|---|---|---|
| Slice power, slice bench workload at TT | at most 50.6 mW | 84.27 mW | 42.61 mW |
| Macros, with the 1.5 mW estimate added to each | none | 74.79 mW | 34.68 mW |
| Slice setup, hold at SS, FF | met | +9.1, +11.2, +9.2 ps | +6.2, +21.1, +10.7 ps |
| Slice clock slew at TT, port skew at SS | 60 ps, 58.8 ps | 32.4 ps, 26.2 ps | 30.4 ps, 45.1 ps |
| Slice hold cells, routed | at most 1,500 | 2,195 | 1,143 |
| Slice cells placed | none | 31,653 | 30,490 |
| Slice sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks |

Stitching the chains by clock leaf after the tree (record Scan chains by
clock leaf), measured on release 1.1's databases, left 1,242 hold cells in
the routed slice and 1,213 at the top's tree stage (release 1.1: 2,300 and
4,922). The clock trees' double-spacing rule is held to the layers' own
spacing on M1 and M2 at both levels (record Clock routing rule): on release 1.1's
databases the top's hold ECO router left 67, 12 and 0 markers after its
passes instead of 1,013, 946, 939, 5, 3, 3 and 0, with timing within
1.5 ps. The top has not been built on the gated slice yet.

## Status

The RTL was frozen at commit b4b36b7 and changed since, in f7d4843 and
5181f6f to add wire stations in the center channel for the paths that
crossed the die in one cycle, in 1b24f3c to fix the APB reset during a
waiting read and `rec_tvalid` in a core reset (review rows W1 and W2), and in
f8d0c47 to drive the record outputs' select from a register, and in 179f305,
181d597 and 28367e1 to gate the slice's macro clocks, bypass registers and
meter ages for power (specification, RTL freeze). The outlines (slice 164.16 x
82.08 um, top 723.6 x 203.04 um after the center channel was widened for
congestion, record Engine, closure floorplan) stand as goals in the sign-off
configurations.

Version 2 of the slice port budgets, made once from flat timing of the
closure layouts, is in force (integration notes, Port budgets).

Release 1.1 is commit 0c1c034. A clean clone of it ran `make signoff` and
then `make views` from 02:36 UTC on 26 December 2026; `make signoff` took
3 h 44 min (13,465 s) (record Release 1.1), and every figure in the table above comes
from that run. Release 1.0 (commit 943e501, record Release 1.0) differs in
the top's placement only: its global route left 480 congested gcells on
five nets that crossed slices on M7, and commit 0c1c034 removed their cause
(record Port buffers and the edge margins). Verdict: not signed off. The
slice gives SIGNOFF PASS; the top gives SIGNOFF OPEN, with only its ir and
drc checks open on their 'tool:' rows; `make checks` passes every own
check. `signoff run --release` was not run, since `signoff/pending` is not
empty. Open items, the sign-off ones also in `signoff/pending`:

- Tool rows: sign-off's IR solver takes each slice as one node (6.95% and
  8.21%), and its DRC marks the register-file black box inside each slice
  (M4.W.3 2,036, M4.S.2 6), all markers inside the slices' outlines. The
  project's own IR check stands in (0.93% and 1.57%, PASS).
- The slice's timing model has single-value input constraints written at
  an ideal edge; its data inputs carry an 80 ps max_transition that the
  top's repair and sign-off hold (commit 943e501, record The edge at the
  slices' inputs).
- The balance of the slices' registers against the top's rests on the tree
  stage's estimates: at the tree stage the slices stood -17.3 to +14.5 ps
  from the top's register mean at SS, routed -2.9 to +23.0 ps (bound 35 ps).
  Flat hold at FF inside slices 2 and 6 is +3.8 ps, and the top's own hold
  at FF is +3.9 ps.
- Hold cells: release 1.1 carries 2,195 in the slice against the plan's
  1,500 (review R11), most on scan shift paths, and 4,922 hold buffers in
  the top at the tree stage, mostly scan. The chains are now stitched again
  by clock leaf after each tree (record Scan chains by clock leaf): 1,242
  and 1,213 on release 1.1's databases, and 1,143 in the routed slice of
  trial g3 (main's RTL, SIGNOFF PASS). Not yet released.
- The top's hold ECO routed a handful of new cells for over half an hour in
  release 1.1 (2,067 s for 10 cells), because the tree builder's
  double-spacing rules on clock nets cannot be met on M1 and M2 beside the
  rails, and every such marker on a routed database sends the first router
  passes over the whole die. Both tree stages now hold those rules to the
  layers' own spacing on M1 and M2 (`flow/common/clock_ndr.tcl`). Not yet
  released.
- The top has not been built on the gated slice, so the top's power,
  timing and hold cells with it are not measured yet.
- Two top nets (`beat_second[3]`, `beat_data[22]`) still use M7 over a
  slice for 72 and 52 um, in gcells with capacity to spare.
- Surviving mutants need a second age tick (2^31 cycles), 2^27 cycles of
  engine time, or change no output (record Benches on the wire stations).
  At the top no proof ends within the command's 20 s of CPU per proof, so
  the top's survivors stay undecided (record Mutant proofs at the top).
