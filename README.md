# Flow counter and meter engine

`fcm_engine` counts bytes and packets for 4,096 flows and polices traffic
with 2,048 color-aware two-rate three-color meters, in ASAP7 at 850 MHz. It
takes one update per cycle, returns each color 12 cycles later, streams
counter snapshots over AXI4-Stream and is configured over APB on its own
clock. Eight placed copies of one hardened slice, `fcm_slice`, hold all
state in 96 register-file macros. The specification (Flow counter and meter
engine), the interface description (Interface) and the design review (Design
review) are in `doc/`, and the run records (Runs) in `runs/`.

![Placed engine: eight slices in two rows, stations in the center channel](runs/fcm_engine_place.png)

The design is placed at both levels and the slice is routed. It is not
signed off: the top's clock tree and routing, the hold ECO of the slice and
the full sign-off runs are still open (see Status).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 update per cycle | 1.0 | engine bench `+test=workload` under `signoff --only bench` |
| Request to result | at most 16 cycles | 12 | same run, `bench_result_latency_cycles` |
| Slice setup at SS, placed | within 5% of 1,176 ps | +24.8 ps | `make slice-place`, `build/fcm_slice/reports/4_place.timing.rpt` |
| Top setup at SS, placed | within 5% of 1,176 ps | +8.6 ps | `make top-place`, `build/fcm_engine/reports/4_place.timing.rpt` |
| Setup and hold flat, extracted, all 8 contexts | met | not met yet (pre-route figures fail) | `checks/flat_timing.sh --placed` |
| SLVT share per level | at most 35% | 0% and 0% (placed) | `checks/slvt_share.py` |
| Static IR drop | 1% slice, 2% top | not measured yet | |
| Slice cells | plan 24,000 | 27,203 at synthesis, window of 6 | `make slice-synth` |
| Top cells of its own | plan 14,000 | 20,090 at synthesis | `make top-synth` |
| Slice utilization, placed | 54% planned | 55.6% on 164.16 x 82.08 um | `checks/utilization.py` |
| Early sign-off, both levels | pass | PARTIAL, no failure | `signoff run --early` on each placed database |
| Benches and mutants, slice | pass | bench pass; 26 of 30 and 15 of 20 mutants caught | `signoff run signoff/fcm_slice.toml --only lock,design,bench,mutants` |
| Benches and mutants, engine | pass | bench pass; mutants pass (26 of 30) | `signoff run signoff/fcm_engine.toml --only lock,design,bench,mutants` |
| Slice setup and hold after the clock tree | met | +3.6 ps setup at SS, +11.7 ps hold at FF, 3,088 hold buffers | `make slice-cts` |
| Slice routed, extracted | met | +11.1 ps setup at SS; hold -8.5 ps at FF (10 endpoints); 0 DRC markers | `make slice-finish`, `runs/` record Slice route |

The figures rest on the SRAM macros' typical-only Liberty with a 10%
derate, so timing through the macros is an estimate.

## Building

You need the installed tools: Yosys, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and
the `signoff` command, which is the project's sign-off (`signoff help`).

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, sign-off of sources, benches and mutants at both levels, the slice through global placement with its floorplan check, and early sign-off at both levels |
| `make place` | both levels from RTL to placement, with the slice's views |
| `make unit` | unit tests of the meter and counter pipelines, the top's plumbing and the reference model |
| `make bench` | both testbenches outside sign-off |
| `make model` | the Murphi models of both pipelines (installs Rumur; outside CI) |
| `checks/fourstate/run.sh LEVEL` | four-state reset simulation in Icarus |
| `checks/scan/run.sh LEVEL` | scan shift through every chain of the placed netlist |
| `checks/flat_timing.sh` | flat timing across both levels in all eight contexts |

`build/` holds every result and is never committed.

## Status

Open items, each also listed in `signoff/pending` once the full runs exist:

- The slice is routed with no markers and streamed to GDS. With extracted
  parasitics it meets setup at SS (+11.1 ps) and misses hold at FF by 8.5 ps
  on ten endpoints. Its first full sign-off run passed 24 checks and failed
  slack, electrical, IR drop and record, which stand in `signoff/pending`;
  the ECO and the final views are still open.
- Nine mutants survive at each level (within the bars); most change only
  what a meter age tick does, which no run shorter than 2^31 cycles reaches.
  Three engine survivors are not diagnosed yet.
- The top's clock tree runs but misses hold by up to 151 ps between gated and
  free branches, and its global route has not converged.
- No full sign-off run has been made at either level, so flat timing,
  IR drop, power, DRC and LVS are not measured.
- Both levels are above their planned sizes (27,203 against 24,000 for the
  slice, 20,090 against 14,000 for the top); the run records (Runs, Slice
  window depth) give the causes.
