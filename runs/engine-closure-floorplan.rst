.. _engine-closure-floorplan:

Engine, closure floorplan
-------------------------

The tapped clock tree on the denser supply grid ended global routing with
1,511 congested gcells (run record Engine, first sign-off). These trials
took the same synthesized netlist, before the wire-station change, from the
floorplan to global routing with four threads, one change at a time, to find
what filled the channel and what crossed the slices.

The congestion report put 721 of the overflow in the center channel's
horizontal tracks beside the second and third columns, 562 in the M6 bands
of slices 1, 2, 5 and 6 next to it, and 480 in vertical M7 gcells over
slice 0. Counted by cell area, the stations filled 39 to 44% of each
column's stretch of the 12.96 um channel, the second and third columns at
the top of that range, and every bus from the west and east ends passes
them there on its way to the far stations. The channel is short of tracks
where the stations' own wiring and the buses meet. The center channel is
now 21.6 um wide, the next width that the grid rule allows (4.32 um plus a
multiple of 8.64 um), and the die 723.6 by 203.04 um.

The vertical overflow over slice 0 came from the four ``scan_in`` ports,
which the pin placer had spread along the north edge above slice 0. Their
input buffers stood at the edge, so each net crossed the slice on M7 to its
pin at the slice's channel edge, through gcells that the M7 supply straps
leave with no capacity::

    net440: input441/Y(164592 193050) u_slice0/scan_in[3](21600 103680)

The scan pins now stand above the west end with the APB pins. The next
trial showed one such net left, ``scan_out[3]``, whose chain ended on a skid
buffer flop in the east end, 700 um from its pin, and whose long-wire
buffers crossed slice 1 (95 gcells). The top's flops were shared among the
four chains by column, so the eastern chains ended far from the pins. Each
chain now takes every fourth flop from west to east and runs in a loop,
east along the south half of the die and back west along the north half,
so that it ends next to its pin. The same net had failed the functional
output budget at -55.0 ps.

The east end's registers get a clock tap of their own (the ninth), and the
tree builder's clusters are 12 registers within 25 um instead of 20 within
40 um. The clock-pin slews below are at SS on placement estimates after the
tree stage.

========================================= ============ ============ ============ ============
Figure at global route                    Before (t5)  Channel (t6) Chains (t7)  Clusters
========================================= ============ ============ ============ ============
Center channel                            12.96 um     21.6 um      21.6 um      21.6 um
Overflow, all layers                      2,228        96           0            n/a
Congested gcells after repair             1,511        95           0            n/a
Global route time                         415 s        7 s          11 s         n/a
Setup WNS at SS                           -104.4 ps    -75.1 ps     -94.1 ps     n/a
Hold WNS at FF                            -21.6 ps     +4.7 ps      +3.8 ps      n/a
Channel utilization (cells)               39 to 44%    23.8%        23.5%        n/a
Clock pins over 60 ps at SS (estimates)   57           n/a          19           2
Worst clock-pin slew at SS                89 ps        n/a          76.3 ps      67.2 ps
========================================= ============ ============ ============ ============

The setup misses left at global route are the paths that cross the die in
one cycle, which the wire-station change addresses: ``rec_tready`` to the
skid buffer's clock gates (-94.1 ps) and stations 3 and 7 to the command
core (-43.8 ps). The two clock pins still over 60 ps are skid buffer
registers behind a clock gate, which that change also rebuilds. Hold repair
at the tree stage took 2,942 buffers, 2,830 of them chain heads, and 2,700
of those feed a scan input. Not run on these trials: detailed routing,
extraction, the IR check and sign-off.

The wire-station netlist (RTL up to the skid buffer's select change) went
the same way on this floorplan, with each wire station fenced where the
plain channel between its two columns meets its row's half of the center
channel. The paths that crossed the die in one cycle were gone at global
routing, and two new faults showed.

The record stream's outputs missed the 650 ps output budget by 131.5 ps
(232 endpoints). The skid buffer chose the record on show through an
exclusive OR of its registered ready and two other registers, and that
select fanned out to 237 multiplexers. The head and the fill level are now
registered at the edge that moves a record (specification, RTL freeze).
The same outputs still missed by 59.6 ps at placement, with the multiplexers
up to 180 um from their pins: the pins were placed at the floorplan, before
any cell, and global placement ignored them (``-skip_io``). Placement now
places the pins again, inside the same edge regions, after a first global
placement, and then places the cells once more with the pins.

Three long-wire buffers of a command bus hung 60 nm over the north edge of
slice 6. The flow moved only cells centered on a slice, so these stayed
outside the station fence beside them, and the detailed placer carried them
85 um to the die's south edge. Every cell that overlaps a slice is now moved
off it, to the nearest edge. The tree stage's hold repair also ran out of its
allowance of 10% of the cells (RSZ-0060) once the wire stations had added
1,900 flops, and may now take 20%.

======================================== ============ ============ ============
Figure                                   Wire (t9)    Select (t10) Pins (t11)
======================================== ============ ============ ============
Placement WNS at SS                      -199.8 ps    -59.6 ps     +7.2 ps
Tree stage WNS at SS, after repair       -218.9 ps    -130.8 ps    -14.7 ps
Hold buffers at the tree stage           3,700 (cap)  3,727 (cap)  4,714
Congested gcells after global routing    398          10,924       95
Setup WNS at SS at global route          -131.5 ps    n/a          +4.6 ps
Hold WNS at FF at global route           +0.7 ps      n/a          +3.6 ps
East end utilization at global route     60.0%        n/a          59.7%
======================================== ============ ============ ============

The 95 congested gcells at t11 are one net of wire station 2/3 in the north
row, whose long-wire buffer stands in the north margin above slice 3, so the
net crosses the slice on M7 under the supply straps. It was left to the
detailed router.
