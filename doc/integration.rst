Integration notes
=================

The slice (``fcm_slice``) is hardened once and placed eight times in the
engine (``fcm_engine``) as ``u_slice0`` to ``u_slice7``. It has one layout,
one abstract and one constraint set, so every instance must see the same
surroundings at its boundary. The ports are listed in the interface
description (Interface, Slice ports), and the floorplan and clocking in the
specification (Floorplan, Clocks and modes).

The design is not signed off. In release 1.2.1 (commit 457c769, record
Release 1.2.1) the slice passes its own sign-off with 28 checks at 42.6 mW.
The routed top passes 27 of its checks, with setup +18.4 ps at SS, hold
+39.2 ps at SS and +5.2 ps at FF, no pin over the slew or clock slew limits
and no router marker. Its two open checks, ir and drc, are rows where the
sign-off command cannot judge a hardened block (its IR solver takes each
slice as one node, its DRC marks the register-file black box inside the
slices), and the project's own IR check stands in. Every own check passes,
flat timing across both levels in all eight contexts included (README,
Status). The figures below say which run made them.

Placing the slice
-----------------

The slice abstract is 164.16 by 82.08 um, class ``BLOCK``, with
``SYMMETRY X Y``. Place it as follows.

=============== ============= ===================================================
Instances       Orientation   Row
=============== ============= ===================================================
``u_slice0..3`` R0            north row, west to east
``u_slice4..7`` MX            south row, west to east, flipped about the x axis
=============== ============= ===================================================

Both rows then face the center channel with their pin edge. Place every
slice at x on a multiple of 0.432 um and y on a multiple of 8.64 um. The
slice is 19 times 4.32 um high, an odd multiple, so a flipped copy keeps its
M6 tracks (64 nm pitch) and its rows (270 nm) on the top's grid. The gap
between a south slice and the north slice above it is therefore 4.32 um plus
a multiple of 8.64 um. In the routed top the die is 723.6 by 203.04 um, with
a west end of 21.6 um, an east end of 10.368 um, plain channels of
11.664 um, a center channel of 21.6 um and edge margins of 8.64 um
(specification, Floorplan). The finish stage of the top fails on a slice that is off this
grid, outside the core or overlapping another.

Every signal pin is on M5 along the slice's south edge, which is the edge
that faces the center channel in both orientations. Each slice port is
driven or captured by a register of its station, which is fenced into the
half of the center channel next to the slice, across the slice's full width.
Every slice therefore sees the same short wires to its station.

The abstract obstructs M1 to M5 over the whole slice and M6 over its
northern two thirds only. The south third (27.36 um, 427 M6 tracks) is the
M6 band, and it belongs to the top.

======= ============================================ ============================================
Layer   Over the band (south third)                  Over the northern two thirds
======= ============================================ ============================================
M1-M5   slice only                                   slice only
M6      top's east-west signal buses                 slice supply pins and wiring
M7      top's signals and supply straps              top's signals and supply straps
M8-M9   top's supply mesh                            top's supply mesh
======= ============================================ ============================================

In the band the top may run signal wires east and west on M6, for the buses
that feed the stations along a row. They must use at most 60% of the band's
427 tracks. The specification (Budgets) counts 247 signals per row, 58% of
the tracks. The top must put no supply on M6 over the band (its power grid
stage blocks the band while the grid is built), and nothing on M1 to M5 over
the slice, where the slice's own wiring and M5 supply straps run.

Power
-----

The slice's supply pins are its M6 straps, 0.288 um wide at a pitch of
5.12 um for each VDD and VSS pair. They run east and west across the slice's
full width in its northern two thirds. Inside the slice, M5 straps (0.312 um
wide, 4.32 um pitch) carry the supply from them through the band to the
rows below.

The top's power grid, as the flow builds it now, is listed below (record
Engine power grid). The routed tops of releases 1.0 and 1.1 were built on this grid.

======= =============== =============== ====================================================================================
Layer   Width           Pitch per rail  Use
======= =============== =============== ====================================================================================
M5      0.12 um         10.8 um         the top's own rows, stopped at the slices, 5.4 um east of the last slice column
M6      0.288 um        10.8 um         the top's own rows, stopped at the slices, one more pair where a strip's edge is over 5.4 um from one
M7      0.544 um        10.8 um         across everything, via arrays onto the slices' M6 straps
M8      1.6 um          5.4 um          mesh, 30% of the layer for each rail, symmetric about the channel
M9      1.6 um          5.4 um          mesh, 30% of the layer for each rail
======= =============== =============== ====================================================================================

Every M8 strap lies a multiple of 2.7 um from the channel's centre line, so
the flipped row meets the same mesh as the north row (record Engine power
grid). Every crossing of an M7 strap and a slice strap has a V6 via array
with a cut pitch of 0.078 um, wider than the generator's default, so that the
arrays meet the V6 spacing rule. Power bumps stand on a 43.2 um grid for each
rail, each over the M9 strap of its rail nearest the grid column. A bump
feeds its strap over a 16 um pad, taken as three points 8 um apart along the
strap. ``make signoff/fcm_engine.sources.toml`` writes these points from the
built grid for the IR-drop checks.

