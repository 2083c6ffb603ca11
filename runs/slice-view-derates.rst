.. _slice-view-derates:

Derates in the slice's timing views
-----------------------------------

Release 1.2's own checks failed on one path only: flat timing read hold at
FF -3.6 ps from the top's ``u_station4/_3047_`` through ``u_slice4``'s
``upd_valid`` input to ``s0_valid``, where the top's sign-off, which reads
the slice's timing model, gave +7.6 ps (record Release 1.2).

The cause
~~~~~~~~~

Both sessions put the same clock on ``u_slice4/clk`` (416.5 ps at FF) and
give back the same 31.0 ps of common path. They differ inside the slice.
Flat timing reaches the capturing register 177.2 ps after the slice's pin,
and the data 45.0 ps after it, so the hold requirement seen from the pin is
177.2 + 2.4 - 45.0 = 134.7 ps. The model's hold value at ``upd_valid`` is
124.3 ps (falling edge).

The same path in an OpenROAD session of the routed slice alone (release
1.2's ``final.odb`` and FF SPEF, the functional constraints with
``sdc_for_models`` set, as the view stage reads them) gives 175.2 ps of
clock and 42.7 ps of data, that is 134.9 ps. ``write_timing_model`` moves
the design's derates aside before it measures (OpenSTA's
``MakeTimingModel::saveSdc``), so its values carry the clock and data
delays without the 1.05 late and 0.95 early factors of the slice's
constraints: 175.2 / 1.05 - 42.7 / 0.95 + 2.4 = 124.3 ps. The top derates
only its own cells and adds nothing to a model's check arcs, so every
setup and hold value at a slice input was short by 5% of the slice's own
clock and data paths. The clock-to-output arcs are cell delays, which the
top's derates do reach.

The fix
~~~~~~~

Commit 457c769: after ``write_timing_model``, the view stage measures
every data input's setup and hold again with the derates in force, from an
input delay of zero at the clock's ideal edge and with no clock
uncertainty (the top adds its own), and writes the measured values over the
model's. Paths that end at an output port are left out, as the model has no
check there. The stage fails when a measured value is missing from the
model, when the model holds a value that was not measured, or when a
measured value comes out below the model's.

On release 1.2's routed slice the stage replaced 352 values (88 inputs,
setup and hold, both edges) at each corner. The largest changes were
+25.0 ps at SS (``cmd_valid`` hold, falling), +17.1 ps at TT and +13.1 ps at
FF (``scan_en`` setup, falling). ``upd_valid``'s FF hold value went from
124.3 to 134.9 ps.

With the new views, release 1.2's routed top, timed as its sign-off times
it (the sign-off command's ``sta.tcl`` of each corner with only the slice
model's path changed), reads:

======================================= ============== =============== ============
Path or figure                          Old views      New views       Flat timing
======================================= ============== =============== ============
``u_slice4/upd_valid`` hold at FF       +7.6 ps        -2.9 ps         -3.6 ps
``u_slice0/upd_valid`` hold at FF       +13.3 ps       +2.7 ps         +1.8 ps
Hold misses at FF                       0              1               1
Setup at SS                             +25.9 ps       +25.9 ps
Hold at SS                              +39.1 ps       +19.4 ps
======================================= ============== =============== ============

The new views come within 0.9 ps of flat timing on both paths. What is left
is the input edge: flat timing reaches ``upd_valid`` with an 8.0 ps edge,
and the model was measured at an ideal one.

Trial on release 1.2's top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's hold and slew ECO stage (``flow/top/6_4_hold.tcl`` at commit
457c769) was run on a copy of release 1.2's timing-ECO database with the
new views, on four routing threads (``ROUTE_THREADS=4``), and then the finish
stage; ``checks/flat_timing.sh`` read the result with release 1.2's slice
netlist and SPEF. All of it ran outside the repository's build folder. The
stage found 3 hold misses at FF (-2.9 ps at worst, the session's own
two-corner reading) and the one slew miss of release 1.2 (record Release
1.2), put in 5 hold cells and 1 buffer, and routed them with 0 markers in
5,320 s. Flat timing then passed in every context:

============ ============== ============= ============= =============
Context      Setup at SS    Hold at SS    Hold at FF    Release 1.2
============ ============== ============= ============= =============
u_slice0     +8.6 ps        +32.9 ps      +10.3 ps      +1.8 ps
u_slice3     +8.6 ps        +32.9 ps      +6.6 ps       +6.6 ps
u_slice4     +8.6 ps        +32.9 ps      +10.3 ps      -3.6 ps
u_slice7     +8.6 ps        +32.9 ps      +8.4 ps       +8.4 ps
other four   +8.6 ps        +32.9 ps      +10.3 ps      +10.3 ps
top          +8.1 ps        +39.1 ps      +5.9 ps       +5.9 ps
============ ============== ============= ============= =============

The last column is release 1.2's hold at FF. The trial was not signed off;
release 1.2.1 builds both levels from a clean checkout of commit 457c769
(record Release 1.2.1).

The check seen to fail
~~~~~~~~~~~~~~~~~~~~~~

The stage was run on a copy of the sources whose slice constraints swap the
cell derates (1.05 early, 0.95 late). It stopped with ``views: derated hold
value 72.892273 ps at cmd_valid (rise) is below the model's 83.70406 ps``
and exit status 1.
