# Flow counter and meter engine

`fcm_engine` counts bytes and packets for 4,096 flows and polices traffic
with 2,048 color-aware two-rate three-color meters, in ASAP7 at 850 MHz. It
takes one update per cycle, returns each color 16 cycles later, streams
counter snapshots over AXI4-Stream and is configured over APB on its own
clock. Eight placed copies of one hardened slice, `fcm_slice`, hold all
state in 96 register-file macros. The specification (Flow counter and meter
engine), the interface description (Interface) and the design review (Design
review) are in `doc/`, and the run records (Runs) in `runs/`.

![Routed slice: twelve macros along the north edge, pipeline logic between them and the ports on the south edge](runs/fcm_slice_route.png)

The slice is routed, streamed to GDS and run through the full sign-off: 25
checks pass, setup at SS misses by 25.3 ps on 3 endpoints and 23 pins exceed
the slew limit. The top, routed on the final slice views with 23 router
markers, ran through the full sign-off too: 17 checks pass and 12 fail
(record Engine, first sign-off), and flat timing fails in all nine contexts.
The flow has since moved the top to a tapped clock tree, which comes
within 66.0 ps of setup and 14.5 ps of hold at global route; its detailed
route had reached 14 markers after 17 passes and not finished. The design is not signed off (see Status).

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
| Top setup and hold | met | not met: -378.7 ps setup at SS (497 endpoints), hold -160.8 ps at SS and -162.8 ps at FF (891), routed top on the earlier tree | `signoff run signoff/fcm_engine.toml`, record Engine, first sign-off |
| Top clock tree | own bounds in `checks/clock_tree.tcl` | routed, earlier tree: registers 871.0 to 1,128.6 ps at SS, skew 257.6 ps against 117.6 ps, slices +65.5 to +91.0 ps from the top's mean against 35 ps; FAIL. Tapped tree, placement estimates: registers 725 to 919 ps | `make check-clock-engine`; `make top-cts` |
| Top routing | clean | 23 router markers, 2 LVS shorts, DRC fails in M4 and M5 width and bend rules | same sign-off run |
| Flat timing, 8 contexts, extracted | met | FAIL in all nine contexts: top -432.1 ps setup, -160.8 and -162.8 ps hold; slices -25.3 ps setup, hold down to -70.8 ps at FF | `checks/flat_timing.sh` on the routed top |
| Top static IR drop | 2.0% (share of 3%) | sign-off reads 13.3% (VDD) and 20.7% (VSS) at the one node that stands for each slice (pending, tool); own check with each slice's current spread over its 165 to 187 pin nodes: 4.60% (VDD) and 11.73% (VSS), worst on the south slices' VSS straps; FAIL | `make check-ir-engine` |
| SLVT share per level | at most 35% | slice 0%, top 0% (both routed) | `make check-slvt` |
| Scan shift and four-state reset, top | pass | pass on the routed netlist, 5 chains | `make check-scan-engine check-fourstate-engine` |
| Top utilization | at most 70% in each region | center channel 39.5%, east end 29.8%, routed | `make check-utilization` |
| Top power, engine workload | none | 681.8 mW, each slice at its own 84.65 mW | sign-off run of the top |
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
| `make checks` | the own checks on the final layouts: scan shift, four-state reset, clock insertion and skew, utilization, SLVT share, flat timing, the top's static IR drop with its self-test |
| `make place` | both levels from RTL to placement, with the slice's views |
| `make unit` | unit tests of the meter and counter pipelines, the top's plumbing and the reference model |
| `make bench` | both testbenches outside sign-off |
| `make model` | the Murphi models of both pipelines (installs Rumur; outside CI) |

`build/` holds every result and is never committed.

## Status

The RTL was frozen at commit b4b36b7 and changed since, in f7d4843 and
5181f6f to add wire stations in the center channel for the paths that
crossed the die in one cycle, in 1b24f3c to fix the APB reset during a
waiting read and `rec_tvalid` in a core reset (review rows W1 and W2), and in
f8d0c47 (now the last change under `rtl/`) to drive the record outputs' select
from a register (specification, RTL freeze). The layouts, sign-off figures
and bench figures above predate these changes. The outlines (slice 164.16 x
82.08 um, top 723.6 x 203.04 um after the center channel was widened) stand
as goals in the sign-off configurations. Open items, the sign-off ones also in
`signoff/pending`:

- The slice in `build/` is still the second pass: setup at SS misses by
  25.3 ps on 3 endpoints, 23 pins exceed the slew limit, and it carries
  7,694 hold buffers, three quarters of them on scan shift paths. The flow
  now repairs hold only after global routing, with the kit's hold cells and
  a margin measured against extraction, and runs the ECO stage by default.
  Its run passed the slice's full sign-off with 2,055 hold cells, +12.1 ps
  of setup and +9.8 ps of FF hold (record Slice closure), but that layout
  has not replaced the one in `build/`, and the top has not been run on it.
- The routed top (earlier clock tree, 23 router markers) fails 12 sign-off
  checks (record Engine, first sign-off). Structure and crossings were gaps
  in the configuration and pass on the same layout now that the reserved
  record bits and the command handshake are listed. Equivalence failed on
  four slice scan inputs, which the flow now leaves on their RTL drivers by
  stitching the top flops after the last slice. Timing, clock skew and
  slew failed on the earlier tree; the tapped tree misses setup by 66.0 ps
  and hold by 14.5 ps at FF at global route, on paths that cross the die in one cycle
  (stations 3 and 7 to the command core, the record builder to stations 4
  and 5, `rec_tready` to the skid buffer's clock gate). Its detailed route
  (14 markers after 17 passes) did not finish, so its sign-off and flat
  timing are still to run. The DRC failures in M4 and M5
  width and bend rules and the LVS short on M5 at (359.088, 1.080) um have
  no known cause yet. Sign-off's IR figure is a limit of its solver (pending,
  tool), and the project's own check stands in: the routed top reads 4.60%
  on VDD and 11.73% on VSS with the slices' current spread over their pins.
  The top's grid now covers 30% of M8 and M9 for each rail and doubles the
  M5 and M7 straps; rebuilt on a copy of the routed top it reads 1.78% and
  1.85%, at the price of 1,511 congested gcells at global route against
  1,205. The routed layout predates that grid.
- The single rebudget of the slice ports from flat timing has not been made;
  the constraints hold version 1 only.
- Surviving mutants need a second age tick (2^31 cycles), 2^35 bytes in one
  flow, or change no output (record Runs and the mutant lists in the sign-off
  reports).