The specification's static IR-drop limit of 3% per rail is shared between
the levels, because their drops add. The slice has 1.0%, measured from its
M6 pins to its cells and macros. The top has 2.0%, measured from the bumps to
its own cells and to the slices' pins. Every SRAM macro draws the power
that its Liberty gives on the workload plus the specification's 1.5 mW
estimate (record Power baseline).

======================== ==================================== ======= ==============================
Run                      Worst drop                           Limit   Record
======================== ==================================== ======= ==============================
Slice, routed, sign-off  0.54% (3.80 mV), the worse rail      1.0%    Release 1.2
Top, routed, own check   VDD 0.95% (6.67 mV),                 2.0%    Release 1.2
                         VSS 0.85% (5.96 mV)
======================== ==================================== ======= ==============================

The top's own check (``make check-ir-engine``) spreads each slice's current,
42.60 mW from the slice's sign-off report, over the 176 to 187 grid nodes on
its M6 pins. On release 1.2 it passes. The worst drops at the slices' pins
are on the south slices' VSS pins, 5.27 to 5.56 mV (``u_slice4`` worst),
against 3.36 to 3.59 mV on the north slices' VSS and 2.12 to 3.29 mV on the
VDD pins of both rows. The worst of the top's own cells read 6.67 mV on VDD
(a wire-station register, ``u_wire_station_12_north``) and 5.96 mV on VSS
(a slew repair buffer). Added to the slice's worst (0.54%), the two levels
use at most 1.49% of the 3%. The sign-off command's own figure for the top
(3.51% and 4.15%) comes from a solver that takes each slice as one node,
and it stands in the pending list as a limit of the tool.

Clock
-----

The slice has one clock, ``core_clk`` on ``clk``, with a tree of its own.
On the closed slice its registers see a skew of 34.7 ps at FF (README,
Targets and results, from ``make check-clock-slice``). Their arrival range
at SS on this slice is not in a run record.

The timing model gives the earliest and latest clock arrival at the slice's
registers as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``clk``. Their midpoint is not the registers' mean: the slice's tree reaches
most registers early in that range. The view stage therefore writes the
mean latency at the slice's registers beside each model, in
``fcm_slice_CORNER.latency``, from the same session, and that mean is the
slice's insertion delay. The top must feed every slice's ``clk`` pin earlier
than the mean arrival at its own registers by that delay, so that the
slice's registers and the top's registers see the clock together, and the
mean over all the engine's registers, which is what an integrator balances
against, equals the mean over the top's own. The top's flow reads the delay
with ``slice_insertion`` in ``flow/top/setup.tcl``, fails on a missing or
unparsed latency file, on a latency outside the model's arcs and on a model
that was written with an ideal clock. The top's clock tree stage prints the
figure on its ``cts: slice model at`` lines, and ``make check-clock-engine``
on its ``clock: slice model at`` lines. The view stage of the slice closed to
version 2 (record Slice on version 2 of the port budgets) gives the
following.

======= ======================= =========================== ===============
Corner  Clock tree arcs         Midpoint (not used)         Register mean
======= ======================= =========================== ===============
SS      263.4 to 368.1 ps       315.8 ps                    292.3 ps
TT      185.6 to 270.2 ps       227.9 ps                    207.1 ps
FF      141.6 to 212.5 ps       177.0 ps                    157.9 ps
======= ======================= =========================== ===============

Tops built before commit 9bf77b4 balanced the slices to the midpoint, which
lay 23.5 ps after the mean at SS. On the top of record Engine, rebuilt on
the slice of version 2 the mean over all the engine's registers then stood
17.5 ps before the top's own at SS (10.8 ps at FF; the slices' registers
21.9 ps before the top's at SS on average), measured in the flat session of
``make check-flat-timing``; that session then took the port budgets' reference
among all registers and sign-off among the top's own, and the top's ports
missed in flat timing by about that much (record Flat timing at the top's
ports). The flat check now reads the sign-off reference from the standalone
SDC (see Hand-off views).

The top of release 1.1 (record Release 1.1) was built at commit 0c1c034,
with the slices balanced by the register mean and the far-sink buffers of
the tree stage fed one level higher (commit 37e39b2). Release 1.2's top
(record Release 1.2) was built in the same way on the gated slice.

``make check-clock-engine`` holds the arrival at each instance to the
top. For every slice and corner it adds the arrival at the ``clk`` pin to
the slice's register mean latency and compares the sum with the mean
arrival at the top's registers. The bound is 35 ps. It also bounds the
top's own register skew to a tenth of the period (117.6 ps). The check
prints one line for each instance, and on release 1.2 it passes. The
figures below are functional mode's.

============================================= ======================= ======================= =============================
Figure                                        SS                      FF                      Record
============================================= ======================= ======================= =============================
Slices' ``clk`` pins                          638.4 to 670.2 ps       385.4 to 402.0 ps       own check, release 1.2
Slices from the top's register mean           -2.1 to +29.8 ps        +4.3 to +20.8 ps        own check, release 1.2
Top's ``core_clk`` registers                  864.6 to 952.4 ps,      506.4 to 554.5 ps,      own check, release 1.2
                                              mean 912.4 ps           mean 532.1 ps
