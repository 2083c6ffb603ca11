.. _engine-route:

Engine route
------------

This pass placed the top again on the final slice views and took it through
the clock tree and global routing to detailed routing. The runs used four
threads up to global routing and eight for detailed routing.

Three faults in the flow, not in the design, had spoiled the clock tree of
the pass before. The detailed placer keeps a cell without a group out of
every region, the inclusive west and east ends too, and the flow handed new
cells only to the exclusive station fences. Clock and repair buffers put
down in the west end were therefore carried to the die's corners. A trial
that listed every cell moved more than 5 um by the legalizer after the
tree showed 270 of them, for example::

    moved: clkbuf_leaf_2_clk_regs  BUFx8_ASAP7_75t_R  106.2 um from 10.3 96.0 to 21.6 1.1
    moved: clkbuf_0_u_skid_buffer\/skid_clk  BUFx12_ASAP7_75t_R  97.5 um from 719.1 98.5 to 712.4 189.3

Every region now takes the new cells inside it, and a cell put down over a
slice goes to the slice's nearer long edge first, which for most is the
center channel. Second, the clock gates were ICGx1 cells, which drove the
first wire of each gated tree with a 250 ps slew, so the gated registers
came 250 ps after the ungated ones. They are sized up to ICGx4 before the
tree is built. Third, the tree builder clustered the 78 gates in groups of
four up to 328 um across (CTS-0029), and now clusters eight within 40 um.

The arrivals below are the core clock's rising arrivals at the top's
register clock pins at SS, on placement estimates, after the whole clock
tree stage (slice tree, delay chain, repair and legalization).

============================ ===================== =====================
Figure after the tree stage  Before                This pass
============================ ===================== =====================
Register arrivals, SS        840 to 1,242 ps       736 to 1,106 ps
Setup WNS, SS                -1,141.8 ps (1,162)   -317.9 ps (22)
Hold WNS, FF                 -243.1 ps (1,261)     -185.7 ps (560)
Hold buffers                 3,172                 3,159
============================ ===================== =====================

The figures in parentheses are failing endpoints. Hold repair stopped at its
buffer allowance (RSZ-0060) in both.

Three faults of the tree are left. About 50 registers of the record builder
and the skid buffer at the east end hang on three long-wire buffers after
the register tree's last branch and arrive about 170 ps after the rest. The
station registers behind clock gates arrive up to 220 ps after the ungated
ones beside them, which shows in hold on the scan shift paths between them.
The enable of the skid buffer's clock gate, fed from ``rec_tready``, misses
setup by 318 ps, because its gate is clocked about 250 ps before the
register mean and the input path carries hold buffers put there for the
late east-end registers.

Global routing with ten congestion passes a round had not finished after
30 minutes, and with two it gave 1,174 congested gcells in 270 s. Repair
with incremental routing then rerouted the congested nets after every
buffer and did not finish its first pass in ten minutes, and hold repair on
the global routes' parasitics did not either. The stage now repairs setup
on the global routes' parasitics and hold on placement estimates, and then
routes again in full.

Repair after global routing took setup from -377.4 to -286.2 ps and the
failing hold endpoints at FF from 2,209 to 1,227. Its 1,979 buffers (hold
repair again stopped at its allowance) crowded the stations of the west
column, and the congested gcells rose from 1,174 to 3,645, 13,312 of their
overflow horizontal and most of it between x = 100 and 150 um. That layout
was not taken. The routed layout comes from the unrepaired global route
(``TOP_ROUTE_REPAIR=0``), with detailed routing cut to 12 passes
(``TOP_ROUTE_PASSES=12``) so that it ended in time for sign-off in this pass.
The make flow keeps the repair and 30 passes.

Detailed routing (12 passes, eight threads) took 10,509 s and left 23
markers (8 metal spacing, 7 end-of-line keep-out, 5 shorts, 2 end-of-line
spacing, 1 cut spacing), all in the center channel.

============ ======== ======== ======== ======== ======== ======== ========
Pass         1        2        3        4        5        6        12
============ ======== ======== ======== ======== ======== ======== ========
Markers      28,805   13,400   10,361   4,784    3,285    2,554    23
============ ======== ======== ======== ======== ======== ======== ========

The finish stage's own extraction and timing of the routed top read setup
-376.0 ps at SS (539 endpoints), hold -160.8 ps at SS (331) and -162.8 ps at
FF (898). The top was streamed to GDS with the slice's layout (0 errors).
Its sign-off run, flat timing and own checks were started on it but had not
finished when this pass ended.

.. image:: fcm_engine_route.png
   :alt: Routed top: eight slices in two rows around the center channel
