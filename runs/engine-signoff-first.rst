.. _engine-signoff-first:

Engine, first sign-off
----------------------

The routed top of the record Engine route (12 detailed passes, 23 markers,
built on the earlier clock tree) ran through the whole sign-off command in
both modes, with ``--record``, in 2,742 s on 8 cores. It fails 12 checks.

=========== ======== ================================================================
Check       Result   Figure or cause
=========== ======== ================================================================
structure   FAIL     20 constant outputs (reserved record bits 255 to 236) not listed
crossings   FAIL     415 crossings of the command handshake not listed
equiv, rtl  FAIL     ``u_slice0/scan_in[0]`` to ``[3]`` driven by top scan flops
rtl         error    11 registers undecided, with differences elsewhere
routing     FAIL     the 23 router markers, 5 of them shorts
lvs         FAIL     2 shorts, one a router short, one on M5 at (359.088, 1.080) um
drc         FAIL     M5 may not bend (22,943), M5 and M4 widths (7,489, 3,361), M4 spacing (38)
ir          FAIL     13.3% VDD, 20.7% VSS at the single node that stands for a slice
slack       FAIL     setup -378.7 ps at SS (497 endpoints), hold -164 ps (891 at FF)
clocks      FAIL     port skew 132.6 ps against 58.8 ps, clock-pin slew 183 ps at TT against 60 ps
electrical  FAIL     634 pins over the 0.32 ns slew limit at SS
levels      FAIL     the slice's own run fails
=========== ======== ================================================================

Seventeen checks pass, among them bench, coverage, mutants, gatesim,
placement, grid, power (681.8 mW), parasitics, corners, sdc, constrained,
exceptions and goals.

The structure and crossings failures were gaps in the configuration. The
reserved record bits are now listed as constant outputs, and the command
handshake as two-flop synchronizers for the request, the acknowledge and
the scan enable, with the command and response words as data qualified by
them. A run of only those two checks on the same layout then passes both::

    PASS  structure    7 of 7 items passed, 44 s
    PASS  crossings    6 of 6 items passed, 66 s

The four slice inputs differed because the top's scan flops were stitched
into chains 0 to 3 ahead of the first slice, while the RTL joins
``scan_in[3:0]`` to it directly. The stitching now threads the top flops
after the last slice (``u_slice4``), so that every slice input keeps its
RTL driver and only ``scan_out`` changes.

Most DRC markers came from the GDS merge. pdngen names a via by its cut
array alone, and the slice's GDS holds ``VIA45_1_2_58_58`` with a 0.312 um
M5 pad where the top's has 0.120 um, so KLayout added the slice's pad to
each of the top's 8,861 via stacks on its 0.12 um M5 straps. The pad sticks
out 0.096 um each side (M5 width an even multiple of 24 nm) and forms a T
with the strap (M5 may not bend). The stream now renames the top's vias
before the merge. On 9 windows of 6 x 6 um the M5 markers fell from about
160 and 50 a window to 0, with no rule gaining any, and a run of only lvs
on the restreamed GDS no longer finds the VDD to VSS short at (359.088,
1.080) um, which was one of those pads. Its 3 remaining shorts lie at the
router's short markers. A run of only drc on the restreamed GDS (2,371 s)
then found no M5 marker; the M4 markers below and the 4 M4 bend markers at
the router's shorts remain. The M4 width and
spacing markers lie on the rails and pins of the register-file black box
inside each slice. The command leaves such markers out where the macro is
placed in the design it checks, as in the slice's own run, but not inside a
hardened block, so they stand as a tool row in the pending list.

The timing, clock and electrical failures come from the clock tree. The
builder grew one tree from the west port, and leaves at the east end hung
behind a branch 500 um to the west, so the registers spread from 736 to
1,106 ps. The tree is now built in three parts. A trunk runs from the port
to the middle of the channel and splits into halves, quarters and eight
taps at equal wire length, each register hangs on the nearest tap, and the
builder grows a tree under each tap with its clock gates. Delay buffers
then level the taps and the slices' pins against the latest of them. The
slices' feeds leave from the halves, so each slice shares the trunk and the
first split with the registers that talk to it. On the same placement:

=============================== ================= ================
Figure, SS unless named         One builder tree  Tapped tree
=============================== ================= ================
Registers, min to max           736 to 1,106 ps   725 to 919 ps
Registers, p10 to p90           895 to 979 ps     876 to 911 ps
Setup after the tree stage      -317.9 ps (22)    -69.5 ps (5)
Hold after the tree stage, FF   -196.1 ps         -4.8 ps
Global route, after repair      not taken         -66.0 ps setup, -14.5 ps hold at FF
Overflow after repair           3,645             1,205
=============================== ================= ================

Repair after global routing no longer crowds the stations: it added 297
cells and left 1,205 congested gcells, against 1,350 before it. Of those,
576 are six nets that cross a north slice on M7 through gcells of zero
capacity under the M7 supply straps (``scan_in`` and two others), which
the detailed router can step round. The rest lie along the channel beside
the second and third columns.