Top's register skew                           87.8 ps                 48.1 ps                 own check, release 1.2
Worst slew in the top's tree                  138.6 ps                111.7 ps                own check, release 1.2
Worst slew at a register's clock pin          40.8 ps                 31.7 ps                 own check, release 1.2
============================================= ======================= ======================= =============================

Per instance at SS on release 1.2, ``u_slice5`` sees its clock earliest
(-2.1 ps from the top's mean) and ``u_slice1`` latest (+29.8 ps); the
other six stand at +8.0 to +19.5 ps. The tree stage's estimates had the
slices at -16.2 to +14.8 ps. On release 1.1 they stood at -2.9 to +23.0 ps
(tree stage -17.3 to +14.5 ps). On trial t15, before the far-sink buffers were fed one level higher,
the top's register skew was 142.8 ps at SS, over the bound; on the earlier
layout (t14h) the check, then reading the model's midpoint, put the slices
at -18.5 to +10.9 ps.

The routed top has the tapped tree. A trunk runs from the clock port to the
middle of the center channel and splits into halves, quarters and eight taps
at equal wire length. The east end has a ninth tap of its own at its middle
(record Engine, closure floorplan). Every register hangs on its nearest tap,
in clusters of at most 12 registers within 25 um, and the slices are fed
from the halves, so each slice shares the trunk and the first split with the
registers that talk to it. Delay buffers level the taps and the slices' pins
against the latest of them, and the tree's buffers are marked do-not-touch
so that timing repair keeps them.

Below each of the skid buffer's two entry gates, 236 registers stand in a
column along the whole east edge. The tree builder's clustering had left
the registers that fit no cluster in one leaf as tall as the die, with
154.3 ps of clock slew at TT. The tree stage now moves a buffer that drives
only registers to their middle, hangs a register that lies more than 20 um
from its buffer on the nearest buffer of the same tree, and gives the
registers still more than 35 um away a buffer of their own (record Engine,
rebuilt on the slice of version 2). On the layout of that record sign-off
reads a worst clock-pin slew of 45.8 ps at TT, against 60 ps, and a port
skew of 27.5 ps at SS, against 58.8 ps, over the top's 575 port registers.
Inside the slice, the port registers pass the bound of the slice's own
sign-off.

Port budgets
------------

The slice's constraint set holds the port budgets. Every input and output
delay counts from the mean clock arrival at the slice's registers, so the
budget is the time that the top may use between the station register and
the slice's boundary. Each port group (reset and ready, update and result,
command and response, snapshot stream, scan) has its own minimum and maximum
delay in each direction. Version 1 split the 1,176 ps period evenly before
the top existed. Version 2, taken once from flat timing of the routed top,
is in force in both modes; its figures are in the table at the end of this
section.

=========== ============ ============ ====================================================
Direction   Top's part   Slice's part Ports
=========== ============ ============ ====================================================
input       350 ps       826 ps       ``rst_n``, ``upd_*``, ``cmd_*``, ``scan_start``,
                                      ``snap_credit``, ``scan_en``, ``scan_in[*]``
output      350 ps       826 ps       ``slice_ready``, ``res_*``, ``rsp_*``, ``snap_*``,
                                      ``scan_out[*]``
=========== ============ ============ ====================================================

In version 1 the minimum delay is 0 on every port. The slice's constraints drive its
inputs from a ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF, so the
station's driver must be at least that strong and the wire and station input
at most that load. The timing models leave the port driving cell out,
because on ``clk`` it would be counted into every arc. In functional mode
``scan_en`` is held at 0. In shift mode it is free, with the scan group's
budget, and is timed at 10 ns to every SE pin and clock gate test enable.

