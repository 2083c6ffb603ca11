.. _gating-function:

Memory clock gates, function
----------------------------

Each macro's read clock and write clock run behind a clock gate in
``sram_128x64_1r1w``, with the read gate on ``read_clock_en`` and the exact
read enable still on the macro (specification, Memories). Since commit
181d597 the wrapper no longer keeps the write data for its same-row bypass.
It takes ``held_wdata`` instead, which the pipelines hold in one gated
register for each write-data group:

============= ========================== ======================= =============================
Group         Register                   Gate                    Loads when
============= ========================== ======================= =============================
Byte banks    ``held_bytes``             ``u_held_gate``         ``clear_busy || evict_valid``
Packet banks  ``held_packets``           ``u_held_gate``         ``clear_busy || evict_valid``
Configuration ``held_config``            ``u_held_config_gate``  ``clear_busy || write_apply``
Meter state   ``held_state``             ``u_held_state_gate``   ``clear_busy || s6_metered``
============= ========================== ======================= =============================

Every figure below was made on commit aa7d8b4 of the test branch, whose RTL
is that of 181d597. The function was checked in four ways: the gating unit
test against a copy of the slice with the gates open, a new unit test of the
memories' read data, the slice's function checks of the sign-off command,
and the engine's benches.

Unit test of the gates
~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/gating/run.sh`` (in ``make unit``) builds two slices into one
Verilator simulation. The first is the RTL as it stands. The second is a
copy made at run time in the build folder, with the slice, both pipelines
and the wrapper renamed, and with the wrapper's two gates and the three held
gates replaced by a wire, so its macros and held registers see every edge
of ``clk``. The script stops if it does not find those five gates. Both
slices take the same random traffic for 200,000 cycles from each of seeds 1,
2 and 3 (mixed, hot, sparse, one-flow and bank-flood patterns, configuration
writes and reads, the scanner against three station speeds, resets and scan
starts in the clear). In every cycle the test checks:

* at each of the twelve wrappers, that a cycle with ``ren`` has
  ``read_clock_en`` high and an edge on the macro's read clock, and that a
  cycle with ``wen`` has an edge on the macro's write clock
* at each of the four groups, that a cycle in which any of its banks writes
  has an edge on the held register's clock, and that in the cycle after a
  same-row read and write the held register holds the write data of that
  cycle
* that every gated clock rises only with ``clk``
* that every output of the two slices is equal, from the eighth edge on

The test also fails when the traffic falls short of set counts, or when a
group sees no write or no same-row bypass. All three seeds pass, in 15 s
with the build.

========================================= ========== ========== ==========
Seed                                      1          2          3
========================================= ========== ========== ==========
Updates                                   179,619    169,142    170,584
Macro reads (all twelve)                  488,371    476,649    480,919
Cycles with the read clock running        737,956    699,263    703,338
Macro writes, write clock edges           405,078    386,914    401,801
Held clock edges, counter                 111,714    107,312    109,922
Held clock edges, configuration           10,623     10,266     10,727
Held clock edges, state                   164,571    155,384    158,942
Held words checked after a same-row read  9,440      9,489      8,661
Gating violations, output mismatches      0, 0       0, 0       0, 0
========================================= ========== ========== ==========

No held clock edge came in a cycle without a write of its group.

The test was run on changed copies of the RTL in the build folder
(``RTL_DIR``) and failed on every one, for all three seeds (seed 1 shown):

=================================================== ========== ==========
Change                                              Violations Mismatches
=================================================== ========== ==========
scanner term dropped from ``bank_read_clock_en``    83,184     167,610
APB read term dropped from ``config_read_clock_en`` 9,164      8,088
update term dropped from ``state_read_clock_en``    181,502    37,148
``u_held_gate`` never opens                         227,558    33,501
``u_held_gate`` misses the writes of bank 3         53,985     6,485
``u_held_config_gate`` misses the writes of bank 1  5,012      634
second beat of an APB read taken a cycle late       0          10,746
a scanner read enables every counter bank           214,512    0
write gate of ``u_cfg_bank1`` on the inverted clock 11,355     0
=================================================== ========== ==========

The late second beat (``rsp_data <= read_word[63:32]`` in ``fcm_meter_cmd``)
leaves the gates alone but uses read data from a cycle without a read, so
only the output comparison sees it.

