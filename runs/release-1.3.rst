.. _release-1.3:

Release 1.3
-----------

Release 1.3 is commit e385047. On release 1.2.1 it carries the ECO-ready
base of the flow (spare islands at both levels, shared write-mask ties,
column targets for the slices' clock balance at the top, ECO routing of
only the changed nets at the top; record ECO-ready base, first trial) and
two corrections that change what the layouts are signed off against:

* ``response_retry`` in ``fcm_cmd_core`` has no reset. A core reset that
  came between the acknowledge's rise and its arrival at the APB side used
  to clear it, so the APB side ended a read that had found no idle slot
  with ``retry`` at 0 and loaded DATA_LO and DATA_HI with the result
  registers, which still held an earlier command's word. The unit test
  ``top_retry_reset_tb`` (``make unit``) forces such a read with metered
  traffic to slice 5 and resets the core at 41 offsets from the
  acknowledge's rise and five clock phases: 68 of its 205 cases failed on
  commit 1287a4d, none fails on this release.
* ``scan_en`` is timed in shift mode at both levels. The shift constraints
  used to hold it at 1 and the functional ones at 0, so no mode timed its
  paths to the SE pins and the clock gates' test enables. It is now free in
  shift mode, with the scan inputs' delays, and the flow's hold repair
  leaves it free too, since a hold check does not depend on the period.
  The flat timing check times shift mode as well and fails on a context
  with no endpoint timed from ``scan_en``. With the old shift constraints
  (``scan_en`` held by case analysis) it failed in all nine contexts.

The slice's RTL and every slice flow input are those of commit 1287a4d,
where the slice was built.

A clean clone of commit 1287a4d, with ``build/`` linked to an empty folder,
built the slice (``make slice-finish slice-gds slice-final-views``) from
20:40 UTC on 27 December 2026, with routing on fourteen threads. The clone
was then fast-forwarded to commit 43b8985, whose changes since 1287a4d touch
no slice input (the top's RTL, the engine's sign-off configuration, the
documents, the unit tests, the own checks and the ECO stage's timing
script), and a script ran the rest of ``make signoff``'s targets in its
order, with independent ones side by side: the slice's sign-off beside the
top's build, then the top's sign-off beside ``make views`` and ``make
checks``. Two helper jobs (a unit-test build and a placed build for the
flat check) shared the machine during the slice's placement and routing,
and a CI run on a clean clone of 43b8985 during the slice's timing ECO and
the top's placement, so the detailed routes took longer than in release
1.2.1 (below).

Stages
~~~~~~

Times are when each stage's database was written (UTC).

=============================== ========= =========================================================
Stage                           Written   Figures
=============================== ========= =========================================================
slice synthesis                 20:40:55  27,272 cells, 4,491 flip-flops, 12 macros
slice floorplan                 20:41:05  52 tie cells (772 before the write masks shared them)
slice placement                 20:45:44  30,562 cells with taps; 25 spare islands, 50 spare
                                          flip-flops left out of the chains
slice clock tree                20:49:46
slice global route              21:09:19  hold repair 865 + 38 cells; +0.6 ps setup, +12.4 /
                                          -4.2 ps hold (8 ends at FF)
slice detailed route            22:09:05  3,577 s, 0 markers
slice timing ECO                22:33:16  28 slew and 90 hold cells, 2 cells resized; 290 nets
                                          routed on the whole die in 1,321 s, 0 markers;
                                          +13.2 ps setup, +26.8 / +7.3 ps hold
slice finish                    22:35:07  32,716 cells with taps, SLVT 0.0%
slice views                     22:40:14
top synthesis                   22:41:02
top placement                   22:48:36  +1.3 ps setup (estimates), 36,463 cells
top clock tree                  22:54:42  1,124 hold buffers; -18.6 ps setup on 1 end,
                                          +37.7 / +13.9 ps hold
top global route                23:02:05  0 overflow; after repair (1,020 cells) +16.8 ps setup,
                                          +30.7 / +9.3 ps hold
top detailed route              00:24:46  4,958 s, 0 markers
top timing ECO                  00:27:08  +26.5 ps setup, -1.8 ps hold at FF on 1 end; one slew
                                          driver swapped to SLVT