Each input's setup and hold constraint in the timing model is a single
value, written at an ideal edge, while the first cell behind some inputs
slows with the edge it gets: behind ``scan_in[*]`` it is the slice's own
input hold cell, 23 ps slower at an 80 ps edge than at an ideal one at SS
and about 150 ps slower at 500 ps. The model therefore carries
``max_transition : 80.0`` (ps) on each of its 88 data inputs, ``clk`` and
the supply pins aside, and the top must bring every data input an edge of
at most 80 ps. The top's repair reads the limit from the model and buffers
a long wire into a pin, and sign-off's electrical check holds the pins to
it. Before the bound the top brought ``scan_in``, ``rst_n`` and ``scan_en``
edges of up to 562 ps that neither saw, and flat timing missed by 50.1 ps
behind ``u_slice0/scan_in[1]`` (record The edge at the slices' inputs).

The single rebudget from flat timing was made once, on the closure layouts
(record Engine, closure sign-off), with ``make rebudget``, which runs ``checks/rebudget.py`` on
the netlists and SPEF files of both views folders (``CHECK_SLICE_VIEWS`` and
``CHECK_ENGINE_VIEWS`` name others). The script times the slice alone with
its functional constraints, which must select version 1, and the engine flat
as ``checks/flat_timing.sh`` does, with setup at SS and hold at SS and FF.
For every slice port it searches the worst path through the port, in the
slice alone and through the port's pin on each of the eight instances. A
pin's own slack is not used, because with pessimism removal on it assumes
the largest removal that any path through the pin could get.

The version 2 delay of a port is the one at which the slice alone would show
the flat slack of its worst instance. For a maximum delay this is the version
1 delay plus the slice's own slack less the flat slack. For a minimum delay
it is the version 1 delay less the slice's own slack plus the flat slack. The
worst port of a group sets the group's figure, which is then rounded away
from the slice to a 5 ps step, a maximum up and a minimum down. Because the
figure comes from slack and not from arrival times alone, it takes in what
the slice cannot see by itself: the derates on the top's clock path to each
instance, the skew between a slice's clock pin and the station registers, and
the real station drivers.

The script then times the slice alone again with version 2 selected and fails
unless every port shows at most its flat slack in every instance and corner.
Only then does it write ``constraints/fcm_slice/budget_v2.tcl``, which both
mode files read beside version 1, and the table below, and print matching
``[[timing.port]]`` entries for ``signoff/fcm_slice.toml``. It fails on a
missing input, a loaded driver without parasitics, a port delay in the
constraints that it cannot read, a port group without a timed path in one of
the instances, and constraints that already select version 2.

Version 2 was put in force by changing the two selection lines
(``set input_budget`` and ``set output_budget``) in each mode's file and
entering the printed port entries in the sign-off configuration (commit
784ecbe); the slice was then closed to it (record Slice on version 2 of the
port budgets). Both files carry the reason for the choice beside the
selection. The scan chains
run from one slice straight into the next, so both ends of such a hop are the
slice's own. Because every instance is the same slice, a later change that
slows both the scan input and the scan output paths must be timed flat again.

.. Port budgets, version 2: the rebudget writes its table between these
   two markers and replaces nothing else.
.. rebudget-version-2-begin

Version 2 was written by ``checks/rebudget.py`` from flat timing of
``build/fcm_engine/views/fcm_engine.v`` with
``build/fcm_engine/views/fcm_engine_ff.spef`` and
``build/fcm_engine/views/fcm_engine_ss.spef`` and
``build/fcm_slice/views/fcm_slice.v`` with
``build/fcm_slice/views/fcm_slice_ff.spef`` and
``build/fcm_slice/views/fcm_slice_ss.spef``, at commit 460231b. Setup is timed
at SS and hold at SS and FF. Each context column gives the worst flat slack in
ps over the group's ports, for hold over both corners. V1 and V2 are the
delays of the two versions in ps. Alone is the slice's own slack with the
selected version at the port and corner that set version 2. Version 2 is the
selected delay plus that slack less the flat slack (for a min delay, less that
slack plus the flat slack), rounded away from the slice to 5 ps.

======== ========== === ====== ====== ====== ====== ====== ====== ====== ====== ====== ==== =========
Group    Delay      V1  slice0 slice1 slice2 slice3 slice4 slice5 slice6 slice7 Alone  V2   Set by
======== ========== === ====== ====== ====== ====== ====== ====== ====== ====== ====== ==== =========
reset    input max  350 +625.2 +438.9 +260.4 +488.7 +627.8 +410.2 +274.4 +481.7 +568.4 660  slice2
reset    input min  0   +128.1 +224.1 +323.3 +216.2 +131.2 +244.9 +318.7 +220.6 +25.0  100  slice0 FF
reset    output max 350 +772.3 +649.1 +678.0 +690.4 +769.0 +635.8 +745.4 +632.1 +531.1 250  slice7
reset    output min 0   +73.6  +135.2 +127.6 +107.8 +76.0  +120.5 +92.1  +137.2 +215.5 -35  slice0 SS
update   input max  350 +677.9 +678.6 +630.2 +650.9 +690.6 +665.8 +645.7 +618.1 +566.6 210  slice2
update   input min  0   +63.2  +58.6  +72.3  +67.9  +62.1  +57.5  +72.2  +68.3  +37.3  25   slice4 FF
update   output max 350 +694.3 +804.8 +848.7 +821.4 +692.9 +810.8 +834.1 +816.2 +586.4 235  slice0
update   output min 0   +90.4  +46.2  +28.2  +47.2  +102.0 +44.1  +36.6  +50.6  +180.5 -100 slice2 SS
command  input max  350 +670.1 +681.4 +631.7 +621.5 +657.4 +670.4 +644.2 +645.0 +570.2 300  slice3
command  input min  0   +60.9  +59.4  +70.2  +77.6  +60.2  +60.0  +70.4  +72.9  +26.3  35   slice4 FF
command  output max 350 +723.6 +729.2 +756.5 +683.3 +707.1 +729.5 +758.0 +688.6 +560.7 230  slice3
command  output min 0   +41.2  +33.1  +27.7  +44.3  +39.9  +30.8  +24.9  +39.7  +176.6 -95  slice6 SS
snapshot input max  350 +760.6 +611.1 +654.6 +636.3 +764.0 +696.1 +676.7 +734.5 +524.6 265  slice1
snapshot input min  0   +77.7  +102.8 +136.9 +95.3  +76.4  +105.6 +103.4 +90.1  +48.2  25   slice4 FF
snapshot output max 350 +643.8 +645.7 +628.8 +646.4 +620.3 +628.6 +636.1 +659.5 +617.2 350  slice4
snapshot output min 0   +6.4   -6.0   -9.0   +3.3   +6.5   -2.5   -10.8  +4.0   +161.5 -140 slice6 SS
scan     input max  350 +34.2  +467.2 +445.3 +375.0 +393.4 +435.1 +423.2 +567.8 +537.2 855  slice0
scan     input min  0   +135.4 +182.8 +207.2 +190.5 +193.2 +142.9 +184.8 +101.6 +35.3  65   slice7 FF
scan     output max 350 +467.2 +445.3 +375.0 +567.8 +667.0 +393.4 +435.1 +423.2 +599.0 480  slice2
scan     output min 0   +182.8 +207.2 +190.5 +101.6 +78.8  +193.2 +142.9 +184.8 +205.3 -40  slice4 SS
======== ========== === ====== ====== ====== ====== ====== ====== ====== ====== ====== ==== =========

``scan_en`` is held at a constant in functional mode, so it has no timed path
in the functional flat timing of either level and takes its group's budget.
Shift mode times it.

.. rebudget-version-2-end

Scan chains and resets
----------------------

The slice has four scan chains (``scan_in[3:0]`` to ``scan_out[3:0]``), all
on ``core_clk``, with ``scan_en`` on the scan flip-flops and on the test
enable of every clock gate. In shift mode the clock runs at 10 ns and
``scan_en`` is timed from its port like the scan inputs.

The top has five chains, with their pins on the north edge above the west
end. Chains 0 to 3 run from ``scan_in[i]`` through chain *i* of
``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``, ``u_slice7``,
``u_slice6``, ``u_slice5`` and ``u_slice4``, as the RTL joins them, so every
slice input keeps its RTL driver. After the last slice, ``u_slice4``, each
chain takes every fourth of the top's core-clock flip-flops, counted from
west to east. It loops east along the south half of the die and back west
along the north half, and ends beside its ``scan_out[i]`` pin above the west
end (record Engine, closure floorplan). Chain 4 holds the APB-domain
flip-flops. In shift mode ``test_mode`` is high, which also takes both reset
synchronizers out of the path. On the routed top, which has this stitching,
the equivalence check of record Engine, closure sign-off failed only on its
own pending row and found no difference, so the row is gone. Scan shift
through every chain and the four-state reset simulation pass on the routed
netlists of both levels (README, Targets and results).

The slice's ``rst_n`` is a synchronous reset, active low, timed as an
ordinary input under the budget above. The top asserts ``rst_n`` at its pin
asynchronously, releases it through a two-flop synchronizer and carries it to
every slice through the stations, so all eight slices leave reset in the same
cycle. After the release the slice clears its counters, meter state,
configuration and ages in 128 cycles and then raises ``slice_ready``. The
engine's ``req_ready`` stays low until every slice has done so. The minimum
reset lengths are given in the specification (Resets).

Spare cells
-----------

Both levels carry islands of spare cells so that a late change of function
can be made in the metal layers alone. Every island holds the same 19 cells,
all RVT:

.. list-table::
   :header-rows: 1

   * - Cells
     - Masters
     - Inputs tied
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1``
     - high
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1``
     - low
   * - ``inv_0``, ``inv_1``
     - ``INVx1``
     - low
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - high, low
   * - ``xor2``, ``xnor2``
     - ``XOR2x2``, ``XNOR2x2``
     - high
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2``
     - high, low
   * - ``buf``
     - ``BUFx4``
     - low
   * - ``nand3``, ``nor3``
     - ``NAND3x1``, ``NOR3x1``
     - high, low
   * - ``dff_0``, ``dff_1``
     - ``SDFHx1`` (D, SI and SE)
     - low
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - (drive the inputs above)

Cells are named ``u_spare_NN_<cell>`` and the tie nets ``spare_NN_hi`` and
``spare_NN_lo``. Spare outputs are unloaded. The gates, the ties and the tie
nets are dont_touch in the databases, so clear that on the cells and nets an
ECO takes. The spare flip-flops are not dont_touch. They are clock sinks on
leaf buffers of the built tree (report ``5_cts.spares.rpt`` of each level),
so an ECO flip-flop needs no change to the tree, and they are in no scan
chain (specification, Test). An island can give up to 15 gates and two
flip-flops, so a change of about 40 gates and four flip-flops in one region
draws on two or three neighbouring islands.

The slice has 25 islands at fixed places derived from its macro row: three
rows of six at x 14.0, 41.3, 68.5, 95.7, 122.9 and 150.1 um and y 8.4, 24.2
and 40.0 um under the macro pairs, and one in each of the seven channels
beside a pair at y 64.7 um (x 3.1, 27.6, 54.9, 82.1, 109.3, 136.5 and
161.1 um). Every placement site lies within 20 um of an island's center,
which the floorplan check holds on every placed slice. The top has 12
islands, each at the middle of the placed cells that it serves: the APB
block (its two flip-flops on ``apb_clk``, since an APB-side change can't take
a ``core_clk`` flip-flop without a crossing), the distributor and the result
merge in the west end, each of the eight stations in the center channel,
and the record builder in the east end.

The slice's macros tie their write-mask pins high through one ``TIEHIx1``
for each 16 pins along a macro's pin column, 48 in all (768 before release
1.3, one for each pin).

