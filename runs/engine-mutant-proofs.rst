.. _engine-mutant-proofs:

Mutant proofs at the top
------------------------

The top's mutant check draws its mutants in the flat RTL of the engine, the
eight slices included, and tries every survivor for equivalence. For that
the sign-off command builds two gate-level models of the whole design in
Yosys, each on one core and side by side, while the bench runs start: one
for the proofs (``mutants/proofs/proof.log``) and one that follows how far a
difference can spread (``spread.log``). A clean checkout run on a second
machine of the same kind (15 cores, 47 GB) gave release 1.1's figures in
``make signoff`` (15,647 s), and its top's mutant check passed with 28 of
30 and 20 of 20, but noted that the survivors were not tried for
equivalence because yosys had exited with -9 while it built the proof
model.

Cause
~~~~~

Exit -9 is a kill from outside the command. A time-out of the command's own
is reported as a tool that had not finished, and the model steps take about
nine minutes, well inside their time-out, which ``patience = 8`` multiplies.
The kill came from the kernel's out-of-memory killer, which picks the
largest process, and that is one of the two models.

The model steps of release 1.1's top sign-off on this machine logged their
own peaks::

    End of script. ... time: 534.16s, user: 542.19s, system: 30.57s, MEM: 14718.11 MB peak
    End of script. ... time: 507.99s, user: 518.57s, system: 27.27s, MEM: 14557.86 MB peak

Both started at 05:15, 85 s into the run, and ended at 05:24:18 and
05:23:53. The other checks' tool runs of that run were repeated alone from
their ``.cmd`` files, on copies in a build folder outside the repository
(``/usr/bin/time -v``):

================================== ============ ========= =================
Tool run (release 1.1, top)        Peak         Time      Side by side at
                                                          05:21 to 05:24
================================== ============ ========= =================
proof model (yosys, log)           14.4 GiB     534 s     yes
spread model (yosys, log)          14.2 GiB     508 s     yes
routing tile (openroad, 4 threads) 8.40 GiB     49 s      two in turn
IR drop, VDD (openroad)            3.07 GiB     112 s     from 05:22:17
power grid, VSS (openroad)         2.36 GiB     74 s      until 05:21:01
timing, func at SS (sta)           2.77 GiB     87 s      audits until 05:21
DRC window (klayout)               0.41 GiB     35 s      about eight
gate-level run (Verilator)         0.02 GiB     20 s      up to eight
================================== ============ ========= =================

The largest python process in the kernel's lists below, most likely the
command's own, held 4.8 to 10.1 GiB.
Summed over release 1.1's timeline (each run at its peak, the own process at
10.1 GiB), the run peaks at 53.8 GiB 7.9 minutes in, when both models, a
routing tile, the power run and eight DRC windows are up, against 47 GiB of
memory. Not every peak meets, so the run may or may not survive: release 1.1
did here, and the second machine did not.

The kernel log of this machine holds seven out-of-memory kills, all during
earlier top sign-offs (its process lists name the scripts of trials t12,
t14 and t15):

======================== =============== ==========================================
Time (UTC)               Killed          Largest processes (GiB)
======================== =============== ==========================================
25 Dec 07:40:20          yosys 12.4      yosys 12.4, yosys 12.2, python 4.8, sta 4.2
25 Dec 07:43:12          yosys 12.7      yosys 12.7, 9.1, 8.9, python 6.3, sta 4.2
25 Dec 07:47:06          yosys 12.1      yosys 12.1, 11.9, python 9.6, openroad 7.4
25 Dec 11:49:44          openroad 11.8   openroad 11.8, python 10.1, yosys 9.8, 9.8
25 Dec 11:52:07          openroad 11.8   openroad 11.8, yosys 11.3, 10.9, python 7.6
25 Dec 11:54:09          yosys 14.0      yosys 14.0, 13.6, python 10.1, openroad 5.5
25 Dec 17:44:38          yosys 13.5      yosys 13.5, 13.5, python 8.5, openroad 8.4
======================== =============== ==========================================

The two openroad kills fell while a slice build ran beside the top's
sign-off (record Slice on version 2 of the port budgets).

