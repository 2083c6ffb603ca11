.. _engine-clock-tree:

Engine clock tree
-----------------

These runs used slice views written from the first routed slice
(``views_route1``), with the slice's insertion delay read from its models:
310.7 ps at SS and 172.1 ps at FF.

The first tree (``clock_tree_synthesis`` with sink clustering only) put the 78
clock gates of the stations, the record builder, the skid buffer and the tag
pipe on a tree of their own, apart from the 658 ungated registers. The
gated branches then arrived one gate and a subtree later than the rest.

::

    Clock core_clk   397.6 min (u_station6)   979.6 max (u_station4)   582.0 skew
    cts: ss  hold  core_clk WNS   -173.6 ps   1703 failing

The slices were hung on whichever tree buffer near their pin came closest
to their target in two passes. Their registers landed from -148 ps to
+26 ps of the top's register mean at SS.

Three changes followed. The tree was built with clusters of at most 20
sinks within 40 um: on the same placement the top's registers spread over
674 to 802 ps at SS instead of 330 to 935 ps. The ``-balance_levels`` flag
given with it had no effect, since this OpenROAD reports it obsolete
(CTS-0132), and it was later dropped. The slices get a
tree of their own, laid along the center channel from the clock port with
the same stages to every slice, which reached all eight pins within 1.2 ps
of each other. That tree lands 172 ps after the slices' target, so a chain
of five buffers ahead of the register tree moves the top's registers later,
and one delay buffer in front of each slice takes up the rest. Timing repair
took the first chain out again (the alignment report showed +146.6 ps for
every slice afterwards), so the tree's own buffers are now marked
do-not-touch, with their supplies connected first, since ``global_connect``
passes over such cells.

============================== ================ ================
Figure at SS, estimated wires  First tree       New tree
============================== ================ ================
Slice registers from the mean  -148 to +26 ps   -3.6 to +16.5 ps
Setup WNS after repair         -141.4 ps        -128.1 ps
Hold WNS at FF after repair    -118.2 ps        -57.4 ps
============================== ================ ================

Both columns come from the same floorplan (west end 10.368 um, stations
fenced to the slices' pin span). On the next floorplan (west end 21.6 um)
the top's registers spread over 878 to 1,155 ps at SS, with the record
builder and skid buffer at the east end latest.

The offsets at FF were -2.3 to +8.6 ps. The insertion delay of about 900 ps at
SS is the price of a slice tree that must reach every slice 310 ps before
the top's registers from a clock port at the west edge, and the 5% derates
on it cost about 90 ps between a late launch and an early capture. The
record builder and skid buffer, at the east end, still reach 1,155 ps, and
the hold repair after the tree stopped at its buffer allowance (RSZ-0060).
