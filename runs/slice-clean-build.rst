.. _slice-clean-build:

Slice from a clean checkout
---------------------------

``make signoff`` was started on a fresh clone of commit 31b8bd8 with an
empty build folder, as the release run will be, and stopped by hand once
the slice was signed off and the top had reached global routing: the top's
build, its sign-off and the checks could not have ended inside the session.
The slice built from its sources with the clock-guide check of commit
eb9d1cf; the slice in the build folder is still the one patched to version
2 of the budgets by ECO (record Slice on version 2 of the port budgets).

========================== ===================================================
Stage (flow's own lines)   Result
========================== ===================================================
global route               +10.9 ps setup, +14.1 ps hold at SS, +6.5 ps at FF;
                           2,258 hold cells of 2,515 repair cells
detailed route             2,962 s on eight threads, 0 markers
extracted, before ECO      -8.3 ps setup on 2 endpoints, +11.3 ps and +3.6 ps
                           hold; 11 slew pins over
ECO                        13 cells for slew, 42 hold cells, 5 resized; 126
                           changed and 57 split nets routed again in 1,086 s,
                           0 markers; +9.1 ps setup, +10.7 ps and +9.2 ps hold
finish                     34,302 cells with taps, SLVT 0.0%
sign-off (``--record``)    SIGNOFF PASS, 28 passed; setup +9.1 ps, hold +9.2 ps
                           (FF); IR 0.70% (4.87 mV); clock slew 32.4 ps; port
                           skew 26.2 ps; 0 router and DRC markers; 8.5 minutes
========================== ===================================================

Times from the start of ``make signoff``: slice finished after 1 h 30 min,
its views after 1 h 33 min, its sign-off after 1 h 41 min. The top then took
18 minutes to global routing. On t15's timings the top's detailed routing,
ECO stages and finish take about 2 h 30 min on eight threads, its sign-off
about 30 minutes and the checks about 30 minutes, so the whole run needs
about 5 h 20 min: the routing stages now take fourteen threads (commit
ce31e99) for it.

The clean build ends with more hold room than the patched slice (+9.2 ps
at FF against +1.1 ps). The patched slice met version 2's output minimum
delays only at its ECO, while the clean build's repairs had them from the
tree stage on; that this is the whole difference was not checked.
