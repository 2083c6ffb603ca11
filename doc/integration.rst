Integration notes
=================

The slice (``fcm_slice``) is hardened once and placed eight times in the
engine (``fcm_engine``). This note tells you how the top uses the slice's
hand-off views and what the top must provide around them. The ports, modes
and budgets themselves are in the specification (Levels and names, Clocks and
modes, Floorplan, Budgets) and in the interface description.

Hand-off views
--------------

``make slice-final-views`` writes the views from the finished slice into
``build/fcm_slice/views``.

==================================== ===================================================
File                                 Contents
==================================== ===================================================
``fcm_slice.lef``                    abstract: size, pins, supply pins and obstructions
``fcm_slice_ss.lib``                 timing model at SS (0.63 V, 100 C)
``fcm_slice_tt.lib``                 timing model at TT
``fcm_slice_ff.lib``                 timing model at FF
``fcm_slice.v``                      netlist without tap, fill and decap cells
``fcm_slice_ss.spef`` (tt, ff)       extracted parasitics, one per corner
``fcm_slice.gds``                    layout, streamed with the kit's layer map
==================================== ===================================================

Each timing model is written in an OpenROAD session that has loaded its own
corner only. With several corners loaded, the fast model picks up the slow
clock-to-output delays and hides hold misses at the top. The models come from
the functional constraints with a propagated clock and without the port
driving cell, which would otherwise be counted into every arc. The SRAM
macros inside the slice have a typical-only Liberty view, so every figure
that rests on them is an estimate.

The abstract allows the symmetries X and Y, so that the south row can be
flipped. Its M6 obstruction covers only the northern two thirds of the slice.
The south third (27.36 um) is open on M6 for the top's buses.

Placement
---------

Place the slices at x on a multiple of 0.432 um and y on a multiple of 8.64 um.
The north row (``u_slice0`` to ``u_slice3``) is placed R0 and the south row
(``u_slice4`` to ``u_slice7``) MX, so every slice's ports face the center
channel. Because the slice is an odd multiple of 4.32 um high, the flipped copy
keeps its rows and M6 tracks on the top's grid.

The engine's die is 723.6 by 194.4 um. The west end is 21.6 um wide, because
it holds the APB and ``test_mode`` pins on its north edge and the vertical
wires between them, the west-edge ports and the center channel. Over the
slices only M7 runs north and south. The east end is 10.368 um, the plain
channels 11.664 um and the center channel 12.96 um.

Each station is fenced into the half of the center channel next to its slice,
across the span of the slice's pins, so every slice sees the same short wires
to its station.

Clock
-----

A slice's registers must see the clock together with the top's registers. Its
``clk`` pin is therefore fed earlier than the mean arrival at the top's
registers by the slice's insertion delay. The top reads that delay from the
slice's timing model as the midpoint of the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` (``slice_insertion`` in
``flow/top/setup.tcl``).

The top builds the slices a clock tree of their own from the clock port:
repeaters to the middle of the row, one buffer for each half, one for each
column and one beside each slice's pin. A column's north and south slices
face each other across the channel, so all eight paths have the same stages.
When the slices still arrive after their target, a chain of buffers ahead of
the top's register tree moves the top's registers later. Delay buffers in
front of each slice's buffer then trim what is left. The buffers of both
trees are marked do-not-touch so that timing repair keeps them.

Power
-----

The slice's supply pins are its M6 straps (0.288 um wide, 5.12 um pitch for
each pair), which run east to west over its northern two thirds. M5 straps
(0.312 um wide, 4.32 um pitch) carry the supply from them through the band to
the rows below.

The top joins the slices through its M7 straps (0.544 um wide, 5.4 um
pitch), with a via array at every crossing of an M7 strap and a slice strap.
The cut pitch of those arrays is 0.078 um, wider than the generator's default,
to meet the V6 spacing rule. Above M7 the top carries a mesh of M8 and M9
straps, each 1.6 um wide at a 5.4 um pitch for each rail, so that each rail
covers 30% of both layers. The top's own rows take M5 and M6 straps at 5.4
um and 10.8 um pitch.

Power bumps stand on a 43.2 um grid for each rail, over the M9 strap of that
rail nearest each grid column. Each bump feeds its strap over a 16 um pad, taken as three source points
8 um apart along the strap. The static IR-drop limit of 3% is shared out as
1.0% inside the slice, measured from its M6 pins, and 2.0% in the top,
measured from the bumps to the cells and the slices' pins.

Signals
-------

Every slice input comes from a station register and every output goes to
one. The slice buffers every port at its edge. The top's signals along one
row run east and west on M6 over the south third of the slices, at most 60%
of the band's 427 tracks, and on M7 above.

The slice's constraint set holds the port budgets. The first version gives
the top 350 ps on each side of the 1,176 ps period. The version after the
single rebudget from flat timing stands beside it in
``constraints/fcm_slice/func.sdc``.