top hold and slew ECO           00:33:05  1 wire split for slew, 3 hold cells; 11 nets routed in
                                          217 s, 0 markers; 0 hold and 0 slew misses after
top finish                      00:39:22  +26.5 ps setup, +34.5 / +5.2 ps hold, 39,690 cells
top GDS                         00:42:26
=============================== ========= =========================================================

Shift timing of scan_en
~~~~~~~~~~~~~~~~~~~~~~~

Both levels' shift constraints leave ``scan_en`` free with the scan
inputs' delays (slice: the scan group's budget of version 2, 65 to 855 ps;
top: 0 to 3,000 ps against the 10 ns shift clock), so sign-off's shift mode
now times ``scan_en`` to every SE pin and clock gate test enable, and the
functional D paths through the scan multiplexers as well. The worst shift
setup at the slice is now on ``scan_en`` (+8,434.9 ps at SS, to
``u_counter.u_scanner.stage2_packets[43]``), and the shift port skew takes
all 4,491 registers as port registers (38.7 ps at SS, bound 500 ps). A
session of the flow's own on the final slice (``final.odb`` with its
extracted parasitics, shift constraints) read 4,562 endpoints timed from
``scan_en`` (4,491 flip-flops and 71 clock gates), with hold at +79.2 ps at
SS and +62.7 ps at FF. On the top's tree-stage database, with estimated
wires, 8,979 hold endpoints read +67.2 ps at FF before any repair. The
slice's cell census equals trial r13's class by class, although trial
r13's hold repair held ``scan_en`` at 0 and this one left it free.