Hand-off views
--------------

``make views`` builds every view from the final databases of both levels.
From a clean checkout it runs the whole flow of the slice and then of the
top through their stage targets, so it takes hours. The slice's views go to
``build/fcm_slice/views`` and the top's to ``build/fcm_engine/views``.

At both levels an ECO stage (``6_3_eco``, targets ``slice-eco`` and
``top-eco``) comes between detailed routing and finish. The slice's ECO adds
and resizes cells and routes the changed nets again (record Slice closure),
and the slice's finish stage reads its database. The top's ECO swaps only
threshold flavours of the same footprint, checks that every net keeps its
wires and so changes no wire (record Engine, closure route); a second top
stage (``6_4_hold``, target ``top-hold``) then puts hold cells on the misses
left and repairs slew, routes the changed nets again, and the top's finish
stage reads its database (record Engine, rebuilt on the slice of version 2).
Both ECO stages route their changed nets in scratch sessions that hold
every other wire where it is (record ECO routing in scratch sessions). The
netlists and SPEF files of both levels therefore include the ECOs'
changes. The routing stages of both levels run on fourteen threads
(``ROUTE_THREADS`` sets fewer).

====================================== ========================================================== ============================================
Slice file                             Contents                                                   Written by
====================================== ========================================================== ============================================
``fcm_slice.gds``                      layout with the kit's cells, the SRAM cell empty as the    ``slice-gds`` (``flow/common/stream_gds.py``),
                                       kit ships it                                               copied by ``slice-final-views``
