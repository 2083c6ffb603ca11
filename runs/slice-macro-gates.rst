.. _slice-macro-gates:

Slice with gated macro clocks
-----------------------------

Release 1.1's slice drew 84.27 mW at the slice bench's workload, 74.79 mW of
it in the twelve macros, most of that charged on clock edges in cycles
without a read or a write (record Power baseline). The RTL now runs every
macro clock behind a clock gate (specification, Memories), and the clock-tree
stage hangs the 24 macro gates on the register tree with a leaf buffer after
each (``flow/slice/5_cts.tcl``). This record follows the slice built from
that RTL through sign-off. Trial g1 is commit 181d597, built in the main
checkout's ``build/`` with routing on six threads while other runs shared the
machine; its sign-off reports are kept in
``/var/cache/fcm-trial/slice-g1``.

Macro branch
~~~~~~~~~~~~

With the gates in the wrapper, the tree stage found no macro pin on ``clk``
and its macro branch had no members. It now finds each gate by its load (an
ICG whose only load is a macro pin), takes the gates off ``clk`` while the
tree is built, and afterwards connects them to a trunk buffer below each
half of the macro row, with a BUFx12 leaf buffer 2 um from each pin and the
gate 2 um further out. With the trunk hung one level higher than before,
the pins came out 40 ps later than in release 1.1 (395.5 to 415.0 ps at SS)
and the state macro's read path into ``s2_elapsed`` lost the same; two levels
higher put them back:

=========================== ======================== ========================
Tree stage, estimates       Release 1.1              Trial g1
=========================== ======================== ========================
Macro pins, SS              359.8 to 367.7 ps        313.3 to 323.2 ps
Macro pins, FF              172.5 to 180.3 ps        151.1 to 155.5 ps
Register mean, SS and FF    305.9 and 163.2 ps       293.3 and 158.4 ps
Functional setup at SS      -73.1 ps                 -63.2 ps
FF hold, before repair      -90.7 ps                 -91.1 ps
=========================== ======================== ========================

The first synthesis of the gated RTL had 512 more flip-flops (5,003). Each
wrapper's same-row bypass register loaded on its own gated write clock, so
synthesis could no longer share one register among the banks that write the
same data, as it had shared the ungated ones (256 flip-flops for twelve
macros). The register now sits in the pipelines, one for each write-data
group behind one gate (commit 181d597), and synthesis gives 26,979 cells and
4,491 flip-flops, as in release 1.1.

Sign-off of trial g1
~~~~~~~~~~~~~~~~~~~~

``make signoff-slice`` gave SIGNOFF FAIL, 27 checks passed and one failed::

    FAIL  clocks       8 of 10 items passed, 299 s
    fail slew/func/TT 90.066 ps (at most 60), u_meter.s2_stored_committed[5]$_DFF_P_/CLK; 6 of 4491 pins over

The builder's clustering had given one leaf of the gated ``s2_clock`` tree
six registers 21 um east of its buffer and one beside it, already at the
tree stage. The top's tree stage cleans such leaves up since record Port
buffers and the edge margins; that code moved to
``flow/common/clock_leaves.tcl`` and now runs in both stages (commit
638f6fb). On the next build it centred 15 buffers and moved 11 far sinks,
and the farthest sink stood 32.3 um from its buffer.

=========================== ======================== ========================
Figure                      Release 1.1              Trial g1
=========================== ======================== ========================
Power at the workload       84.27 mW                 43.55 mW
Macros (with 18.0 mW added) 74.79 mW                 34.68 mW
Standard cells              9.49 mW                  8.87 mW
Setup at SS                 +9.1 ps                  +6.7 ps
Hold at SS and FF           +11.2 and +9.2 ps        +15.4 and +6.1 ps
Clock slew at TT            32.4 ps                  90.1 ps (fail)
Port skew at SS             26.2 ps                  40.9 ps
Static IR drop              0.70%                    0.71%
Cells placed                31,653                   31,287
Hold cells                  2,195                    2,093
Detailed route              1,570 s, 14 threads      3,937 s, 6 threads
ECO route                   674 s, 14 threads        1,623 s, 6 threads
=========================== ======================== ========================

The power figure sits under the target of 50.6 mW. By class (generated
with ``checks/power_breakdown.py``): macros 34.68 mW, flip-flops 3.43 mW,
clock buffers 3.24 mW, repair buffers 0.92 mW, logic 1.14 mW, hold cells
0.08 mW, clock gates 0.05 mW. The largest group of flip-flops left on the
free clock was the meter ages (512 flip-flops, 0.56 mW), which commit
28367e1 put behind sixteen group gates after this trial.

Trial g3
~~~~~~~~

Trial g3 is main after the age gates, the leaf clean-up and the chains
stitched by clock leaf (commit 034db77, without the clock routing rule of
932766e), built in the same folder with routing on eight threads. At the
tree stage the leaf clean-up centred 15 buffers and moved 11 far sinks, and
the macro pins stood at 337.8 to 360.8 ps at SS against a register mean of
296.0 ps. Global routing's hold repair added 1,083 cells (trial g1: 2,048),
and detailed routing took 3,024 s with 0 markers. The routed layout read
-26.7 ps of setup at SS before the timing ECO, on one path from
``s0_meter[0]`` through the read-address select into
``u_meter.u_cfg_bank0`` (``raddr_in[5]``, the last buffer a BUFx2 driving
31.7 fF). The timing ECO resized three cells, added 60 hold cells and
28 repair buffers, and routed 185 nets again in 2,071 s; on its
extraction the slice then read +6.2 ps of setup at SS and +21.3 and
+10.0 ps of hold at SS and FF.

``make signoff-slice`` on g3 gave SIGNOFF PASS, 28 checks passed::

    figures: ... cell_area_um2=4315.6 ... power_mw=42.607 period_ns=1.176 setup_slack_ns=0.006226 hold_slack_ns=0.010704
    SIGNOFF PASS fcm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ============== ============== ==============
Figure                      Release 1.1    Trial g1       Trial g3
=========================== ============== ============== ==============
Sign-off                    PASS           FAIL (clocks)  PASS
Power at the workload       84.27 mW       43.55 mW       42.61 mW
Macros (18.0 mW added)      74.79 mW       34.68 mW       34.68 mW
Flip-flops                  3.56 mW        3.43 mW        2.93 mW
Clock buffers and gates     3.42 mW        3.30 mW        2.88 mW
Setup at SS                 +9.1 ps        +6.7 ps        +6.2 ps
Hold at SS and FF           +11.2, +9.2 ps +15.4, +6.1 ps +21.1, +10.7 ps
Clock slew at TT            32.4 ps        90.1 ps        30.4 ps
Port skew at SS             26.2 ps        40.9 ps        45.1 ps
Static IR drop              0.70%          0.71%          0.54%
Cells placed                31,653         31,287         30,490
Hold cells, routed          2,195          2,093          1,143
Mutants                     26/30, 15/20   27/30, 18/20   27/30, 18/20
=========================== ============== ============== ==============

Hold cells count the HB4xp67 delay cells and the BUFx2 cells that hold
repair inserted (1,115 and 28 in g3). The power split is generated by
``checks/power_breakdown.py`` from the run's own report; g3's sign-off
output is kept in ``/var/cache/fcm-trial/slice-g3``.

Not checked
~~~~~~~~~~~

Neither trial was taken to the top, and the own checks (scan, four-state,
clock tree, flat timing) were not run on either. Its route times are not
comparable with release 1.1's, since fewer threads ran on a busy machine.