Cells by class (``checks/cell_census.py``, fill left out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ============= ============= ============
Class              Slice 1.2.1   Slice 1.3     Top 1.3
================== ============= ============= ============
spares             0             475           228
ties               772           52            328
hold cells         1,146         993           1,127
clock buffers      785           797           215
repair buffers     2,485         2,445         3,822
logic              25,305        25,305        25,822
taps and end caps  2,649         2,649         8,148
all                33,142        32,716        39,690
================== ============= ============= ============

The slice's census equals trial r13's in every class (record ECO-ready
base, first trial), and so does its spare map, byte for byte. The top's
spare map from the release:

.. image:: release_1_3_engine_spares.png
   :width: 100%

Sign-off
~~~~~~~~

``fcm_slice``: SIGNOFF PASS, 28 checks passed (not applicable: frozen,
antenna, rebuilt, levels, faults, record). Setup +13.2 ps at SS
(``s0_meter[6]`` to the configuration macro's read address), hold +24.8 ps
at SS and +6.8 ps at FF (an output, ``snap_data[94]``), clock slew 33.3 ps
at TT, port skew 30.0 ps at SS in functional mode, static IR drop 0.60%,
power 42.76 mW (macros 34.68 mW; release 1.2.1 42.60 mW, +0.36%), 30,067
cells placed, mutants 27 of 30 and 18 of 20, coverage 100% and 100%. The
sign-off took 615 s at eight tools.

``fcm_engine``: SIGNOFF OPEN, 27 checks passed, ir and drc open on their
'tool:' rows (not applicable: frozen, antenna, rebuilt, faults, record);
the run is on the second build (below). The first run, at commit 43b8985, failed
crossings in shift mode (``305 crossings with no [[crossing]] entry``, from
``rst_n`` and ``apb_presetn``), because with ``scan_en`` free the capture
paths from both resets are searched in shift mode, where ``test_mode``
bypasses their synchronizers, and the reset's entry covers the functional
mode only. It was stopped after 8 minutes, commit e385047 added an entry of
scheme other for shift mode with its reason, and the run started again at
00:52 UTC. By 02:35 it had passed 23 checks: lock, size, design, equiv,
structure, crossings (9 of 9), placement, parasitics, electrical, slack (39
of 39), corners, rtl, bench, coverage, grid, constrained, clocks (16 of
16), exceptions, sdc, lvs, power, macros, routing, gatesim and mutants (28 of
30 and 18 of 20, survivors 4, 10, 92 and 104 as in release 1.2.1). Its
ir and drc checks were still running (the drc at 131 of 307
windows after 61 minutes) when the session ended, which ended the run.
Read from that run's own timing sessions: setup +25.8 ps at SS
(``rec_tready`` to ``u_skid_buffer``), hold +34.5 ps at SS and +5.2 ps at
FF; in shift mode the paths from ``scan_en`` hold by +89.0 ps at SS and
+45.8 ps at FF over 8,979 endpoints, and their setup has 5,050.0 ps to
spare.

Second build and the top's verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine was replaced, and the build folder with it. The same clone of
e385047, with ``build/`` linked to an empty folder, ran ``make slice-finish
slice-gds slice-final-views``, then ``make top-finish top-gds
signoff/fcm_engine.sources.toml``, from 03:20 UTC on 28 December 2026 with
routing on fourteen threads and nothing else running: the slice's final
database at 04:26, the top's at 05:35, the top's GDS at 05:37 (2 h 17 min
in all; slice detailed route 29 min, top 42 min). Every stage figure that
the flow prints equals the first build's (the table above: 1,124 hold
buffers at the top's tree stage, -18.6 ps setup there, 1,020 repair cells
and +16.8 ps after global route, the ECO's +26.5 ps and -1.8 ps at FF, 0
hold and 0 slew misses after the hold ECO, 0 router markers at both
levels), and ``checks/cell_census.py`` gives the same count in every class
for both final databases (slice 32,716, top 39,690 without fill).

A top sign-off started at 05:37 beside the slice's, before the slice's
report existed, so its power check took each slice at its Liberty's power
alone (its note said so) and its ir check read 0.53% on VDD with 5.0 mW in
all. That run was stopped at 06:04 and not used. The slice's sign-off
(``make signoff-slice``, eight tools) gave SIGNOFF PASS, 28 checks, with
the same figures as the first build's (42.76 mW, +13.2 ps setup, +24.8 /
+6.8 ps hold). ``make check-ir-engine check-ir-engine-selftest`` then ran on
the second build. The top's sign-off (``make signoff-engine``, four tools)
ran from 06:05 to 07:37 UTC::

    SIGNOFF OPEN fcm_engine (not signed off): 27 passed; open: ir, drc;
    not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  ir     fail drop/VDD: 3.5241 % (at most 2), 24.7 mV at u_slice5
                 fail drop/VSS: 4.1641 % (at most 2), 29.1 mV at u_slice5
    OPEN  drc    fail rule/M4.S.2: 6; fail rule/M4.W.3: 2036
                 note: the deck ran on 307 of the die's 1533 windows
    PASS  power  note: each fcm_slice counts with the 42.76 mW of its own run
    PASS  mutants 2 of 2 items passed, 3704 s (survivors 4, 10, 92, 104)