``fcm_slice.lef``                      abstract: size, symmetry X and Y, pins, supply pins,       ``slice-final-views``
                                       obstructions with the M6 band open                         (``flow/slice/8_views.tcl``)
``fcm_slice_ss.lib`` (tt, ff)          timing model of one corner, from the functional            ``slice-final-views``, one session
                                       constraints with the built clock tree, with an 80 ps       for each corner
                                       ``max_transition`` on each data input
``fcm_slice_ss.latency`` (tt, ff)      mean ``core_clk`` latency from ``clk`` to the slice's      ``slice-final-views``, in the session of
                                       registers, in ps, which the top's tree balances against    the corner's timing model
``fcm_slice.v``                        gate netlist without taps, fill and decap cells            ``slice-finish``, copied by ``slice-final-views``
``fcm_slice_ss.spef`` (tt, ff)         extracted parasitics of each corner                        ``slice-finish``, copied by ``slice-final-views``
``fcm_slice_func.sdc`` (shift)         constraint set of each mode, with its budget version       ``views-slice`` (``flow/views.mk``)
``budget_v2.tcl``                      port budgets, version 2, which both mode files read from   ``views-slice`` (``flow/views.mk``)
                                       their own folder
``standalone/fcm_slice_func_ss.sdc``   one mode's constraints resolved for one corner, which a    ``views-slice`` (``flow/standalone_sdc.tcl``),
(shift; tt, ff)                        timer reads with nothing installed (see below)             checked by ``checks/standalone_sdc.tcl``
====================================== ========================================================== ============================================

====================================== ========================================================== ============================================
Engine file                            Contents                                                   Written by
====================================== ========================================================== ============================================
``fcm_engine.gds``                     assembled layout with the eight slices merged              ``top-gds`` (``flow/top/stream_gds.py``),
                                                                                                  copied by ``views-engine``
``fcm_engine.v``                       gate netlist without taps and fill, slices as              ``top-finish``, copied by ``views-engine``
                                       ``fcm_slice`` instances
``fcm_engine_ss.spef`` (tt, ff)        the top's own extracted parasitics of each corner          ``views-engine`` (``flow/top/8_views.tcl``),
                                                                                                  one session for each corner
``fcm_engine_func.sdc`` (shift)        the top's constraints of each mode                         ``views-engine`` (``flow/views.mk``)
``standalone/fcm_engine_func_ss.sdc``  one mode's constraints resolved for one corner, which a    ``views-engine`` (``flow/standalone_sdc.tcl``),
(shift; tt, ff)                        timer reads with nothing installed (see below)             checked by ``checks/standalone_sdc.tcl``
====================================== ========================================================== ============================================

Each slice timing model is written in an OpenROAD session that has loaded
its own corner only. With several corners loaded, the fast model would take
the slow clock-to-output delays and hide hold misses at the top.

``write_timing_model`` measures with the derates set aside, and a timer
that reads the model derates the model's delay arcs but never its setup
and hold values. The view stage therefore measures every data input's
setup and hold again with the slice's derates (1.05 late, 0.95 early) in
force and writes those values into the model. The derated values are
larger by 5% of the slice's own clock and data paths behind the pin, up to
25.0 ps at SS. You must not apply a derate of your own to the model's
check arcs. Before this step the top read hold at ``u_slice4/upd_valid``
10.6 ps better than flat timing did (record Derates in the slice's timing
views).

The kit has one set of extraction rules, so each level's SPEF files hold
the same extraction under the name of each corner. The engine's SPEF holds
only the top's own wires. To time both levels flat, read both netlists, link
``fcm_engine``, read the engine's SPEF and then the slice's once for each
instance with ``-path u_sliceN``. ``checks/flat_timing.sh`` does this in
functional and in shift mode, with setup at SS and hold at SS and FF, and in
shift mode it also counts the endpoints timed from ``scan_en`` in each context
and fails if a context has none.

