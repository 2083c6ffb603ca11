.. _slice-clock-tree:

Slice clock tree and global route
---------------------------------

``make slice-cts`` builds the slice's tree and repairs setup at SS and hold
at SS and FF with both corners loaded. The tree builder at first hung the 12
macros' 24 clock pins directly on register leaves, which gave 814 ps of
latency at the macros. Hanging them two levels up loaded one register branch
with long wires, and that branch reached 680 ps at global route with -345 ps
of setup. The flow now takes the macro clock pins off the clock net before
the tree is built and afterwards hangs each half of the macro row on one
trunk buffer of the register tree, with one buffer per macro. The flip-flops
then see 300 to 365 ps of latency at SS and the macro clock pins 390 to
400 ps.

====================== ============ ============ ============
Figure                 Tree, before Tree, after  Global route
====================== ============ ============ ============
Setup WNS at SS        -88.6 ps     +3.6 ps      -11.8 ps
Setup TNS at SS        -384 ps      0            -29.4 ps
Hold WNS at SS         -62.1 ps     +38.3 ps     +32.1 ps
Hold WNS at FF         -40.2 ps     +11.7 ps     -6.3 ps
Hold buffers           0            3,088        3,737
Overflow               n/a          n/a          0
====================== ============ ============ ============

Global routing with a layer adjustment of 0.25 took 537 s; at 0.15 with the
new tree it took 39 s, both with no overflow. Repair after global routing
met setup and hold, and legalizing afterwards gave back 12 ps of setup and
6 ps of hold, which a second repair after the incremental route should
recover. The 3,737 hold buffers are two and a half times the plan's 1,500
(review row R11): most sit on the macros' inputs, which need 50 ps of hold,
and the platform keeps its hold-buffer cells out of use.

The first detailed route reached 17 markers on M2 to M4 (metal spacing 8,
shorts 4, end-of-line keep-out 3, cut spacing 1, end of line 1) after six
passes and was stopped without a saved database. The next run is recorded
under Slice route.
