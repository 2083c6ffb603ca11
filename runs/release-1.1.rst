.. _release-1.1:

Release 1.1
-----------

Release 1.1 is commit 0c1c034: release 1.0 with the top's port buffers
brought into the core and no cell moved off a slice into an edge margin
(record Port buffers and the edge margins). A clean clone of it, with
``build/`` linked to an empty folder, ran ``make signoff`` and then ``make
views``, from 02:36:02 UTC. Routing ran on fourteen threads. Trial t19's
detailed route of the same top (8 threads, lowest priority) shared the
machine until 03:56, when it was stopped by hand at its fourth pass, since
this run had reached the same stage; nothing of it was kept.

Stages
~~~~~~

Times are when each stage's database was written (UTC).

=============================== ========= =========================================================
Stage                           Written   Figures
=============================== ========= =========================================================
slice synthesis                 02:36:50  27,203 cells
slice placement                 02:39:58
slice clock tree                02:42:44
slice global route              02:52:51
slice detailed route            03:19:06  0 markers
slice timing ECO                03:31:49
slice finish                    03:32:48
slice views                     03:34:42
slice sign-off                  03:41:07  SIGNOFF PASS, 28 checks, the same figures as release 1.0
top synthesis                   03:41:30  24,970 cells
top placement                   03:44:41  +22.6 ps setup (estimates); slew repair: 2,404 buffers on
                                          1,075 nets; 425 port buffers brought inside the core, 308
                                          new cells moved off the slices
top clock tree                  03:48:00  -19.1 ps setup, +42.2 / +13.1 ps hold after 4,922 hold
                                          buffers; slices -17.3 to +14.5 ps from the top's register
                                          mean at SS
top global route                03:52:09  0 congested gcells; after repair (996 buffers on 576 nets)
                                          +30.6 ps setup, +42.9 / +12.2 ps hold
top detailed route              04:31:53  2,382 s, 0 markers
top timing ECO                  04:33:02  +43.3 ps setup, -4.8 ps hold at FF on 6 ends; 0 swaps
top hold and slew ECO           05:08:49  10 hold cells, 0 slew misses, route 2,067 s, 0 markers
top finish                      05:12:04  +43.6 ps setup, +10.2 / +3.9 ps hold, 43,285 cells
top GDS                         05:13:56
top sign-off                    05:53:23  SIGNOFF OPEN, 27 passed, ir and drc open (tool rows)
top views and own checks        06:20:27  ``make checks`` PASS; ``make signoff`` ended with rc 0 after
                                          13,465 s (3 h 44 min); ``make views`` then found every view
                                          built and ended in 0 s
=============================== ========= =========================================================

The finish stage's hold figures are with ``scan_en`` free; sign-off's,
below, hold it at its functional value as the functional constraints do.

Sign-off
~~~~~~~~

``fcm_slice``: SIGNOFF PASS, 28 checks passed (not applicable: frozen,
antenna, rebuilt, levels, faults, record). Setup +9.1 ps at SS, hold
+11.2 ps at SS and +9.2 ps at FF, clock slew 32.4 ps, port skew 26.2 ps,
static IR drop 0.70% (4.87 mV), power 84.3 mW; 31,653 cells placed, 2,195
of them hold cells.

``fcm_engine``: SIGNOFF OPEN (not signed off), 27 checks passed; open: ir
and drc, each on its 'tool:' row of ``signoff/pending``. Setup +46.4 ps at
SS (``rec_tready`` to ``u_skid_buffer/_1844_/D``; release 1.0 +18.7 ps),
output setup +53.1 ps, hold +35.4 ps at SS and +3.9 ps at FF (release 1.0
+4.3 and +1.9 ps), clock slew 33.8 ps at TT, port skew 46.6 ps at SS,
power 679.2 mW, 35,137 cells placed. The electrical check passed 13 of 13
items; the worst slice input edge is 64.3 ps at ``u_slice3/cmd_op[1]``
(bound 80 ps). DRC: M4.W.3 2,036 and M4.S.2 6 markers in the 307 windows
that the deck drew, every one inside a slice's outline (counted against
the eight outlines from ``drc/violations.txt``; release 1.0: 1,816 and 6).
The solver's IR drop at u_slice5 reads 6.95% (VDD) and 8.21% (VSS) with
each slice taken as one node.

Own checks
~~~~~~~~~~

``make checks`` inside ``make signoff``, on the final layouts and views:

=============================== ======= ===========================================================
Check                           Verdict Figures
=============================== ======= ===========================================================
scan shift, slice               PASS    4 chains of 1,122 to 1,123 flops, every pattern bit out
                                        after exactly the chain's length
scan shift, engine              PASS    5 chains: chains 0 to 3 through the slices, their patterns out
                                        after 11,191 to 11,198 cycles; chain 4 after 115 cycles
four-state reset, both levels   PASS    on the routed netlists
clock tree, slice               PASS    register skew 71.9 ps at SS, 41.0 ps at FF
clock tree, engine              PASS    top's registers 846.5 to 935.3 ps at SS (skew 88.8 ps,
                                        bound 117.6 ps); slices -2.9 to +23.0 ps from the top's
                                        mean at SS, +0.4 to +13.2 ps at FF (bound 35 ps)
utilization                     PASS    center channel 27.2%, east end 62.4%, west end 15.1%
SLVT share                      PASS    slice 0 cells, top 0 cells
flat timing                     PASS    slices +12.6 ps setup at SS, hold +31.9 ps at SS and at
                                        least +3.8 ps at FF (``u_slice2``, ``u_slice6``); top
                                        +34.9 ps setup, +35.4 / +3.9 ps hold
top IR drop, own check          PASS    VDD 0.93% (6.50 mV), VSS 1.57% (10.98 mV)
top IR drop, self-test          PASS    the starved grid fails (VDD 4.73%, VSS 6.01%)
=============================== ======= ===========================================================

Flat timing per context (ps)::

    context      setup WNS SS   setup TNS SS    hold WNS SS    hold WNS FF
    u_slice0             12.7            0.0           31.9            9.8
    u_slice1             12.7            0.0           31.9            9.8
    u_slice2             12.6            0.0           31.9            3.8
    u_slice3             12.7            0.0           31.9            4.9
    u_slice4             12.8            0.0           31.9            8.4
    u_slice5             12.7            0.0           31.9            9.8
    u_slice6             12.7            0.0           31.9            3.8
    u_slice7             12.8            0.0           31.9            5.5
    top                  34.9            0.0           35.4            3.9

Against release 1.0, the top gained 27.7 ps of setup (no threshold swap was
needed after routing: 0 swaps against 34) and its flat FF hold rose from
+1.9 to +3.9 ps. The slices' FF hold in flat timing rose in ``u_slice2``
(+1.4 to +3.8 ps) and ``u_slice6`` (+2.7 to +3.8 ps) and moved by at most
0.4 ps in the other six. The slices' clocks arrive later against the top's
registers at SS (-2.9 to +23.0 ps, release 1.0 -2.8 to +17.9 ps), within the
35 ps bound.

Not done: ``signoff run --release``, since ``signoff/pending`` is not
empty.