In a flat session, read the engine's standalone SDC of the corner
(``standalone/fcm_engine_func_ss.sdc`` at SS), not ``fcm_engine_func.sdc``.
The engine's inputs and outputs count from the register nearest the mean
clock arrival, which ``at_mean_arrival`` picks among the registers that the
session holds. In sign-off and in the standalone session those are the top's
own registers. In a flat session they include the slices' registers, whose
mean lies later, so the reference moves to a later register and every port
path of the top reads that much worse. The standalone file names the
sign-off register with ``-reference_pin``, and ``checks/flat_timing.sh``
reads the file of each mode for the final views (``TOP_SDC`` and
``TOP_SHIFT_SDC`` name other functional and shift files) and prints each
reference register with its clock arrival. The figures below are from
release 1.2.1 at SS, with the worst top path from ``rec_tready`` into
``u_skid_buffer``.

=============================== =========== ========= ============================================== ============ ============
Constraints in the flat session Registers   Mean      Reference register                             Late arrival ``rec_tready``
                                in the mean                                                          at reference setup slack
=============================== =========== ========= ============================================== ============ ============
``fcm_engine_func.sdc``         44,889      927.9 ps  ``u_station0/_3350_/CLK``                      985.7 ps     +4.9 ps
standalone SDC, as sign-off     8,865       913.5 ps  ``u_record_builder/u_south_buffer/_2449_/CLK`` 972.1 ps     +18.4 ps
=============================== =========== ========= ============================================== ============ ============

The sign-off session of release 1.2.1 chose the same register and read
+18.4 ps at ``rec_tready``.

The SDC files are copies of ``constraints/fcm_slice`` and
``constraints/fcm_engine``. Each slice file selects its own budget version,
and ``views-slice`` prints the version it found and fails on a file that
selects none. The files source the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, so a tool that reads them needs that command installed.

The standalone SDC files in each views folder's ``standalone/`` need
nothing installed: one file for each mode and corner
(``fcm_slice_func_ss.sdc`` to ``fcm_slice_shift_ff.sdc``, and the same six
for ``fcm_engine``), for a timer or an integrator's flow that has no
sign-off command. ``flow/standalone_sdc.tcl`` reads the level's final
database with the corner's Liberty and extraction as the sign-off command's
timing does, sources the mode's SDC above and writes what the timer then
holds with ``write_sdc``: the port budgets as numbers, the clocks
propagated, and each ``at_mean_arrival`` as the ``-reference_pin`` of the
register that it chose, the one nearest the mean clock arrival at that
corner (a different register at SS, TT and FF, hence a file for each
corner). A header names the source files, and a ``set_units`` line checks
that the reader works in ps and fF, as a session does that reads the kit's
Liberty first; the engine's files also name the register file's Liberty and
the slice's timing model of the corner. ``checks/standalone_sdc.tcl`` then
reads each new file into ``sta`` on the final netlist, with nothing from the
sign-off command, and the file joins the views only when it gives the
original's worst setup and hold slack, unconstrained endpoints and every
endpoint's and port's setup and hold slack to 0.01 ps. Use a file with the
Liberty and extraction of its own corner; a file is bound to the layout it
was written from, since its reference register is one of that layout's.

The engine's GDS step checks that the slice GDS merged into the top is the
slice's hand-off GDS and fails if they differ. The top's sign-off
(``signoff/fcm_engine.toml``) reads the slice's abstract, models and GDS
from ``build/fcm_slice/views``, and ``make check-flat-timing`` reads the
netlists and SPEF of both views folders. ``make signoff`` builds the views
before it runs those checks.

To write the top's views of a built layout somewhere else, name the folders
on the command line, for example
``make views-engine ENGINE_VIEWS=/tmp/engine_views VIEW_LOGS=/tmp/engine_views/logs``.
``SLICE_SDC_VIEWS`` moves the slice's SDC files in the same way, with their
standalone files, and ``ENGINE_SDC_VIEWS`` the engine's alone. The slice's
other views stay where its own flow writes them.

Estimates
---------

The SRAM macros have a typical-only Liberty view, which the constraints
derate by 10%, and every macro counts for power and IR drop with its
Liberty's power plus a 1.5 mW estimate. Every figure that rests on them is
an estimate.

=============================================== ========================================= ==============================
Figure                                          Value                                     Record
=============================================== ========================================= ==============================
Slice setup at SS                               +8.6 ps                                   Release 1.2.1
Slice hold at SS and FF                         +20.9 ps and +10.3 ps                     Release 1.2.1
Slice power, slice bench workload at TT         42.6 mW, the twelve macros 34.7 mW        Release 1.2.1
                                                (estimate 18.0 mW of it)
Slice IR drop                                   0.54% (3.80 mV)                           Release 1.2.1
Top power at TT                                 345.8 mW, the slices at 42.6 mW each,     Release 1.2.1
                                                the top's own cells 5.0 mW
Top IR drop, own check                          0.94% VDD, 0.85% VSS                      Release 1.2.1
Flat timing inside the slices                   +8.6 ps setup at SS, hold at FF down to   Release 1.2.1
                                                +7.6 ps (``u_slice4``)
