.. _slice-eco:

Slice ECO
---------

The ECO stage (``flow/slice/6_3_eco.tcl``) repairs the routed slice's three
setup endpoints and slew pins and routes the changed nets. Its first run
had stopped with ``checkConnectivity break``. Extraction in the same session
rewrites the routed wires in memory, so the stage now extracts in a session
of its own and the patch session reads the routed database afresh with that
SPEF.

The detailed route then stopped about three minutes in, on a net that the
patch had not touched::

    [ERROR DRT-1231] Pin u_meter.s5_config\[36\]$_DFF_P_/D does not have access point

The flip-flop and every cell within 3 um were the same as in the routed
database. Its kept M2 wire reached pin D in two pieces split at x = 51.870
um, a gcell edge and the edge of a first-pass routing tile, while the pin's
only access point lay at 51.885 um in the next tile. A fresh session failed
in the same place. The stage now takes the wires off every kept net with a
vertex on its own pin at a gcell edge (49 nets) and routes them again.

The trial ran with ``SLICE_ECO=1`` and four threads in a build folder of its
own.

==================== ============== ==============
Figure               Routed slice   After the ECO
==================== ============== ==============
Setup WNS, SS        -25.3 ps (3)   +6.0 ps (0)
Hold WNS, SS         +47.5 ps       +48.0 ps
Hold WNS, FF         +15.7 ps       +11.0 ps
Slew misses, SS      23             32
Router markers       0              0
==================== ============== ==============

The patch added 86 cells, resized 57 and routed 369 nets again in 2,779 s.
Only 6 of the 23 slew pins remained, but 26 new ones appeared, mostly at
the inputs of placement buffers (``place*/A``), up to 0.74 ns against the
0.32 ns limit. ``repair_design`` in the patch session reported EST-0027 (no
estimated parasitics, wire load models used). The cause of the new slew
misses was not found, so the patch stays off by default and the routed
slice without it is the one signed off and used at the top. Finish, views
and sign-off were not run on the patched database.

A second trial found the cause of the new slew misses. ``read_spef`` leaves
the resizer with no parasitics source (EST-0027), so every net that
``repair_design`` or setup repair changed was timed with no wire at all, and
the buffers went right beside their drivers, sized for an empty net. The
rerouted nets then came out long: one grew from 130 um and 30 fF to 325 um
and 56 fF, and its load's slew from 285 ps to 740 ps. The patch session now
takes placement as the parasitics source, so untouched nets keep their
extracted values and changed nets get Steiner estimates, with the signal
wire RC raised by half because the slice's long routed nets run about 1.6
times their Steiner length. ``repair_design`` then split the long nets
midway (105 buffers) and setup repair needed 7 resizes instead of 53.

==================== ============== ============== ==============
Figure               Routed slice   First ECO      Second ECO
==================== ============== ============== ==============
Setup WNS, SS        -25.3 ps (3)   +6.0 ps (0)    +4.8 ps (0)
Hold WNS, SS         +47.5 ps       +48.0 ps       +47.9 ps
Hold WNS, FF         +15.7 ps       +11.0 ps       +16.1 ps
Slew misses, SS      23             32             18 (worst 0.628 ns)
Router markers       0              0              0
==================== ============== ============== ==============

The trial ran finish, views and the sign-off command in a folder of its
own: every check passes but electrical, with 18 slew pins at SS, 14 at TT
and 13 at FF. All 18 are on nets that the patch routed again, in a band of
long placement-buffer chains (x 31 to 106 um, y 56 to 66 um), where the
incremental global route sends them on detours of two to five times their
span (one net spans 55 um and has 377 um of wire, 0.628 ns at its load). At
that length the wire sets the slew, so a larger driver cannot help. Why the
router takes that band as full was not found. Because the patched slice
misses the slew limit at every corner, by up to 0.628 ns, where the routed
slice misses it at SS only, by up to 0.4265 ns, the patch stays off and the
routed slice stays the one used at the top. The detailed route took 2,887 s
with four threads. The stage's script was changed by a comment while that
run was going, and was not run again end to end after the change.