Read data of the memories
~~~~~~~~~~~~~~~~~~~~~~~~~

The design review (Macro clock gates, rows P1 and P5) asks for two checks
to stay in the repository: that no read ever comes with ``read_clock_en``
low, and that no logic uses read data from a cycle without a read. With the
read clock stopped the macro model holds its last word, so the locked
benches alone could pass on logic that used it.

``tests/unit/memories/run.sh`` (in ``make unit``) copies ``rtl/`` into the
build folder and puts a checking wrapper in place of ``sram_128x64_1r1w``.
The checking wrapper has the same ports and gates. It keeps ``read_last``,
``ren`` of the cycle before on the free clock, and returns the held write
data after a same-row read and write, the macro's word after a read, and a
new random 64-bit word after any other cycle. It raises ``$error`` on every
edge with ``ren`` high and ``read_clock_en`` low. The script then runs the
meter and counter unit tests on the copy, and builds the slice and engine
benches with the files and runs that the two design files list, with the
Verilator options of ``tb/run.sh``. It runs all 22 bench runs four at a
time with ``+period_ns`` added last, and judges each as sign-off does.
Verilator's error limit is raised so that every read outside the read clock
is counted. The test fails if either unit test fails, if any bench run fails
or if any read was counted.

On the RTL the test passes in 136 s (meter 10 s, counter 67 s, the
benches' builds and runs 59 s): both unit tests pass, 22 of 22 bench runs
pass, and no read was counted. The whole of ``make unit`` passes in 4 min 0 s.

========================================== ========== ========== ========== ==========
Change                                     Meter test Counter    Bench runs Reads with
                                                      test       failed     the enable
                                                                            low
========================================== ========== ========== ========== ==========
none                                       pass       pass       0 of 22    0
second beat of an APB read a cycle late    fail       pass       14 of 22   0
the same, with the real wrapper            fail       pass       10 of 22   not counted
scanner term dropped from                  pass       fail       15 of 22   82,696
``bank_read_clock_en``
a scanner read enables every counter bank  pass       pass       15 of 22   1,001,978
========================================== ========== ========== ========== ==========

With the real wrapper the late second beat is caught only where a read
clock edge without a read follows the read and returns the model's unknown
data. The checking wrapper adds slice ``distance``, ``ages`` and ``reset``
and engine ``distance``, which see the held word with the real one. The
counter unit test passes on the last change because the extra reads change
no output, but the wrapper counts 189,092 of them in its runs.

Sign-off function checks
~~~~~~~~~~~~~~~~~~~~~~~~

The slice's function checks ran on the same commit::

    signoff run -j 4 signoff/fcm_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/slice_function

::

    PASS  coverage     3 of 3 items passed, 38 s
    PASS  bench        13 of 13 items passed, 40 s
    FAIL  mutants      1 of 2 items passed, 215 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL fcm_slice (not signed off): 4 passed; failed: mutants

========================== ======================== ========================
Figure                     Release 1.1              Commit aa7d8b4
========================== ======================== ========================
Bench runs                 10 of 10 pass            10 of 10 pass
Line coverage              100% (539 of 539)        100% (553 of 553)
Branch coverage            100% (195 of 195)        100% (195 of 195)
Mutants, all modules       26 of 30 (1 set aside)   25 of 30, FAIL
Mutants, control logic     15 of 20 (1 equivalent)  17 of 20 (1 equivalent)
========================== ======================== ========================

The control draw took four mutants from the read clock enables, each of
which takes some reads out of an enable (mutants 99, 101, 105 and 110), and the slice bench
catches all four in its ``commands`` and ``reconfigure`` runs. An inverted
``bypass_hit`` (mutant 9) is caught too. No mutant fell on a held register
or its gate. The one equivalent mutant, 91 (``s2_metered`` stuck at 1 in
``write_hit2``), is the same as in release 1.1.

The mutant check fails: 25 of 30 against a bar of 26. Four of the five
survivors in the full draw are release 1.1's age survivors (2, 14, 16 and
23), and the fifth, mutant 8, is new with the gates. No slice bench can
catch any of them, for the reasons in the table below, so no bench change
can bring the check back to its bar without a change of the RTL. At that
commit ``make ci`` fails in ``ci-slice-function``. The next RTL change, the
age gates, moved the draw (section After the age gates).