=============================================== ========================================= ==============================

Every slice port is registered, so no arc of the slice's timing models
passes through a macro.

What was run
------------

``make -n views`` was run on a checkout and lists the whole chain of stages
of both levels before the view steps. The steps that ``flow/views.mk`` adds
were first run on the routed slice of record Slice, second pass and the
routed top of record Engine route, with their outputs in a scratch folder:
the slice's SDC copies, the engine's GDS and netlist copies, the three
extractions of the top, and the engine's SDC copies. Each SPEF of the top
equals the finish stage's own extraction except for its date line.
``checks/flat_timing.sh`` was run on those views at SS and FF. It read every
loaded driver's parasitics, and its table equals the one in record Engine,
first sign-off. Both checks in ``flow/views.mk`` were seen to fail, on a
slice SDC that selects no budget version and on a merged slice GDS that
differs from the hand-off one. The slice's own view steps wrote
``build/fcm_slice/views``, which that top read.

Release 1.1 (record Release 1.1) built every view above from a clean
checkout of commit 0c1c034, as release 1.0 had from 943e501: ``make
signoff`` wrote both views folders through ``make views``, and a second
``make views`` found nothing left to build. The top was built on the
slice's views of that run, its sign-off read them, and its flat timing read
the netlists and SPEF files of both folders.

Release 1.2.1 (record Release 1.2.1) built every view from a clean
checkout of commit 457c769, within the run of ``make signoff``, and all
twelve standalone SDC files timed as their originals at every endpoint and
port (functional mode: slice as in release 1.2, top +18.4 ps setup and
+39.2 / +5.2 ps hold at SS and FF, 0 unconstrained endpoints).

Release 1.2 (record Release 1.2) built every view through ``make signoff``
and ``make views`` at commit fbd73cc, the standalone SDC files included:
each of the twelve timed as its original to 0.01 ps at every endpoint and
port (functional mode: slice +8.6 ps setup and +20.9 / +10.3 ps hold at SS
and FF, top +25.9 ps and +39.1 / +5.9 ps), with the SLVT Liberty read and
no cell left without a view. The table below is release 1.1's.

The standalone SDC files came later than release 1.1 and were first written
from its databases and views: ``make views-slice-standalone
views-engine-standalone`` with ``SLICE_BUILD_DIR``, ``TOP_DIR`` and
``ENGINE_VIEWS`` naming release 1.1's build folder, ``SLICE_SDC_VIEWS``,
``ENGINE_SDC_VIEWS`` and ``VIEW_LOGS`` a scratch folder, and ``make -o`` on
the databases, netlists, SPEF files and slice models so that nothing of the
flow ran again (13 min 36 s on four threads). Each file's ``at_mean_arrival``
chose the register that sign-off's session of that corner had chosen, and
read into ``sta`` on the final netlist each gave the original's figures, to
0.01 ps at every endpoint and port:

======================= ============ ============ ============ ================================
File                    Worst setup  Worst hold   Unconstr.    Slacks compared, setup and hold
======================= ============ ============ ============ ================================
``fcm_slice_func_ss``   +9.1 ps      +11.2 ps     0            20,238 endpoint, 476 port
``fcm_slice_func_tt``   +140.7 ps    +12.9 ps     0            20,238 endpoint, 476 port
``fcm_slice_func_ff``   +166.9 ps    +9.2 ps      0            20,238 endpoint, 476 port
``fcm_slice_shift_ss``  +8,833.1 ps  +11.2 ps     0            20,238 endpoint, 476 port
``fcm_slice_shift_tt``  +8,964.7 ps  +12.9 ps     0            20,238 endpoint, 476 port
``fcm_slice_shift_ff``  +8,990.9 ps  +9.2 ps      0            20,238 endpoint, 476 port
``fcm_engine_func_ss``  +46.4 ps     +35.4 ps     0            38,105 endpoint, 894 port
``fcm_engine_func_tt``  +181.0 ps    +16.9 ps     0            38,105 endpoint, 894 port
``fcm_engine_func_ff``  +253.7 ps    +3.9 ps      0            38,105 endpoint, 894 port
``fcm_engine_shift_ss`` +6,144.3 ps  +35.4 ps     2            38,094 endpoint, 894 port
``fcm_engine_shift_tt`` +6,318.8 ps  +16.9 ps     2            38,094 endpoint, 894 port
``fcm_engine_shift_ff`` +6,433.4 ps  +3.9 ps      2            38,094 endpoint, 894 port
======================= ============ ============ ============ ================================

The functional figures at SS and FF equal sign-off's (slice +9.1 ps, +11.2
and +9.2 ps; top +46.4 ps, +35.4 and +3.9 ps). The check was seen to fail
on two changed copies: the engine's ``fcm_engine_func_ss.sdc`` with the
maximum input delay of ``rec_tready`` at 660 instead of 650 ps (worst setup
+36.4 ps against +46.4 ps, the port's and four endpoints' slacks), and the
slice's ``fcm_slice_func_ss.sdc`` with that of ``snap_credit`` at 270
instead of 265 ps, which moves no endpoint's worst slack and was caught by
the port's (+720.5 ps against +725.5 ps).
