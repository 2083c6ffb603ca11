.. _clock-ndr:

Clock routing rule
------------------

The tree builder puts a non-default rule (``CTS_NDR_*``) on the upper
levels of each tree it builds: 64 nets in the slice under 30 rules, 307 at
the top under 138. Each rule keeps the layer's width and doubles its
spacing on every layer (M1 and M2 0.036 um, M3 0.036 um, M4 and M5
0.048 um, M6 and M7 0.064 um). On M1 and M2 that spacing cannot be met
where a clock net reaches its pins beside the rails. The router does not
report these spots in its own last pass, but a routed database read back
into it shows them. Release 1.1's routed slice, read back and routed for one
pass, gave 218 metal spacing markers, all on M1 and M2 and each with a clock
net on one side::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_meter.s3_clock net:VSS
        bbox = (50.9040, 42.6260) - (50.9220, 42.6510) on Layer M1

Every ECO stage that routes changed nets reads such a database. Release
1.1's top hold ECO routed 72 nets for its 10 hold cells and kept about a
thousand markers through three passes (1,013, 946 and 939), which cleared
only in the fourth. While markers are spread over the die, each of those
passes covers all of it, so the stage took 2,067 s.

The fix
~~~~~~~

``flow/common/clock_ndr.tcl`` sets the spacing of every rule on M1 and M2
back to the layer's own (0.018 um). The width, and the doubled spacing on
M3 and above, stay as the builder set them. Both clock tree stages source
the script right after ``clock_tree_synthesis``, so global route, detailed
route and the ECO routes all read the changed rules from ``5_cts.odb``::

    cts: 64 clock nets under 30 non-default rules, 60 M1 and M2 spacings held to the layer's own
    cts: 307 clock nets under 138 non-default rules, 276 M1 and M2 spacings held to the layer's own

Routed
~~~~~~

The slice was built again from release 1.1's placed database
(``4_place.odb``, from the RTL before the macro clock gates) through its
timing ECO, and the top from its own placed database through its hold ECO,
on release 1.1's slice views. The clock tree and global route stages of
both levels printed the same lines as release 1.1's, apart from their run
times. Release 1.1 routed with 14 threads, and these runs with 8, on a
machine shared with other runs (load average 7 to 25 on 15 cores). Their
elapsed times are therefore longer than release 1.1's for the same work,
and the CPU times are the figures to compare.

=================================== ====================== ======================
Figure                              Release 1.1            Rule fixed
=================================== ====================== ======================
slice detailed route                1,570 s, CPU 4.61 h    3,147 s, CPU 4.83 h
slice markers after the first pass  13,193                 13,053
slice read back, markers            218                    0
slice read back, one pass (8        445 s, CPU 0.74 h      379 s, CPU 0.67 h
threads)
slice ECO, nets routed again        126 and 57 split       137 and 57 split
slice ECO detailed route            674 s, CPU 1.86 h      908 s, CPU 1.49 h
slice ECO markers, pass by pass     648, 257, 233, 0       522, 28, 16, 0
slice after the ECO, setup / hold   +9.1 / +10.7 / +9.2 ps +13.1 / +10.3 / +10.0 ps
SS / hold FF
top detailed route                  2,382 s, CPU 6.92 h    4,534 s, CPU 7.08 h
top markers after the first pass    15,698                 15,362
top before the hold ECO, setup /    +43.3 / +28.4 / -4.8   +42.4 / +27.5 / -5.8
hold SS / hold FF                   ps (6 failing)         ps (7 failing)
top hold ECO, cells and nets        10 cells, 20 and 52    11 cells, 22 and 46
routed again                        split                  split
top hold ECO detailed route         2,067 s, CPU 5.96 h    2,247 s, CPU 4.06 h
top hold ECO markers, pass by pass  1,013, 946, 939, 5,    67, 12, 0
                                    3, 3, 0
top after the hold ECO, setup /     +43.9 / +35.4 / +3.9   +42.4 / +35.9 / +3.9
hold SS / hold FF                   ps                     ps
final markers, every route          0                      0
=================================== ====================== ======================

The read-back figures come from OpenROAD sessions outside the repository
that read the routed database and ran one router pass
(``detailed_route -droute_end_iter 0``) on 8 threads. The timing figures are
the stages' own, on their extraction at SS and FF in one session. The slice
ECO has 34,301 cells (4,517.0 um2) and the top after its hold ECO 43,286
(6,071.0 um2), against 34,302 and 43,285 in release 1.1.

Routing from scratch gains nothing, as expected: the first route has no
wires to read back. The gain is in the ECO routes. In release 1.1's top
hold ECO the passes after the second took 1.65 CPU hours. With the rule
fixed they took 13 s, and the stage's CPU time fell by a third. At 14
threads that corresponds to trial t20's 1,497 s, which made the same change
in the hold ECO alone.

The first two passes of an ECO route still cover the whole die, whatever
the markers (about 2 CPU hours each at the top, 17 minutes each on 8
threads). They account for nearly all of the 2,247 s above. A read-back
pass of release 1.1's routed slice with the rules taken off all layers took
104 s on 14 threads, against 15 minutes with them, so the doubled spacing
on M3 and above still costs these passes. It was kept, since it is what
the builder asks for on the trunks.

First-pass markers of trial t20
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial t20 changed the rules in release 1.1's hold ECO alone and left 88
markers after the first pass. A copy of that stage run again on 8 threads,
stopped after the first pass, gave the same 88:

=============================== ======= =========================================
Marker                          Count   Layers
=============================== ======= =========================================
short                           38      M2 16, M3 17, M4 5
recheck (unfinished route)      22      M2 13, M3 8, M4 1
end-of-line keep-out, spacing   18      M2 3, M3 8, M4 7
metal spacing                   5       M2 1, M3 4
cut spacing, cut short          5       V2 1, V3 4
=============================== ======= =========================================

All lie in the top's own area, along the center channel (y 92 to 116 um)
and two at the east end, none over a slice. None is on M1 and none against
a rail with a clock net. 86 of them have one of the 72 rerouted nets on a
side: 82 one of the 52 nets taken off because their wires were split over
a pin at a gcell edge (28 nets in all, long ones such as
``slice_snap_data[111]`` and ``net2884`` among them), and 4 one of the 20
nets of the new hold cells. They are the first pass's own conflicts in
routing those nets through the channel, and the next two passes cleared
them (21, 11, 0). The other 2 are metal spacing on M3 between a clock net
under a rule (``u_record_builder/u_south_buffer/g_pair[2].first_clk``,
``u_station4/g_update_delay[1].delay_clk``) and a signal net. They are
already on release 1.1's routed top read back with the M1 and M2 spacing
fixed, which shows those 2 and nothing else, so they come from the rules'
doubled M3 spacing.

Not checked
~~~~~~~~~~~

Finish, views and sign-off were not run on either level, and the top was
not built on views of the rebuilt slice. Neither level was built from
the RTL with the macro clock gates. No run used 14 threads, so the elapsed times were not compared at
release 1.1's thread count. The slice's detailed route peaked at 18.7 GB in
its last passes.