Its figures: setup +25.8 ps at SS, hold +34.5 ps at SS and +5.2 ps at FF;
in shift mode setup +5,050.0 ps at SS; clock slew 37.6 ps at TT
(``u_record_builder/u_south_buffer``, 0 of 9,008 pins over); port skew
37.2 ps at SS over 575 port registers in functional mode (22.2 ps at TT,
14.2 ps at FF) and 41.2 ps over 8,857 in shift mode (bound 500 ps); power
347.04 mW at TT (the top's own cells 5.00 mW, the eight slices 342.04 mW);
coverage 100% of lines and branches; mutants 28 of 30 and 18 of 20;
31,542 placed cells of its own, 226,145 cells at both levels; 47,255 timed
endpoints and 19 exceptions. The 2,036 M4.W.3 and 6 M4.S.2 markers were
counted against the eight slices' placed outlines in ``final.odb``: every
one lies inside a slice (M4.W.3 160, 252, 312, 233, 234, 346, 233 and 266
in ``u_slice0`` to ``u_slice7``; M4.S.2 all in ``u_slice0``). Both open
checks fail only on their 'tool:' rows, whose figures now name this
release.

Own checks
~~~~~~~~~~

``make checks`` on the first build's final layouts and views, beside the
top's sign-off; its last target, the IR self-test, had not started at the
stop. The IR check and its self-test ran on the second build:

=============================== ======= ===========================================================
Check                           Verdict Figures
=============================== ======= ===========================================================
scan shift, slice               PASS    4 chains of 1,122 to 1,123 flops, every pattern bit out
                                        after exactly the chain's length
scan shift, engine              PASS    chains 0 to 3 through the slices out after 11,191 to
                                        11,198 cycles; chain 4 after 115 cycles
four-state reset, both levels   PASS    on the routed netlists
clock tree, slice               PASS    register skew 77.0 ps at SS, 46.9 ps at FF
clock tree, engine              PASS    top's registers 864.9 to 936.9 ps at SS (skew 72.0 ps);
                                        slices -3.9 to +7.0 ps from the top's mean at SS, -7.0 to
                                        +6.0 ps at FF (release 1.2.1 +1.7 to +33.5 ps at SS)
utilization                     PASS    center channel 26.2%, east end 57.6%, west end 15.1%
SLVT share                      PASS    slice 0 cells, top 1 cell
flat timing                     PASS    both modes, every context (below)
top IR drop, own check          PASS    VDD 0.94% (6.60 mV), VSS 0.93% (6.54 mV); PSM with each slice
                                        at one node 3.47% and 4.05%; the same on the second build
top IR drop, self-test          PASS    second build: fed from one bump point in ten, the grid
                                        reads 20.85 mV (2.98%) on VDD and 21.65 mV (3.09%) on VSS,
                                        over the limit and above the full grid on every net
=============================== ======= ===========================================================

Flat timing per mode and context (ps), from ``checks/flat_timing.sh``::

    mode   context      setup WNS SS   setup TNS SS    hold WNS SS    hold WNS FF
    func   u_slice0             13.2            0.0           34.6           10.8
    func   u_slice1             13.2            0.0           34.7           10.8
    func   u_slice2             13.2            0.0           34.6           10.8
    func   u_slice3             13.2            0.0           34.7           10.8
    func   u_slice4             13.2            0.0           34.8           10.8
    func   u_slice5             13.2            0.0           34.7           10.8
    func   u_slice6             13.2            0.0           34.8           10.8
    func   u_slice7             13.2            0.0           34.7           10.8
    func   top                  25.8            0.0           34.5            5.2
    shift  u_slice0           5505.0            0.0           34.6           10.8
    shift  u_slice1           5684.6            0.0           34.7           10.8
    shift  u_slice2           5463.3            0.0           34.6           10.8
    shift  u_slice3           5115.1            0.0           34.7           10.8
    shift  u_slice4           5560.3            0.0           34.8           10.8
    shift  u_slice5           5740.8            0.0           34.7           10.8
    shift  u_slice6           5390.3            0.0           34.8           10.8
    shift  u_slice7           5316.8            0.0           34.7           10.8
    shift  top                5050.0            0.0           34.5            5.2
    Slack in ps.
    
    Endpoints timed from scan_en in shift mode, with the worst slack
    context      setup SS      slack    hold SS      slack    hold FF      slack
    u_slice0         4562     5505.0       4562      551.8       4562      306.4
    u_slice1         4562     5684.6       4562      396.6       4562      198.8
    u_slice2         4562     5463.3       4562      597.9       4562      320.4
    u_slice3         4562     5115.1       4562      897.4       4562      525.5
    u_slice4         4562     5560.3       4562      502.8       4562      285.3
    u_slice5         4562     5740.8       4562      357.7       4562      179.8
    u_slice6         4562     5390.3       4562      653.5       4562      341.6
    u_slice7         4562     5316.8       4562      729.2       4562      429.7
    top              9090     5050.0       8971       89.0       8971       45.8
    all             45586     5050.0      45467       89.0      45467       45.8
    Slack in ps.

The slice's sign-off record (``runs/signoff.csv``) shows what the shift
constraints changed: 24,886 timed endpoints (release 1.2.1 20,324) and one
timing exception instead of two, the case analysis on ``scan_en`` in shift
mode being gone.

Not done: ``signoff run --release`` (``signoff/pending`` is not empty),
the rest of ``make checks`` on the second build (its layouts equal the
first build's by every stage figure and the census, not byte for byte, which
was not compared), and the metal-only ECO trial on this release's slice.