The proofs themselves have a time limit that patience does not lift. Each
proof runs in ``yosys-abc`` under ``prlimit --cpu=20`` (20 s of CPU), and the
spread analysis under 8 s plus 1 s per MB of its model (54 s at the top). At
the top's size the proof does not get past its first steps in 20 s: all 50
proof logs of release 1.1 on this machine (and of release 1.0) are empty,
because abc's output was still in its buffer when it was killed. Proofs 6
and 10, repeated from their ``.cmd`` files on a copy of release 1.1's
``proof.blif`` with each survivor's switch set, ended the same way (signal
9 after 19.5 s of CPU, 0.44 GiB, nothing printed). So even where the models
are built, no proof at the top can end, every survivor stays a survivor,
and the check says "0 others proved equivalent".

The fix
~~~~~~~

``make signoff-engine`` now runs the top's sign-off with ``-j 4`` instead
of ``-j 8``, so at most four tool runs stand beside each other. While the
two models build, that leaves room for two more runs: the largest pair is a
routing tile and the IR run. The command is unchanged, and the top keeps one
run with one verdict. Splitting the function checks into a run of their own
was tried first (commit dd84014) and dropped, because each of the two runs
then ends with SIGNOFF PARTIAL and no single report gives the top's
verdict.

=============================== ================================ ================================
Figure                          Before (``-j 8``)                After (``-j 4``)
=============================== ================================ ================================
Memory while the models build   53.8 GiB summed (estimate)       41.0 GiB with the command's own
                                                                 process at its measured 0.9 GiB,
                                                                 50.2 GiB if the 10.1 GiB python
                                                                 process of the kernel's lists is
                                                                 the command's (estimates)
Top sign-off time               39.5 min                         not measured
=============================== ================================ ================================

The second figure is still above the machine's 47 GiB, so ``-j 4`` lowers
the risk but does not rule it out. The next ``make signoff`` measures it.

The function run alone (the split's first run) was started once on commit
dd84014 (``-j 4``, the slice views of release 1.1, without ``--record``) when
36 GiB were available. Lock, design, bench and coverage passed in 99 s. The
two models grew side by side to 11.9 and 11.5 GiB in 5.5 minutes (24.3 GiB
with the command's own 0.9 GiB), and the run was stopped there by its memory
watch, because other runs on the machine had taken the free memory below
4 GiB. So the models' peak, time and mutant figures on this RTL were not
measured.

Survivors
~~~~~~~~~

Both survivors of release 1.1 stay survivors, and the proof cannot decide
either of them at the top. Each was repeated from its ``.cmd`` file as
above, and again with no CPU limit for 15 minutes (stopped by ``timeout``),
which printed only the first steps::

    No output failed in 0 frames.  Time =     0.24 sec
    Reached local conflict limit (500).

=========================================== ================== ================== ==========================================
Survivor (release 1.1 draw)                 Spread analysis    Proof              What it means
=========================================== ================== ================== ==========================================
6: ``fcm_meter_age.sv:39``,                 undecided at its   undecided, cut at  A real change. An age of 1 sampled in a
``'sample_age[0] & tick'`` stuck at 0 in    54 s limit         20 s of CPU, and   tick cycle reads as not full. Ticks come
``u_slice0.u_meter.u_age.sample_full``                         no verdict in 15   every 2\ :sup:`31` cycles, and an age of 1
                                                               minutes without    meets one only at the second tick,
                                                               the limit          2\ :sup:`32` cycles (5.1 s) after ready.
10: ``fcm_timestamp.sv:22``,                may show at an     the same           A real change. A time read (command 5)
``u_timestamp.engine_time[27]`` stuck at 0  output (frame                         returns bit 27 of the count, first set
                                            146)                                  2\ :sup:`27` - 3 cycles (158 ms) after
                                                                                  ready.
=========================================== ================== ================== ==========================================

Neither is equivalent: each changes an output, but only after far more
cycles than a bench run may take, and no bounded proof reaches that depth,
so no counterexample was produced. The spread analysis follows where a
difference may go without its values, so its "may show" for survivor 10 is
no counterexample either. The bars allow for such survivors (28 of 30
against 26).

Not run
~~~~~~~

No ``make signoff`` and no top sign-off ran to its end after the change, so
the figures marked as estimates stand on release 1.1's logs. The proof model step was also repeated alone from its ``.cmd`` file,
on the model of commit dd84014, kept from a mutant check that was started
for it and stopped once its models were written. It reached 12.8 GiB in
5 min 14 s, in its constant-folding pass, and was stopped there by its
memory watch when another run started beside it. Its peak and time
alone were therefore not measured, and the table above takes them from
release 1.1's log. The layout checks' peaks were measured one tool run at a
time, and their sum assumes that the runs of release 1.1's timeline would
overlap in the same way.
