.. _scan-restitch:

Scan chains by clock leaf
-------------------------

Review row R11 stood open at 2,195 hold cells in the routed slice against
the plan's 1,500, most on scan shift paths, and the top added 4,922 hold
buffers at its tree stage, mostly scan. The targets were at most 1,500 hold
cells in the routed slice and at most 2,461 (half of 4,922) at the top's
tree stage. This run found why shift neighbours needed padding, stitched
the chains again after each level's tree by clock leaf, and took the hold
margins from the measured move of hold slack between each stage's estimate
and extraction.

Every trial started from release 1.1's databases (``4_place.odb`` and its
predecessors of both levels, and the slice's views for the top), copied into
the trial's build folder and touched, since main's RTL now gates the macro
clocks and the slice's tree stage does not yet handle that. Hold cells are
counted by ``checks/hold_census.tcl``: every instance that hold repair
named ``holdN`` (at the top also inside a module, ``u_x/holdN``), traced
forward through other hold cells, buffers and up to six gates to the
endpoints that it delays, and put in one class a cell: a shift path (every
endpoint an SI pin), a shift path shared with functional loads, an SRAM
input, a slice input (top), an output port, or functional D pins.
``checks/hold_shift.py`` sets a stage's hold slack beside sign-off's at the
same endpoints. OpenROAD ran on four threads.

Where the hold cells sat in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ============ ============ ============
Hold cells delaying             slice, route slice, final top, tree
=============================== ============ ============ ============
SI pins only (shift paths)      1,188        1,191        4,161
SI pins and functional loads    162          171          57
SRAM inputs                     457          457          n/a
slice inputs                    n/a          n/a          18
output ports                    302          328          0
functional D pins               149          153          683
other (D and a clock gate)      0            0            3
Total                           2,258        2,300        4,922
=============================== ============ ============ ============

The slice repairs hold only after global routing (2,157 cells, then 101 in
the incremental round) and in the ECO stage (42); 2,195 of its 2,300 hold
cells are HB4xp67, the rest BUFx2 that the repair chose where an HB cell
would have cost setup. The top's 4,922 BUFx2 all came from the tree stage;
global routing added none and the hold ECO 10 HB4xp67.

Why shift neighbours needed padding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains, stitched by location at placement, ran across the tree's leaf
nets (556 in the slice with a median of 8 flops, 787 at the top with 11):
two flops in three along a slice chain and three in four along the top's sat
on a different leaf from their predecessor. A pair on one leaf needed no
hold cell (1 in 1,522 slice pairs, 0 in 2,118 top pairs); a pair across
leaves needed about one in two (1,361 cells on 2,965 slice pairs, 4,217 on
6,849 top pairs).

The skew between such neighbours is small (sign-off's clock arrivals at FF:
median 0.0 ps, 10% and 90% at -5.4 and +5.3 ps in the slice), so the skew
alone does not explain it. The derates do. The constraints derate cell and
net delays by 0.95 early and 1.05 late, and the clock path of a flop at FF
is about 160 ps long, so the early launch clock and the late capture clock
lie about 20 ps apart, and clock reconvergence pessimism gives that back
only down to the point where the two clock paths part. On the slice's tree
at FF (placement estimates, release 1.1):

=============================================== ============ ============
Shift pair                                      one leaf     two leaves
=============================================== ============ ============
example: pessimism given back                   21.2 ps      9.9 ps
example: hold slack                             +29.8 ps     +16.0 ps
SI hold slack, median of all such pairs         +29.6 ps     +16.3 ps
SI hold slack, 5% of pairs below                +22.4 ps     -2.1 ps
pairs under 15 ps (the repair margin)           0 of 1,522   1,310 of 2,965
=============================================== ============ ============

The examples are ``u_counter.c2_valid`` to ``u_counter.c3_valid`` on one
leaf, and ``u_meter.s2_config[2]`` (behind the s2 clock gate) to
``u_meter.s4_committed_force_cap`` (behind the s4 gate), whose capture clock
also came 20 ps after its launch clock. The 8 ps hold uncertainty is in
every slack above, and each stage's margin then stood on top of it: 15 ps
after global routing and 10 ps in the ECO at the slice, 15 ps after the tree
and 10 ps after global routing at the top. A pair across leaves therefore
had to show 23 ps at the estimate, which half of them did not, while 99%
of the pairs on one leaf kept at least 21.7 ps and none fell under 15 ps.
The share of padded pairs rose with the skew: at the top 0.46 cells a pair
with the capture clock up to 10 ps early, 2.57 with it 10 to 20 ps late.

Stitching by leaf
~~~~~~~~~~~~~~~~~