Still open on the tapped tree at global route (-66.0 ps, 77 endpoints): the
paths that cross the die in one cycle. Stations 3 and 7 at the east end of
the channel reach the command core at the west end (-66.0 ps), a record
builder register reaches stations 4 and 5, 600 um to the west, through long-wire
buffers and the stations' logic (-42.4 ps), and the skid buffer's clock gate,
clocked about 120 ps before the registers, takes its enable from
``rec_tready`` (-44.5 ps). The record builder's registers in the east end are
driven by one buffer over the strip's height, with 89 ps of clock slew at SS
on placement estimates (57 pins over 60 ps at SS; sign-off's 60 ps bound is
at TT and was not measured on this tree).

The IR figure is a limit of the solver. It takes each slice as one node on
M1 at the centroid of its supply pins and injects the slice's whole current
there, so the drop concentrates at that node and the edge rows beside it
(8.3% and 13.8% at top cells there). The project's own check stands in
(``make check-ir-engine``). It writes each net's grid with
``write_pg_spice``, replaces the slice's one current source by the same
120.9 mA spread over the 165 to 187 grid nodes on its M6 pins, and solves
the network by conjugate gradient. On the same deck with the slice left at
one node it reads 89.55 mV where the command read 89.6 mV. With the current
spread the routed top still fails, so the grid itself falls short:

========= ================= ============================================
Net       Worst drop        Where
========= ================= ============================================
VDD       32.2 mV (4.60%)   a top cell's rail in the east end's top row
VSS       82.1 mV (11.73%)  a south slice's M6 strap (south slices 78.5 to 82.1 mV, north 32.6 to 35.0 mV)
========= ================= ============================================

Its own test feeds the grid from one bump point in ten and must read a
larger drop and fail (26.4% and 38.4%).

M8 and M9 read about 0.35 ohm a square, and each rail covered 7.4% of M8
and 3.7% of M9, so the straps themselves were the resistance. The grid was
rebuilt on copies of the routed top's database (supply nets only, signal
wiring left as it was, so this judges the grid and is no layout), with bump
points on the 43.2 um grid as before, and the own check run on each:

======================================== ======== ======== =================
Grid                                     VDD      VSS      Worst slice pins
======================================== ======== ======== =================
As routed, rebuilt (control)             4.60%    11.73%   11.73% (VSS)
M8 and M9 1.6 um at 5.4 um pitch         2.69%    2.41%    2.12% (VSS)
and M7 at 5.4 um pitch                   2.62%    2.37%    1.73% (VSS)
and M5 at 5.4 um pitch                   1.78%    1.85%    1.73% (VSS)
======================================== ======== ======== =================

Once the slices were fed, the worst nodes were the M1 rails of the output
buffers in the north-east and south-east corners, 12 mV below the M6 above
them with 0.9 mA of load, halfway between M5 straps 10.8 um apart. The flow
now builds the last grid of the table. On the tapped tree's placement it
costs routing room: the M2 to M5 via stacks under twice as many M5 straps
take M3 and M4 tracks, and global routing after repair leaves 1,511
congested gcells against 1,205 (721 against 498 along the channel), with
setup at -104.4 ps on 8 endpoints (TNS -236.4 ps, against -1,393.1 ps) and
hold at -21.6 ps at FF. The layout routed in detail below still has the
earlier grid, and ``signoff/fcm_engine.sources.toml`` still holds its bump
points; the sign-off target regenerates them from the final layout.

Flat timing on the same layout (``checks/flat_timing.sh``, both netlists and
the signed-off parasitics) fails in every context:

=========== ============ ============ ============
Context     Setup, SS    Hold, SS     Hold, FF
=========== ============ ============ ============
u_slice0    -25.3        -27.8        -42.0
u_slice1    -25.3        -28.2        -42.7
u_slice2    -25.3        +47.5        -16.5
u_slice3    -25.3        -4.2         -24.9
u_slice4    -25.3        -31.2        -47.3
u_slice5    -25.3        +34.6        -20.8
u_slice6    -25.3        +21.8        -29.7
u_slice7    -25.3        +2.7         -70.8
top         -432.1       -160.8       -162.8
=========== ============ ============ ============

The slices' setup figure is their own -25.3 ps. Their hold misses are on
paths from top registers into the slices, clocked by the earlier tree.

The tapped tree's layout (earlier grid, repair after global routing on) went
on to detailed routing with 8 threads and a cap of 20 passes. Markers after
each pass: 31,217, 12,027, 9,480, 3,641, 2,296, 1,695, 1,226, 958, 715,
499, 179, 98, 61, 44, 43, 43 and 14, against 28,805 to 23 over 12 passes on
the earlier tree. The run had not finished its eighteenth pass when this
pass of work ended, so that layout has no routed timing, GDS or sign-off yet.
