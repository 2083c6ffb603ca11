.. _engine-closure-signoff:

Engine, closure sign-off
------------------------

The closed slice (record Slice closure) and the wire-station top of trial
t12 (record Engine, closure route) went through the full sign-off, the
slice at commit 14c6ec1 and the top at commit bdc92a0, with ``--record``.

::

    SIGNOFF PASS fcm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fcm_engine (not signed off): 18 passed; failed: equiv, rtl, macros, routing, drc, lvs, levels; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Equiv, rtl, routing, lvs, levels and the M4.AUX.3 DRC rule failed only on
their pending rows: nothing fails under them any more, and the rows are
gone. What is left at the top:

=========== ====================================================================
Check       Finding
=========== ====================================================================
macros      the top was built on the second pass's slice abstract (obstructions
            to 82.049 um against 82.013 um, same pins)
drc         M4.W.3 (1,558) and M4.S.2 (6) on the register-file black box inside
            the slices (tool rows)
ir          6.95% and 8.21% at the one node that stands for each slice (tool
            row); the own check reads 0.96% and 1.57%
slack       output setup -0.6 ps on 3 record outputs; hold -5.9 ps at FF on 6
            scan paths into the skid buffer's gated entries
clocks      clock-pin slew 154.3 ps at TT on 25 pins at the same entries; port
            skew passes
electrical  9 pins over 0.32 ns at SS, worst 0.399 ns
=========== ====================================================================

The own checks on the same layouts: IR 0.96% (VDD) and 1.57% (VSS) PASS,
with its self-test; utilization PASS (east end 59.8%); SLVT 0.6% at the top
PASS; clock trees within their own bounds at both levels (top skew 110.5 ps
at SS, slices -11.3 to +15.6 ps from the top's mean); scan shift through
every chain and the four-state reset run PASS at the top on the routed
netlists. Flat timing FAILS:

============= ============ ============ ============
Context       Setup SS     Hold SS      Hold FF
============= ============ ============ ============
u_slice0..7   +12.1 ps     +5.0 ps      -10.8 ps
top           -12.2 ps     +0.4 ps      -5.9 ps
============= ============ ============ ============

Hold at FF fails in u_slice1 (-6.0 ps), u_slice2 (-9.0 ps), u_slice5
(-2.5 ps) and u_slice6 (-10.8 ps), and top setup misses on 40 endpoints.
The cause of the slice misses has not been traced: the clock check puts
u_slice2 and u_slice6 at +5.3 and +5.2 ps from the top's mean at FF, and
u_slice0 and u_slice4, which pass, at +7.7 and +7.4 ps. These are the
figures that the single rebudget of the slice ports takes in.

The rebudget (``make rebudget``) then ran once on these views and wrote
version 2 of the slice port budgets, ``constraints/fcm_slice/budget_v2.tcl``,
and its table in the integration notes. Its self-check timed the slice alone
with version 2 and found no port with more slack than flat timing, the
closest 0.2 ps at ``u_slice4/cmd_data[29]`` (hold at FF). The hold misses
inside the slices in flat timing are the snapshot outputs' minimum delays
(-6.0 to -10.8 ps in u_slice1, 2, 5 and 6), which version 2 moves to
-140 ps. Version 1 stays selected: the slice in ``build/`` was closed to it,
and closing it to version 2, rebuilding the top on its views and running
flat timing again are the next steps.
