.. _gating-function:

Memory clock gates, function
----------------------------

Commit 179f305 puts each macro's read clock and write clock behind a clock
gate in ``sram_128x64_1r1w``, with the read gate on ``read_clock_en`` and the
exact read enable still on the macro (specification, Memories). The function
of that RTL was checked in three ways: a new unit test that runs the gated
slice beside a copy with the gates open, the slice's function checks of the
sign-off command, and the engine's benches.

Unit test of the gates
~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/gating/run.sh`` (in ``make unit``) builds two slices into one
Verilator simulation. The first is the RTL as it stands. The second is a
copy made at run time in the build folder, with the slice, both pipelines
and the wrapper renamed and the wrapper's ``clock_gate`` replaced by a wire,
so its macros and bypass register see every edge of ``clk``. Both take the
same inputs for 200,000 cycles, from each of seeds 1, 2 and 3. Traffic
changes every 800 to 4,000 cycles between mixed, hot, sparse, one-flow,
counter-bank flood and meter-bank flood patterns, with configuration writes
and reads one after another, the scanner running against three station
speeds, resets of one to six cycles, resets and scan starts in the
post-reset clear, and updates and commands in the first cycle of
``slice_ready``. In every cycle the test checks:

* at each of the twelve wrappers, that a cycle with ``ren`` has
  ``read_clock_en`` high and an edge on the macro's read clock
* that a cycle with ``wen`` has an edge on the macro's write clock and on
  the bypass register's clock
* that every gated clock rises only with ``clk``
* that every output of the two slices is equal, from the eighth edge on
  (``snap_flow`` and ``snap_data`` from the first beat, since they hold
  their power-up values until then)

A read that the model answers with unknown data, in a cycle with the read
clock running and no read, takes a random value in the open copy, so any
logic that used such data would show as a mismatch. The test also fails
when the traffic falls short of set counts (among them 100 reads that wait
for their bank, 2 retries, 500 scanner bank reads and 10 same-row reads and
writes). All three seeds pass, in 17 s with the build.

========================================= ========== ========== ==========
Seed                                      1          2          3
========================================= ========== ========== ==========
Updates                                   179,619    169,142    170,584
Configuration writes, reads, state reads  9,817,     9,437,     9,191,
                                          7,411,     7,218,     7,106,
                                          7,241      7,139      6,894
Retries                                   53         76         87
Scanner bank reads                        23,963     23,629     21,366
Resets                                    6          6          11
Macro reads (all twelve)                  488,371    476,649    480,919
Cycles with the read clock running        737,956    699,263    703,338
Macro writes, write clock edges           405,078    386,914    401,801
Gating violations, output mismatches      0, 0       0, 0       0, 0
========================================= ========== ========== ==========

A third of the read clock's edges (249,585 of 737,956 for seed 1) come in
cycles without a read, which is what the wider enable costs.

The test was run on changed copies of the RTL kept in the build folder
(``RTL_DIR``), and failed on every one, for all three seeds (seed 1 shown):

=================================================== ========== ==========
Change                                              Violations Mismatches
=================================================== ========== ==========
scanner term dropped from ``bank_read_clock_en``    83,184     167,610
APB read term dropped from ``config_read_clock_en`` 9,164      8,088
update term dropped from ``state_read_clock_en``    181,502    37,148
bypass register gate never opens                    405,078    46,936
a scanner read enables every counter bank           214,512    0
write gate of ``u_cfg_bank1`` on the inverted clock 11,355     0
high word of an APB read taken a cycle late         0          10,746
=================================================== ========== ==========

The last change leaves the gates alone but takes read data in a cycle
without a read. Only the output comparison sees it.

Sign-off function checks
~~~~~~~~~~~~~~~~~~~~~~~~

The slice's function checks ran on the same RTL::

    signoff run -j 4 signoff/fcm_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/slice_function

::

    FAIL  mutants      1 of 2 items passed, 188 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL fcm_slice (not signed off): 4 passed; failed: mutants