``flow/scan/restitch_by_leaf.tcl``, sourced by each level's tree stage once
the tree is built (``flow/slice/5_cts.tcl`` after the clock buffers are
legalized, ``flow/top/5_cts.tcl`` after the taps and slices are balanced,
each with one source line and its setup), walks every chain from its scan
input and takes the level's own flops after the last slice. The flops of a
group of chains (the slice's four; at the top chains 0 to 3, which share
core_clk, and chain 4, the APB domain) are pooled and ordered again:

- Leaves are taken in order of their centre along an axis (x for the
  slice's four vertical strips, y for the top's four lanes along the die)
  and dealt to the chains, each filled to its old length, a leaf split only
  where a chain is full.
- Each chain walks its leaves out along the other axis in one half of its
  share and back in the other, so that both ends lie at one side, pointed
  so that its ends lie nearest the chain's feed and its port; reversals of
  runs of the walk (2-opt on the leaves' centres) then shorten it.
- Within a leaf the walk goes to the nearest flop left, and the same
  reversals shorten the way from the last leaf to the next.
- Each SI pin is joined straight to its predecessor's QN net; the net that
  fed the first flop (the scan input's buffer in the slice, the last
  slice's scan output at the top) and the pin that took the last flop on to
  the scan output are kept. Buffers that then drive nothing are removed
  (none in the slice, 5 at the top).

It stops with an error if a group mixes clocks (traced back through buffers
and clock gates to a port), if a synchronizer stage is on a chain, or if a
chain walked from its port afterwards has another length. No lockup latch
is needed: each group has one clock root (``clk`` for the slice and the
top's chains 0 to 3, ``apb_pclk`` for chain 4), as before.

================================ ============ ============ ============ ============
Chain figures                    slice, 1.1   slice, leaf  top, 1.1     top, leaf
================================ ============ ============ ============ ============
lengths                          1,122 and 3  same         2,215, 3 x   same
                                 x 1,123                   2,214, 115
pairs on one leaf                1,522        3,932        2,118        8,183
pairs across leaves              2,965        555          6,849        784
flop-to-flop wire                6,562 um     11,533 um    24,679 um    22,413 um
================================ ============ ============ ============ ============

The slice's scan wire grows because its leaves are wide (a leaf's flops lie
up to 20 um apart, and 8 of them in a row cost more than 8 neighbours by
location); the top's shrinks, since its old chains took every fourth flop
along the die.

The flow's floorplan check (``checks/floorplan_check.py``) passes its chain
checks on the slice's re-stitched tree (each chain from scan_in[i] to
scan_out[i], lengths 1,122 and 1,123, clocked by clk only, no synchronizer
at an end, all 4,491 scan flops on a chain). The scan shift check
(``checks/scan/run.sh``) passes on the slice's global-route netlist (4
chains shift through at their traced lengths) and on the top's tree
netlist with release 1.1's slice netlist (5 chains, 11,191, 3 x 11,198 and
115 flops).

The measured shift to extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage's hold slack was set beside sign-off's extracted slack of
release 1.1 at the same endpoints (func mode, ``scan_en`` at 0), on the
netlist that the stage left. The slice's global-route figures come from a
session that routed release 1.1's ``6_1_global.odb`` globally again; the
placement figures use the tree stage's estimates (clock wires on M5). The
shift is extracted minus estimated slack; the first block takes every
endpoint that the estimate put under 60 ps, the second those within 10 ps
above the margin then in force (14 to 25 ps), which are the ones a margin
decides.

========================================== ====== ====== ======= ======= ======= =======
Stage estimate to sign-off, under 60 ps    corner ends   median  1%      0.1%    worst
========================================== ====== ====== ======= ======= ======= =======
slice, global route                        FF     8,026  -0.8    -7.9    -11.4   -13.9
slice, global route                        SS     920    -1.5    -9.4    -13.9   -13.9
slice, placement (signed-off netlist)      FF     8,122  +0.0    -12.6   -19.1   -22.4
top, tree stage (its own netlist)          FF     12,386 +0.4    -10.5   -28.5   -32.7
top, tree stage (its own netlist)          SS     2,074  +0.7    -7.2    -11.8   -14.4
top, placement (global-route netlist)      FF     12,450 +0.2    -8.1    -16.4   -23.4
top, placement (global-route netlist)      SS     2,032  +0.4    -7.4    -13.0   -14.5
top, global route (not used for hold)      FF     12,345 -0.4    -9.3    -19.5   -29.1
========================================== ====== ====== ======= ======= ======= =======

========================================== ====== ====== ======= ======= ======= =======
Near the margin (14 to 25 ps)              corner ends   median  1%      0.1%    worst
========================================== ====== ====== ======= ======= ======= =======
slice, global route                        FF     1,837  -0.7    -6.5    -9.4    -10.1
slice, global route                        SS     26     -1.5    -4.8    -4.8    -4.8
top, tree stage (its own netlist)          FF     6,468  +0.3    -4.1    -9.2    -16.9
top, placement (global-route netlist)      FF     6,219  +0.1    -4.4    -10.1   -18.2
========================================== ====== ====== ======= ======= ======= =======

