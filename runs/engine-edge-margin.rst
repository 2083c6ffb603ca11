.. _engine-edge-margin:

Port buffers and the edge margins
---------------------------------

Release 1.0's global route left 480 congested gcells (record Release 1.0),
96 on each of five nets that cross a north slice from the edge margin to
the center channel on M7, through gcells where FastRoute found no vertical
M7 track left (capacity 0, usage 1)::

    violation type: Vertical congestion
        srcs: net:net2652
        comment: capacity:0 usage:1 overflow:1
        bbox = (125.9700, 140.2200) - (126.5400, 140.7900) on Layer -

The nets
~~~~~~~~

A trace of each net's cells on release 1.0's placed and globally routed
databases (``4_place.odb``, ``6_1_global.odb``; OpenROAD sessions outside the
repository):

=========================================== ======================= ======================= ========================
Net                                         Driver at (um)          Load at (um)            Crosses
=========================================== ======================= ======================= ========================
``net2652/4/6/8`` (``scan_in[3:0]``)        wire buffer (65, 197)   wire buffer (141, 107)  slice 0, north to south
``u_wire_station_23_north/net2564``         wire buffer (655, 197)  wire buffer (599, 110)  slice 3, north to south
=========================================== ======================= ======================= ========================

Each chain is ``repair_design``'s long-wire buffering at placement.
``scan_in[0]`` runs from its port on the north edge above the west end,
(21.0, 203.0), to ``u_slice0/scan_in[0]`` on the slice's channel edge at
(164.4, 112.3); the wire station net from the record builder's
``pass_done`` in the north of the east end, (716.7, 187.7), to station 2/3
in the channel. The repair puts its buffers on the straight line between
the pins, which lies over the slice, and the flow's ``move_off_slices``
then moved each buffer to the nearest edge of the slice: those in the
slice's north half went to the edge margin (y 194.4 to 203.0), those in
its south half to the channel. The net between two such buffers has one
end on each side of the slice.

A second fault showed in the same database: the 64 ``req_data`` input
buffers stood at (22, 5), 85 um south of their ports on the west edge
(y 87 to 95), and 303 output and 120 input buffers in all lay in the
edge margins past the ends' corners. ``buffer_ports`` puts each buffer on
its port, which is outside the core; ``join_fences`` took only cells
inside a region into it, so these stayed in no group, and the detailed
placer, which keeps a cell without a group out of every region, carried
them out of the west and east ends to the first free sites beyond
(placement's legalisation: 115 um largest move, HPWL +15%).

The fix
~~~~~~~

Commit 0c1c034, in ``flow/top/setup.tcl``:

- ``join_fences`` first brings every cell that lies outside the core to
  the nearest point inside it, so that the port buffers join the end
  region beside their ports.
- ``move_off_slices`` no longer moves a cell to the slice edge that faces
  the die's boundary. A cell goes to the channel edge or to the side (the
  plain channel or an end), whichever is nearest, and a net whose pins are
  all outside the slices then joins them without crossing one.

Trial t19
~~~~~~~~~

Trial t19 took release 1.0's global placement (``4_1_global.odb``, which
the change does not touch) through placement, the clock tree and global
route with the fix, on release 1.0's slice views:

====================================== ================ ================
Figure                                 Release 1.0      t19
====================================== ================ ================
placement legalisation, largest move   115.0 um         7.2 um
placement legalisation, HPWL change    +15%             +3%
setup at placement (estimates)         +7.2 ps          +22.6 ps
clock tree: setup / hold SS / hold FF  -17.8 / +33.6 /  -19.1 / +42.2 /
                                       +13.1 ps         +13.1 ps
clock tree: hold buffers               4,486            4,922
global route: congested gcells         480              0
global route: M7 demand (gcells)       6,310            1,320
global route: total demand (gcells)    843,644          768,124
after repair: setup                    -5.7 ps          +30.6 ps
after repair: hold SS / FF             +23.0 / +11.6 ps +42.9 / +12.2 ps
cells after global route               42,850           43,275
====================================== ================ ================

The ``scan_in`` chains now run down the west end: the long-wire buffers
stand at (18.3, 175 to 176), beside slice 0 instead of above it, and the
next ones in the channel. The input buffers stand at their ports
(``req_data`` at x 1.2 to 1.9 um, y within 2 um of the port). Two nets
(``beat_second[3]``, ``beat_data[22]``) still use M7 over a slice for 72
and 52 um, in gcells with capacity to spare.

The tree stage's hold repair added 436 more buffers than release 1.0's
(worst hold before repair -95.5 ps at SS against -23.6 ps). Walking each
hold cell back to the first cell that is not a hold cell (an OpenROAD
session on both ``5_cts.odb``, outside the repository): release 1.0 had 2
hold cells behind ports and none behind an input buffer; t19 has 261
behind a port and 192 behind an input buffer, and the same count behind
registers (4,236 and 4,217). With the input buffers beside their ports the
paths from the inputs to the west end's registers are short against their
minimum input delays; on release 1.0 the 85 um detour of the input buffers
had met those hold checks with wire.

Routed
~~~~~~

The fix went into release 1.1 (record Release 1.1), whose clean build gave
the same placement, tree and global route figures as t19, digit for digit.
Routed and signed off there, against release 1.0:

====================================== ================ ================
Figure                                 Release 1.0      Release 1.1
====================================== ================ ================
detailed route                         2,507 s, 0       2,382 s, 0
                                       markers          markers
setup after routing, before the ECO    -17.7 ps         +43.3 ps
FF hold after routing, before the ECO  -1.7 ps          -4.8 ps
threshold swaps in the timing ECO      34               0
hold cells in the hold ECO             2                10
sign-off setup at SS                   +18.7 ps         +46.4 ps
sign-off hold at SS / FF               +4.3 / +1.9 ps   +35.4 / +3.9 ps
flat timing, top setup / FF hold       +5.2 / +1.9 ps   +34.9 / +3.9 ps
top cells placed (sign-off)            34,704           35,137
====================================== ================ ================

The routed figures before the ECO are the timing ECO stage's own (its log,
``6_3_eco.log``, at SS and FF in one session).
