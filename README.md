# Flow counter and meter engine

`fcm_engine` counts bytes and packets for 4,096 flows and polices traffic
with 2,048 color-aware two-rate three-color meters, in ASAP7 at 850 MHz. It
takes one update per cycle, returns each color 12 cycles later, streams
counter snapshots over AXI4-Stream and is configured over APB on its own
clock. Eight placed copies of one hardened slice, `fcm_slice`, hold all
state in 96 register-file macros. The specification (Flow counter and meter
engine), the interface description (Interface) and the design review (Design
review) are in `doc/`, and the run records (Runs) in `runs/`.

![Routed slice: twelve macros along the north edge, pipeline logic between them and the ports on the south edge](runs/fcm_slice_route.png)

The slice is routed, streamed to GDS and run through the full sign-off: 25
checks pass, setup at SS misses by 25.3 ps on 3 endpoints and 23 pins exceed
the slew limit. The top is routed on the final slice views with 23 router
markers and streamed to GDS in a build that is not committed, but its full
sign-off run, flat timing and own checks had not finished when this pass
ended. The design is not signed off (see Status).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 update per cycle | 1.0 | engine bench `+test=workload`, `signoff --only bench` |
| Request to result | at most 16 cycles | 12 | same run, `bench_result_latency_cycles` |
| Slice setup at SS, extracted | met | -25.3 ps on 3 of 9,970 endpoints | `signoff run signoff/fcm_slice.toml`, record Slice, second pass |
| Slice hold at SS and FF, extracted | met | +47.5 ps at SS, +15.7 ps at FF | same run |
| Slice slew at SS | 0.32 ns | 23 pins over, worst 0.4265 ns | same run |
| Slice static IR drop | 1.0% (share of 3%) | 0.73% (5.1 mV) | same run |
| Slice power, engine workload | none | 84.6 mW (74.8 mW in the macros at 1.5 mW each) | same run |
| Slice routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | same run |
| Top setup and hold | met | not met: -376.0 ps setup at SS (539 endpoints), -160.8 ps hold at SS and -162.8 ps at FF, routed, the flow's own extraction | `make top-finish`, record Engine route |
| Top clock tree | own bounds in `checks/clock_tree.tcl` | registers 847.3 to 1,105.7 ps at SS, skew 258.4 ps against 117.6 ps; FAIL (placement estimates, after the tree) | `make check-clock-engine` with `CHECK_ESTIMATE_PARASITICS=1` |
| Top routing | clean | 1,174 congested gcells at global route, 23 markers after 12 detailed passes | `make top-route`, record Engine route |
| Flat timing, 8 contexts, extracted | met | not run: the top is not routed | `checks/flat_timing.sh` |
| Top static IR drop | 2.0% (share of 3%) | not measured: the top is not routed | feed points in `signoff/fcm_engine.sources.toml` |
| SLVT share per level | at most 35% | slice 0% (routed), top 0% (clock tree) | `make check-slvt` |
| Slice clock tree | own bounds in `checks/clock_tree.tcl` | registers 297.5 to 360.3 ps at SS, skew 62.8 ps; PASS | `make check-clock-slice` |
| Scan shift and four-state reset, slice | pass | pass on the routed netlist | `make check-scan-slice check-fourstate-slice` |
| Slice cells | plan 24,000 | 27,203 at synthesis, 39,239 with taps and hold buffers after routing | `make slice-synth`, `make slice-finish` |
| Top cells of its own | plan 14,000 | 20,071 at synthesis | `make top-synth` |
| Slice utilization | 54% at the start | 56.0% placed, 61.5% routed | `make slice-place`, `make slice-finish` |
| Coverage, both levels | 90% lines and branches | 100% and 100% at both levels | `signoff --only coverage` |
| Mutants, slice | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | `signoff run signoff/fcm_slice.toml` |
| Mutants, engine | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff --only mutants` |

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
| `make checks` | the own checks on the final layouts: scan shift, four-state reset, clock insertion and skew, utilization, SLVT share, flat timing |
| `make place` | both levels from RTL to placement, with the slice's views |
| `make unit` | unit tests of the meter and counter pipelines, the top's plumbing and the reference model |
| `make bench` | both testbenches outside sign-off |
| `make model` | the Murphi models of both pipelines (installs Rumur; outside CI) |

`build/` holds every result and is never committed.

## Status

The RTL is frozen at commit b4b36b7 (the last change under `rtl/`), and the
outlines (slice 164.16 x 82.08 um, top 723.6 x 194.4 um) stand as goals in
the sign-off configurations. Open items, the sign-off ones also in
`signoff/pending`:

- Slice setup at SS (-25.3 ps on 3 endpoints) and slew (23 pins). The ECO
  stage `flow/slice/6_3_eco.tcl` now routes its patch with 0 markers and
  meets setup (+6.0 ps), but leaves 32 slew pins (worst 0.74 ns), so it is
  off by default (`SLICE_ECO=1`; record Slice ECO).
- The slice has 7,694 hold buffers against the plan's 1,500 (review row
  R11), most on the macros' inputs with a 30 ps margin after global routing.
- The top is placed, its clock tree built and globally routed on the final
  slice views (record Engine route). After the tree its registers spread
  from 847 to 1,106 ps at SS: about 50 east-end registers hang 170 ps late
  behind long-wire buffers, and gated station registers arrive up to 220 ps
  after the ungated ones. Setup misses by 377.4 ps at global route, mostly
  at the enable of the skid buffer's clock gate, and hold by 176.5 ps.
  Global routing leaves 1,174 congested gcells, and repair after it raised
  that to 3,645, so the routed layout left the repair out. Detailed routing
  (12 passes, 10,509 s) left 23 markers in the center channel, and the
  routed top times at -376.0 ps setup and -162.8 ps hold on the flow's own
  extraction. Its GDS was written, but its full sign-off run, top IR drop,
  flat timing, own checks and the rebudget had not finished or been made
  when this pass ended.
- The single rebudget of the slice ports from flat timing has not been made;
  the constraints hold version 1 only.
- Surviving mutants need a second age tick (2^31 cycles), 2^35 bytes in one
  flow, or change no output (record Runs and the mutant lists in the sign-off
  reports).
- The top's IR check uses PSM, which models each slice as one node: a trial
  on the placed grid read 10% of drop at the slices' centers from that alone.
  The top's figure will need the slices' current spread over their M6 pins.