========================== ======================== ========================
Figure                     Release 1.1              Commit 179f305
========================== ======================== ========================
Bench runs                 10 of 10 pass            10 of 10 pass
Line coverage              100% (539 of 539)        100% (548 of 548)
Branch coverage            100% (195 of 195)        100% (195 of 195)
Mutants, all modules       26 of 30 (1 set aside)   25 of 30, FAIL
Mutants, control logic     15 of 20 (1 equivalent)  17 of 20 (1 equivalent)
========================== ======================== ========================

The draw took four control mutants from the new read clock enables, each
of which narrows an enable (mutants 99, 101, 105 and 110), and the slice
bench catches all four in its ``commands`` and ``reconfigure`` runs. A
stuck bit of the bypass register (mutant 8) is caught too. No mutant widened
an enable, so none was proved equivalent on that account. The one
equivalent mutant, 91 (``s2_metered`` stuck at 1 in ``write_hit2``), is the
same as in release 1.1.

The mutant check fails: 25 of 30 against a bar of 26. Four of the five
survivors in the full draw are release 1.1's age survivors, and the fifth,
mutant 9, is new with the gates. No bench of the slice can catch any of
them, so no bench change alone can bring the check back to its bar. Until
the RTL or the sign-off configuration changes, ``make ci`` fails in
``ci-slice-function``.

Survivors
~~~~~~~~~

=========== ============================================ ======================================
Mutant      Change                                       Disposition
=========== ============================================ ======================================
all 9       clock pin of ``u_meter.u_cfg_bank1``'s       The macro writes on the falling edge,
            write gate inverted                          with the row and data that it would
                                                         write on the next rising one, since
                                                         both come from registers. Only a read
                                                         of that row at the rising edge could
                                                         tell, and it takes the bypass. No
                                                         output changes, but the command's
                                                         proof left it undecided. The gating
                                                         test catches it (gated clock rises
                                                         with ``clk`` low).
control 96  every counter bank enabled on a scanner      As in release 1.1, the extra reads are
            read                                         never used. They now come without the
                                                         read clock, and the gating test
                                                         catches them.
all 2       tick reads meter *i* xor 8's age for the     As in release 1.1, the slice reaches
            limit                                        one age tick, 2 cycles after
                                                         ``slice_ready``, while every age is 2,
                                                         and the next at 2\ :sup:`31` cycles.
                                                         Caught by the new age unit test.
all 14      bit 1 of the age stuck at 0 in ``age + 1``   as mutant 2
all 16      bit 1 of ``age + 1`` stuck at 1              as mutant 2
all 23      meter 159's tick written to meter 157        as mutant 2 (the meter unit test
                                                         misses it)
control 92  ``age != 3`` inverted                        as mutant 2
control 106 ``age != 3`` stuck at 1                      as mutant 2
=========== ============================================ ======================================

``tests/unit/age/run.sh`` (in ``make unit``) drives ``fcm_meter_age`` on its
own, with a tick in one cycle of six, configuration and state writes to a
group of eight meters that changes every 2,000 cycles and to random ones,
and a reset every 50,000 cycles. Over 200,000 cycles it compares
``sample_full`` with a reference of all 256 ages in every cycle, and every
age as well. The six age survivors were written into copies of the RTL as
described in the table. The age test fails on each of them, at
``sample_full`` (1,041 mismatches for mutant 23, over 12,000 for the others),
and the meter unit test fails on every one but mutant 23.

Engine benches
~~~~~~~~~~~~~~

::

    signoff run -j 4 signoff/fcm_engine.toml --only lock,design,bench --out build/signoff/engine_bench

gave lock, design and bench PASS (16 of 16 bench items, 34 s) on commit
7c64de7, whose RTL and benches are those of 179f305. The engine's coverage
and mutants were not run, since they need about 28 GB.

Not checked
~~~~~~~~~~~

The gating test runs in two-state logic only, with ``scan_en`` low
throughout, so the gates' test enable and the macros after a shift are not
covered. Gate-level simulation, power and the layout were not run on this
RTL.