Of those near-margin endpoints, the number whose slack fell by more than
a given amount:

============================================ ===== ===== ===== ===== ===== =====
Fell by more than                            4 ps  8 ps  10 ps 12 ps 14 ps 18 ps
============================================ ===== ===== ===== ===== ===== =====
slice, global route, FF (of 1,837)           82    4     1     0     0     0
top, tree stage, FF (of 6,468)               76    15    5     3     1     0
top, placement on global-route netlist, FF   80    17    8     1     1     1
============================================ ===== ===== ===== ===== ===== =====

The stages on extraction move nothing: the slice's ECO and finish extract
with the same rules and resistances as sign-off, and their SPEF equals
sign-off's line for line below the header, so the ECO's closing figures
are sign-off's (+9.2 ps at FF). The same holds at the top, where the hold
ECO closed at +35.4 / +3.9 ps and sign-off read +35.4 / +3.9 ps.

The tree stage's shift at the top includes what global routing's repair
did afterwards: its largest move, -32.7 ps at ``u_station3/_3012_/SI``,
was +47.6 ps after the tree, +19.3 ps on the same estimates after global
routing's repair, and +14.9 ps extracted. Such endpoints are the global
route stage's to check again, on its own estimates.

The margins
~~~~~~~~~~~

- Slice, after global routing (``route_hold_margin``, 15 to 14 ps): the
  slack that this stage estimates moved by -13.9 ps at worst at both
  corners among all endpoints under 60 ps, and among those near the margin
  by more than 8 ps at 4 endpoints of 1,837 and more than 10 ps at one. The
  ECO then holds 10 ps on extraction, and 14 ps is that 10 ps plus the 5%
  tail of the near-margin move at the corner where it is larger (SS, -4.7
  ps), so the ECO is left about as little as before. 14 ps also covers
  every endpoint measured, so sign-off hold would pass without the ECO.
- Slice ECO (``eco_hold_margin``, 10 ps, unchanged): the ECO times the
  layout on sign-off's own extraction, so no shift needs covering. Its
  10 ps covers the gap to flat timing: in release 1.1 the slice alone held
  +9.2 ps at FF and flat timing inside slices 2 and 6 +3.8 ps, 5.4 ps less.
- Top, after the tree (``hold_margin``, 15 ps, unchanged): near the margin,
  3 endpoints in 6,468 fell by more than 12 ps and 1 by more than 14 ps; at
  15 ps about three end under the hold ECO's 3 ps on extraction, which it
  repairs. Trial m17 took 17 ps, which covers the 0.1% tail of every
  endpoint under 60 ps: the tree stage added 1,411 buffers instead of
  1,213 and global routing's repair at 17 ps another 25, and setup at
  global route fell to -10.5 ps on ``rec_tready``'s path into the skid
  buffer (worst +11.5 ps, elsewhere, at 15 ps). That path carries six hold
  buffers in both trials (five in release 1.1), one of them put there by
  global routing's repair. It was not taken.
- Top, after global routing (``route_hold_margin`` in
  ``flow/top/6_route.tcl``, a variable now, 10 ps unchanged): it repairs on
  the tree stage's estimates where global routing's own repair has taken
  slack under the margin (nowhere in release 1.1, 1 cell here). At 10 ps an
  endpoint stays at or above 0 ps at the 0.1% tail (-10.1 ps) and the hold
  ECO lifts any that falls under 3 ps.
- Top hold ECO (3 ps, unchanged): on extraction, as the slice's ECO.

Results
~~~~~~~

========================================== ============ ============ ============
Hold cells                                 Release 1.1  leaf, m15    leaf, m14
========================================== ============ ============ ============
slice, tree stage                          0            0            0
slice, global route, first round           2,157        1,155        1,106
slice, global route, incremental round     101          107          98
slice, ECO                                 42           n/a          38
slice, routed (all hold cells)             2,300        n/a          1,242
slice, routed (HB cells)                   2,195        n/a          1,144
top, tree stage                            4,922        1,213        1,213
top, global route                          0            1            1
top, hold ECO                              10           n/a          n/a
========================================== ============ ============ ============

In the slice, m15 is the re-stitch with release 1.1's margins and m14 the
re-stitch with the global-route margin at 14 ps; the top kept its margins,
so its m14 column repeats m15. By class, at global route in the slice and
at the top's tree stage:

