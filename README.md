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

Release 1.3 (commit e385047) was built from a clean clone (record Release
1.3). On release 1.2.1 it adds spare-cell islands at both levels for
metal-only changes, shares the slice's write-mask ties and aims the top's
tree at each slice column's measured shift, and it makes two corrections:
a core reset no longer turns a retried APB read into a good one carrying an
earlier command's word (`response_retry` keeps its value through the
reset), and `scan_en` is timed in shift mode at both levels. The slice
passes the full sign-off (`SIGNOFF PASS`, 28 checks) at 42.76 mW. The top
is routed with no router marker, after a global route with no overflow,
and its sign-off gives `SIGNOFF OPEN`: 27 checks pass, and only ir and drc
are open, on their 'tool:' rows (see Status). Every own check passes, flat
timing in both modes and the top's IR drop with its self-test included.
The design is not signed off.

## Targets and results

Every figure in the Release 1.3 column is from release 1.3 (commit
e385047, record Release 1.3): the slice's sign-off run (`signoff run ...
--record`), the top's sign-off run on a second build of the same commit
(whose stage figures and census equal the first build's), the census of
the final databases (`checks/cell_census.py`) and `make checks` on the
layouts. The Release 1.2.1 column gives release 1.2.1's figures (commit
457c769, record Release 1.2.1); its README gives release 1.1's.

| Target | Required | Release 1.3 | Release 1.2.1 | Run |
|---|---|---|---|---|
| Throughput | 1 update per cycle | 1.0 (engine bench workload in the top's sign-off bench check, which passed) | 1.0 | top sign-off (bench) |
| Request to result | at most 16 cycles | 16 (the top's sign-off bench check, which passed) | 16 | top sign-off (bench) |
| Slice setup at SS, extracted | met | +13.2 ps | +8.6 ps | slice sign-off |
| Slice hold at SS and FF, extracted | met | +24.8 ps at SS, +6.8 ps at FF | +20.9 ps at SS, +10.3 ps at FF | slice sign-off |
| Slice slew | 0.32 ns | 0 pins over at every corner, worst 0.2989 ns at SS | 0 pins over at every corner, worst 0.3055 ns at SS | slice sign-off (electrical) |
| Slice clock slew and port skew | 60 ps at TT, 58.8 ps | 33.3 ps, 30.0 ps at SS (shift mode, where every register is a port register through `scan_en`: 38.7 ps against 500 ps) | 30.2 ps, 45.7 ps at SS | slice sign-off (clocks) |
| Slice static IR drop | 1.0% (share of 3%) | 0.60% (4.17 mV) | 0.54% (3.80 mV) | slice sign-off |
| Slice power, slice bench workload at TT | at most 50.6 mW (40% below release 1.1) | 42.76 mW (+0.36%): the twelve macros 34.68 mW, the standard cells 8.08 mW | 42.60 mW: the twelve macros 34.68 mW (their Liberty's power with gated clocks plus the 1.5 mW estimate added to each), the standard cells 7.93 mW | slice sign-off (records Power baseline, Release 1.2) |
| Slice routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | 0 markers, DRC and LVS pass | slice sign-off |
| Slice sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | slice sign-off |
| Top setup at SS, extracted | met | +25.8 ps (`rec_tready` to the skid buffer), read from the sign-off's timing session, whose check passed | +18.4 ps (`rec_tready` to the skid buffer) | top sign-off |
| Top hold at SS and FF, extracted | met | +34.5 ps at SS, +5.2 ps at FF; in shift mode, from `scan_en`, +89.0 ps at SS and +45.8 ps at FF on 8,979 endpoints | +39.2 ps at SS, +5.2 ps at FF | top sign-off |
| Top clock slew | 60 ps at TT | 37.6 ps (`u_record_builder/u_south_buffer`), 0 of 9,008 pins over | 34.5 ps | top sign-off (clocks) |
| Top port skew | 58.8 ps | 37.2 ps at SS over 575 port registers (shift mode, every register a port register through `scan_en`: 41.2 ps against 500 ps) | 43.0 ps at SS | top sign-off (clocks) |
| Top slew | 0.32 ns, and 80 ps at the slices' data inputs | electrical check passed (13 of 13 items) | 0 pins over at every corner; worst 66.2 ps at `u_slice1/scan_in[0]` at SS | top sign-off (electrical) |
| Top global route | no overflow | 0 congested gcells | 0 congested gcells | top global route stage |
| Top routing, LVS | clean | 0 router markers; routing and LVS checks passed | 0 router markers, LVS clean | top sign-off |
| Top DRC | no class beyond a stock block's | only M4.W.3 (2,036) and M4.S.2 (6), all inside the slices' outlines, on the register-file black box (pending, tool) | only M4.W.3 (1,992) and M4.S.2 (6), all inside the slices' outlines, on the register-file black box (pending, tool) | top sign-off |
| Top sign-off | SIGNOFF PASS | OPEN: 27 passed, ir and drc open on their tool rows | OPEN: 27 passed, ir and drc open on their tool rows | top sign-off |
| Top clock tree | own bounds in `checks/clock_tree.tcl` | PASS: registers 864.9 to 936.9 ps at SS (skew 72.0 ps against 117.6 ps); slices -3.9 to +7.0 ps from the top's mean at SS, -7.0 to +6.0 ps at FF (35 ps) | PASS: registers 863.8 to 949.3 ps at SS (skew 85.5 ps against 117.6 ps); slices +1.7 to +33.5 ps from the top's mean at SS, +0.2 to +23.6 ps at FF (35 ps) | `make check-clock-engine` |
| Flat timing, 8 contexts, extracted | met | PASS in all nine contexts in both modes: functional setup +13.2 ps in every slice at SS, hold at SS +34.6 ps at worst, at FF +10.8 ps in every slice; top +25.8 ps setup, +34.5 / +5.2 ps hold; shift mode the same hold, and from `scan_en` 4,562 endpoints in each slice and 8,971 in the top, hold +179.8 ps at worst in a slice (FF) and +45.8 ps in the top (FF) | PASS in all eight contexts: setup +8.6 ps in every slice at SS, hold at SS +32.9 ps in every slice, hold at FF +7.6 ps at worst (`u_slice4`), the other seven +10.3 ps; top +4.9 ps setup (+18.4 ps with the check reading the sign-off reference register from the standalone SDC, as sign-off), +39.2 / +5.2 ps hold | `make check-flat-timing` |
| Top static IR drop | 2.0% (share of 3%) | own check with each slice's current spread over its pins: 0.94% (VDD), 0.93% (VSS), PASS; its self-test, fed from one bump point in ten, fails as it must (2.98% and 3.09%); sign-off's one-node slice model reads 3.52% and 4.16% (pending, tool) | own check with each slice's current spread over its pins: 0.94% (VDD), 0.85% (VSS); sign-off's one-node slice model reads 3.51% and 4.15% (pending, tool) | `make check-ir-engine` |
| SLVT share per level | at most 35% | slice 0 cells, top 1 cell (0.0%) | slice 0 cells, top 1 cell (0.0%) | `make check-slvt` |
| Scan shift and four-state reset | pass | pass at both levels on the routed netlists (5 top chains, 4 slice chains) | pass at both levels on the routed netlists (5 top chains, 4 slice chains) | `make check-scan-engine check-fourstate-engine check-scan-slice check-fourstate-slice` |
| Top utilization | at most 70% in each region | center channel 26.2%, east end 57.6%, west end 15.1% | center channel 26.1%, east end 57.7%, west end 14.9% | `make check-utilization` |
| Top power at TT | none | 347.0 mW: the top's own cells 5.0 mW on the engine bench's workload, and the eight slices at their own run's 42.76 mW each (342.0 mW, on the slice bench's workload) | 345.8 mW: the top's own cells 5.0 mW on the engine bench's workload, and the eight slices at their own run's 42.60 mW each (340.8 mW, on the slice bench's workload) | top sign-off |
| Slice clock tree | own bounds in `checks/clock_tree.tcl` | register skew 77.0 ps at SS, 46.9 ps at FF; PASS | register skew 98.7 ps at SS, 52.7 ps at FF; PASS | `make check-clock-slice` |
| Slice cells | plan 24,000 | 27,272 at synthesis, 30,067 placed and routed (taps, hold cells and 475 spares included) | 27,272 at synthesis, 30,493 placed and routed (taps and hold cells included) | slice sign-off |
| Slice hold cells, routed | plan 1,500 (review R11) | 993 | 1,146 (1,118 HB4xp67, 28 BUFx2) | `final.odb`, by instance name |
| Top hold buffers at the tree stage | at most 2,461 (half of release 1.1's) | 1,124 | 1,197 | top clock-tree stage |
| Top cells of its own | plan 14,000 | 24,961 at synthesis by sign-off's count (24,988 in the flow's synthesis report), with the wire stations; 31,542 routed (the SLVT check's count) | 24,970 at synthesis (with the wire stations), 31,444 routed | top sign-off |
| Coverage, both levels | 90% lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | both sign-off runs |
| Mutants, slice | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | slice sign-off |
| Mutants, engine | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (survivors 4, 10, 92 and 104, as in release 1.2.1) | 28 of 30, 18 of 20 | top sign-off |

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
flow 696 s (on commit 7c8f125). A whole `.ci/run` on a clean checkout
of commit 75a0acc passed in 562 s. The proof preparation built two models
of 7.0 and 5.7 GB in release 1.2's top sign-off (about 29 GB in release
1.1), so run CI where at least that much memory is free.

In `make signoff` the top's sign-off runs four tools at a time instead of
eight, because its mutant check built two proof models of about 14.7 GB
each in release 1.1, and beside the layout checks at eight a 47 GB machine ran out of
memory (record Mutant proofs at the top). In release 1.2 the two models
peaked at 7.0 and 5.7 GB, and the machine kept at least 28.6 GiB free over
the top's sign-off (74 min at four tools; record Release 1.2). In release
1.2.1 the top's sign-off took 89 min with `make views` beside it, and the
machine kept at least 17.1 GiB free (record Release 1.2.1).

`build/` holds every result and is never committed.

An earlier release is rebuilt from its own commit, whose README and flow
match it. For release 1.2.1:

```
git worktree add ../fcm-1.2.1 457c769
cd ../fcm-1.2.1 && make signoff
```

That commit's `make signoff` also writes the hand-off views (`make views`
runs inside it) and takes about five and a half hours.

## Power and area recovery

The slice's macros drew most of release 1.1's power on clock edges in
cycles without a read or a write (record Power baseline). In release 1.2
every macro clock runs behind a clock gate (specification, Memories), and
the meter ages and the bypass registers load only when they change (record
Slice with gated macro clocks). The chains are stitched again by clock leaf
after each tree (record Scan chains by clock leaf), and the clock trees'
double-spacing rule is held to the layers' own spacing on M1 and M2 (record
Clock routing rule). Release 1.2.1, whose only change on release 1.2 is
in the slice's timing views, and release 1.3, with the spare islands,
against release 1.1:

| Figure | Target | Release 1.1 | Release 1.2.1 | Release 1.3 |
|---|---|---|---|---|
| Slice power, slice bench workload at TT | at most 50.6 mW | 84.27 mW | 42.60 mW | 42.76 mW |
| Macros, with the 1.5 mW estimate added to each | none | 74.79 mW | 34.68 mW | 34.68 mW |
| Top power at TT | none | 679.2 mW | 345.8 mW | 347.0 mW |
| Slice hold cells, routed | at most 1,500 | 2,195 | 1,146 | 993 |
| Top hold buffers at the tree stage | at most 2,461 | 4,922 | 1,197 | 1,124 |
| Slice cells placed | none | 31,653 | 30,493 | 30,067 (475 spares) |
| Top hold ECO, detailed route | none | 2,067 s for 10 cells | 1,833 s for 5 cells | 217 s for 4 cells (11 nets, 4 threads) |
| Slice setup, hold at SS, FF | met | +9.1, +11.2, +9.2 ps | +8.6, +20.9, +10.3 ps | +13.2, +24.8, +6.8 ps |
| Slice clock slew at TT, port skew at SS | 60 ps, 58.8 ps | 32.4 ps, 26.2 ps | 30.2 ps, 45.7 ps | 33.3 ps, 30.0 ps |

Power recovery by sizing in the slice's timing ECO was tried and gave
0.05% of the standard cells' power, so it is not in the flow (record Power
recovery in the slice ECO).

## Status

The RTL was frozen at commit b4b36b7 and changed since, in f7d4843 and
5181f6f to add wire stations in the center channel for the paths that
crossed the die in one cycle, in 1b24f3c to fix the APB reset during a
waiting read and `rec_tvalid` in a core reset (review rows W1 and W2), and in
f8d0c47 to drive the record outputs' select from a register, and in 179f305,
181d597 and 28367e1 to gate the slice's macro clocks, bypass registers and
meter ages for power, and in e390767 so that `response_retry` keeps its
value through a core reset (specification, RTL freeze). The outlines (slice 164.16 x
82.08 um, top 723.6 x 203.04 um after the center channel was widened for
congestion, record Engine, closure floorplan) stand as goals in the sign-off
configurations.

Version 2 of the slice port budgets, made once from flat timing of the
closure layouts, is in force (integration notes, Port budgets).

Release 1.3 is commit e385047 (record Release 1.3). A clean clone built
the slice from 20:40 UTC on 27 December 2026 and the top from 22:41, and
the slice's sign-off gave SIGNOFF PASS. The top's first sign-off run
failed its crossings check, because with `scan_en` free in shift mode the
resets' capture paths are searched there and had no entry; the entry was
added (commit e385047, scheme other, shift mode) and the run restarted;
it was ended with its session before its ir and drc checks finished. The
same clone of e385047, with an empty build folder on a replaced machine,
built both levels again from 03:20 UTC on 28 December 2026 in 2 h 17 min
(slice 1 h 7 min, top 1 h 8 min, routing on fourteen threads, nothing else
running), with every stage figure and the census of both final
databases equal to the first build's. On it the
slice's sign-off gave SIGNOFF PASS again with the same figures, and the
top's sign-off (`make signoff-engine`, 06:05 to 07:37 UTC) gave SIGNOFF
OPEN: 27 checks passed, and only ir (3.52% and 4.16%) and drc (M4.W.3
2,036, M4.S.2 6, all inside the slices' outlines) failed, both on their
'tool:' rows. Verdict: not signed off. `make checks` on the first build's
layouts passes every own check but the IR self-test, which was not
recorded there; on the second build the IR check read the same figures
and its self-test passed. `signoff run --release` was
not run, since `signoff/pending` is not empty.

Release 1.2.1 is commit 457c769 (record Release 1.2.1). A clean clone of
it ran `make signoff` from 01:41 UTC on 27 December 2026 and ended after
19,388 s (5 h 23 min) with rc 0. Every figure in the Release 1.2.1 column above
comes from that run. Verdict: not signed off. The slice gives SIGNOFF PASS;
the top gives SIGNOFF OPEN, with only its ir and drc checks open on their
'tool:' rows; `make checks` passes every own check, flat timing in all
eight contexts included. `signoff run --release` was not run, since
`signoff/pending` is not empty.

Release 1.2 is commit fbd73cc (record Release 1.2). Its slice is release
1.2.1's, and its top, built on the slice's views without the derates in
their input constraints, missed flat timing by 3.6 ps at FF on one path
into `u_slice4`.

Release 1.1 is commit 0c1c034 (record Release 1.1); its README gives its
figures. To build it, clone the repository, `git checkout 0c1c034`, link
`build/` to an empty folder and run `make signoff` (3 h 44 min on fifteen
cores). Release 1.0 is commit 943e501 (record Release 1.0).

Open items, the sign-off ones also in `signoff/pending`:

- Tool rows: sign-off's IR solver takes each slice as one node (3.52% and
  4.16% on release 1.3), and its DRC marks the register-file black box
  inside each slice (M4.W.3 2,036, M4.S.2 6 on release 1.3), all markers
  inside the slices' outlines. The project's own IR check stands in (0.94%
  and 0.93%, PASS).
- The slice's timing model has single-value input constraints written at
  an ideal edge; its data inputs carry an 80 ps max_transition that the
  top's repair and sign-off hold (commit 943e501, record The edge at the
  slices' inputs). The values carry the slice's derates since commit 457c769;
  on release 1.2's top they came within 0.9 ps of flat timing, the rest
  being the input edge (record Derates in the slice's timing views).
- The metal-only ECO stage (`flow/eco.mk`, `flow/eco/`, `flow/eco_trial/`,
  `signoff/fcm_slice_eco_trial.toml`) is outside `make signoff` and CI. Its
  trial ran at commit 3b20f7d on trial r13's slice (record ECO-ready base,
  first trial): 17 gates and 2 flip-flops from five islands, 45 nets routed
  in 1,901 s, sign-off's frozen check 14 of 14, routing 5 of 5, timing at
  +12.5 ps setup and +23.8 / +8.1 ps hold. It was not run on release 1.3's
  slice, whose census and spare map equal trial r13's.
- The flat timing check reads the engine's standalone SDC of each corner
  for the final views, so the top's port budgets count from sign-off's
  reference register (record Flat timing at the top's ports, section Release 1.2.1: the reference taken from the standalone SDC); on release
  1.2.1 it reads +18.4 ps at `rec_tready`, as sign-off does.
- Two top nets (`beat_second[3]`, `beat_data[22]`) used M7 over a slice for
  72 and 52 um in release 1.1, in gcells with capacity to spare; not
  recounted in release 1.2.
- Surviving mutants need a second age tick (2^31 cycles), 2^27 cycles of
  engine time, or change no output (records Benches on the wire stations,
  Slice with gated macro clocks). At the top no proof ends within the
  command's 20 s of CPU per proof, so the top's survivors stay undecided
  (record Mutant proofs at the top).