Survivors
~~~~~~~~~

=========== ============================================ ======================================
Mutant      Change                                       Disposition
=========== ============================================ ======================================
all 8       clock pin of ``u_meter.u_cfg_bank1``'s       The macro writes on the falling edge,
            write gate inverted                          with the row, data and enable that it
                                                         would write on the next rising one,
                                                         since all come from registers. Only a
                                                         read of that row at the rising edge
                                                         could tell, and it takes the bypass.
                                                         No output changes in a zero-delay
                                                         simulation, but the command's proof
                                                         left it undecided. The gating test
                                                         catches it (gated clock rises with
                                                         ``clk`` low).
control 96  every counter bank enabled on a scanner      The extra reads are never used, so no
            read                                         output changes. They come without the
                                                         read clock, and the gating and
                                                         memories tests catch them.
all 2       tick reads meter *i* xor 8's age for the     As in release 1.1, the slice reaches
            limit                                        one age tick, 2 cycles after
                                                         ``slice_ready``, while every age is 2,
                                                         and the next at 2\ :sup:`31` cycles.
                                                         The age unit test catches it.
all 14      bit 1 of the age stuck at 0 in ``age + 1``   as mutant 2
all 16      bit 1 of ``age + 1`` stuck at 1              as mutant 2
all 23      meter 159's tick written to meter 157        as mutant 2 (the meter unit test
                                                         misses it)
control 92  ``age != 3`` inverted                        as mutant 2
control 106 ``age != 3`` stuck at 1                      as mutant 2
=========== ============================================ ======================================

``tests/unit/age/run.sh`` (in ``make unit``) compares ``fcm_meter_age`` with
a reference of all 256 ages for 200,000 cycles, with a tick in one cycle of
six. The six age survivors were written into copies of this commit's RTL as
the table describes. The age test fails on each, at ``sample_full`` (1,041
mismatches for mutant 23, 12,191 to 123,599 for the others), and the meter
unit test fails on every one but mutant 23.

After the age gates
~~~~~~~~~~~~~~~~~~~

Commit 28367e1 put the 512 age flip-flops behind one clock gate for each
group of 16 meters, so the mutants draw from new text in
``fcm_meter_age``. The same function checks on main at commit 179df18
(``--out /var/cache/fcm-trial/fn_main``)::

    PASS  coverage     3 of 3 items passed, 48 s
    PASS  bench        13 of 13 items passed, 48 s
    PASS  mutants      2 of 2 items passed, 150 s

Lines 553 of 553 and branches 195 of 195 are covered. The full draw caught
27 of 30 and the control draw 18 of 20, with 2 more proved equivalent.

=========== ============================================ ======================================
Mutant      Change                                       Disposition
=========== ============================================ ======================================
all 9       clock pin of ``u_meter.u_cfg_bank1``'s       as mutant 8 above; the gating test
            write gate inverted                          catches it
all 15      bit 1 of a constant inverted in an age       tick-dependent as mutant 2 above;
            write of group 12                            the age unit test fails on a copy
all 24      bit 1 of ``group_age + 1`` stuck at 0 in     as mutant 2 above; the age unit test
            group 11                                     fails on a copy
control 97  every counter bank enabled on a scanner      as mutant 96 above
            read
control 99  ``config_meter == 16 * group + j``           a configuration write sets every other
            inverted in group 12                         age of group 12 to two; the age unit
                                                         test fails on a copy
=========== ============================================ ======================================

The copies for mutants 15, 24 and 99 were written by hand from the
command's descriptions, so their exact bit may differ from the drawn one.

Engine benches
~~~~~~~~~~~~~~

::

    signoff run -j 4 signoff/fcm_engine.toml --only lock,design,bench --out build/signoff/engine_bench

gave lock, design and bench PASS on the same commit (16 of 16 bench items,
33 s). The engine's coverage and mutants were not run, since they need about
28 GB.

Not checked
~~~~~~~~~~~

The gating and memories tests run in two-state logic with ``scan_en`` low
throughout (only the counter unit test's Icarus run is four-state), so the
gates' test enable and the macros after a shift are not covered. The
memories test counts reads from time zero, so a bench run with a random
start could report a read before its reset. None did. Gate-level simulation,
power and the layout were not run on this RTL.