=============================== ============ ============ ============ ============
Hold cells delaying             slice, 1.1   slice, m14   top, 1.1     top, leaf
=============================== ============ ============ ============ ============
SI pins only (shift paths)      1,188        181          4,161        446
SI pins and functional loads    162          35           57           10
SRAM inputs                     457          499          n/a          n/a
slice inputs                    n/a          n/a          18           20
output ports                    302          334          0            0
functional D pins               149          155          683          734
other (D and a clock gate)      0            0            3            3
Total                           2,258        1,204        4,922        1,213
=============================== ============ ============ ============ ============

The shift paths kept 216 cells in the slice and 456 at the top, nearly all
between leaves (215 and 453); the rest of the hold cells sit where they
sat, at the SRAM inputs, the output ports and functional D pins, whose
counts moved with the repair's choices by a few per cent.

Timing on the flow's estimates:

========================================== ================ ================ ================
Stage                                      Release 1.1      leaf, m15        leaf, m14
========================================== ================ ================ ================
slice global route: setup / hold SS / FF   +10.9 / +14.1 /  +3.0 / +14.5 /   -0.7 / +12.2 /
                                           +6.5 ps          +10.7 ps         +9.4 ps
top tree stage: setup / hold SS / FF       -19.1 / +42.2 /  -18.5 / +40.3 /  same
                                           +13.1 ps         +13.8 ps
top global route: setup / hold SS / FF     +30.6 / +42.9 /  +11.5 / +29.1 /  same
                                           +12.2 ps         +9.4 ps
top global route: congested gcells         0                1                1
========================================== ================ ================ ================

The routed slice
~~~~~~~~~~~~~~~~

Trial m14 was routed in detail (four threads, 4,434 s, 0 markers), then
through the ECO stage and finish. Extracted before the ECO, setup read
-13.1 ps on 5 endpoints (release 1.1: -8.3 ps on 2) and hold +7.3 / +4.5 ps
at SS / FF (+11.3 / +3.6 ps); the ECO added 17 cells for 10 slew pins and
38 hold cells, resized 4, routed 125 + 52 nets again in 2,380 s with no
marker, and closed at +10.2 ps setup and +9.9 / +8.2 ps hold.

The same comparison as above on the trial itself, its global-route estimate
against its own extraction before the ECO (which is sign-off's), found the
slack moved by -0.7 ps at the median, -10.8 ps at the 0.1% tail and
-12.4 ps at worst at FF (8,130 endpoints under 60 ps), -9.0 ps at worst near
the margin (1,427 endpoints, of which 72 fell by more than 4 ps), and
-14.8 ps at worst at SS on an endpoint that the estimate put at +53.0 ps. No
endpoint ended under +4.5 ps, and the ECO needed 38 hold cells (release
1.1: 42).

``signoff run signoff/fcm_slice.toml --only timing`` on the finished slice
(the other groups were not run: main's RTL is newer than this netlist):

========== =================== ================== ======================================
Corner     Setup (func)        Hold (func)        Worst hold endpoint
========== =================== ================== ======================================
SS         +10.2 ps            +10.0 ps           ``upd_bytes[5]`` to ``s0_bytes[5]``
TT         +158.8 ps           +11.4 ps           the same
FF         +184.8 ps           +7.8 ps            output ``snap_data[76]``; registers
                                                  +10.0 ps (an SI pin)
========== =================== ================== ======================================

Shift mode reads the same hold slack. Clock slew was 37.6 ps at TT and
port skew 24.0 ps at SS (release 1.1: 32.4 and 26.2 ps); all 8 groups of
timing checks passed. The scan shift check (``make check-scan-slice``) passed
on the routed netlist. Release 1.1's slice had signed off at +9.1 ps setup
and +11.2 / +9.2 ps hold.

Open
~~~~

- The top was judged at its tree stage and global route only, on release
  1.1's slice views; it was not routed, so its hold ECO and sign-off on
  re-stitched chains are not known. Its global route left 1 congested gcell
  (capacity 13, usage 14, in station 2's part of the channel, on twelve
  nets, three of them clock nets), where release 1.1 had none.
- Setup at the top's global route fell from +30.6 to +11.5 ps, on the skid
  buffer's flop ``_1845_`` to ``rec_tdata[205]``: its clock arrived 10 ps
  later and its QN, now 2.3 fF with the next flop's SI (1.3 fF before),
  7 ps slower. The slice's global-route setup was +3.0 and -0.7 ps in the
  two trials (release 1.1: +10.9 ps), on paths where the repair chose
  otherwise (``s0_meter[1]`` left on RVT, where release 1.1 had swapped it
  to LVT; ``clear_busy``'s buffer tree into an SRAM's write data); the ECO
  restored it.
- Hold at FF in the routed slice alone is now +7.8 ps at an output and
  +10.0 ps at the registers (+9.2 ps in release 1.1). Flat timing with the
  top was not run.
- The next release rebuild, on main's RTL with the gated macro clocks, will
  give the figures that close review row R11.
