.. _bench-wire-stations:

Benches on the wire stations
----------------------------

The engine bench was brought to the specification of the wire stations
(Latency, Engine time, Time unit and age, Snapshot scanner, Core reset, APB
reset) and run on the RTL at commit f8d0c47 with the bench at commit
cffde1d. The slice RTL did not change, and the slice bench was run at commit
f23f478. The figures below come from these runs::

    signoff run -j 4 signoff/fcm_engine.toml --only bench,coverage,mutants
    signoff run -j 4 signoff/fcm_slice.toml --only bench,coverage,mutants

========================== ====================== ======================
Figure                     Engine                 Slice
========================== ====================== ======================
Bench runs                 12 of 12 pass          10 of 10 pass
Updates per cycle          1.0                    1.0
Result latency             16 cycles              6 cycles (port)
Simulation, all runs       18.4 s                 0.8 s
Line coverage              100% (1,031 of 1,031)  100% (539 of 539)
Branch coverage            100% (400 of 400)      100% (195 of 195)
Mutants, all modules       28 of 30               26 of 30 (1 set aside)
Mutants, control logic     20 of 20               15 of 20 (1 equivalent)
========================== ====================== ======================

Before the last bench change the engine draw left mutant 28 alive:
``res_data`` kept out of the core reset, so the port went on showing the last
result through the reset and the clear. The specification (Core reset) has
every register reset before ``rst_n`` rises and no port showing a value from
before the reset, and the bench now holds ``res_data`` to that from the
second edge of the reset until the next result. The ``resets`` run catches
the mutant (27 of 30 before, 28 of 30 after).

Reset cases
~~~~~~~~~~~

The engine run ``handshake`` starts from a random state
(``+verilator+rand+reset+2``), resets the core alone, then the APB domain
alone, then both, each for its minimum length (7 cycles of ``clk``, 4 of
``apb_pclk``). It then sweeps a configuration write, a time read and a
configuration read with 315 resets of minimum length: the core reset at
every core cycle from the COMMAND write until ``busy`` reads low (62
cycles), and the APB reset alone and both resets together at two or three
points in every APB cycle of the same span. After a core reset alone, a
command still waiting must hold ``busy`` through the clear and run after it,
and one that had finished must leave the cleared word. After an APB reset the
first transfer comes in the first cycle, the registers read their reset
values and the core keeps its traffic. After both, no command survives.

The ``apb_reset`` run lets a state read wait under a one-bank flood in
slices 0, 3, 4 and 7, resets the APB domain ten cycles into it and writes the
next command in the first cycle after the reset. On the RTL before commit
1b24f3c the time read ended with retry and zero data, and the write of zero
to meter 0 was lost (Design review, Wire stations, row W1)::

    ERROR ... command 5 after an APB reset during a waiting read of slice 0 ended with retry
    ERROR ... meter 0 configuration 808c00461aaa0d55, retry 0, after a write of zero ...

``rec_tvalid`` must now be low from the first edge after ``rst_n`` falls. On
the same earlier RTL it stayed high for up to six edges (row W2), and the
``resets`` and ``handshake`` runs fail with ``rec_tvalid high in core reset``.
Both runs pass from commit 1b24f3c on.

The slice run ``reset`` cuts a configuration write, a configuration read and
a state read with a reset at each of the 15 cycles after the command beat, and
drives an update, a read and a scan start in the first cycle of
``slice_ready``. The read must return the cleared word, and no response may
follow the reset.

Each new check was seen to fail on a changed copy of the RTL or bench kept
outside the repository: an APB reset that leaves the request up, commands
started during the clear, an acknowledge kept through a core reset, a result
register reset one cycle late, a skid buffer that leaves a gap after each
transfer, the east end's reset one register later, and the first-cycle
access moved one cycle early or never sent.

Surviving mutants
~~~~~~~~~~~~~~~~~

No bench reaches these. The slice's engine time starts at 2\ :sup:`64` - 130
and wraps to 0 two cycles after ``slice_ready`` rises, which gives one age
tick before any configuration or state write can land. At that tick every
age is 2, so a mutant that changes only how a tick treats ages of 0, 1 or 3,
or treats one meter unlike the others, needs the second tick at engine time
2\ :sup:`31` (about 2.5 s).

============ ======================================================== =====================================
Level, id    Mutant                                                   Why no bench reaches it
============ ======================================================== =====================================
engine 6     ``sample_age[0] & tick`` stuck at 0 (``fcm_meter_age``)  needs age 1 at a tick: second tick
engine 10    ``u_timestamp.engine_time[27]`` stuck at 0               only command 5 shows it, after
                                                                      2\ :sup:`27` cycles (158 ms)
slice 2      tick reads the age of meter *i* xor 8 for the limit      all ages equal at the first tick
slice 14     bit 1 of the age stuck at 0 in ``age + 1``               age 2 ticks to 1, not 3, and only
                                                                      never-configured meters keep it,
                                                                      whose zero buckets color alike
slice 16     bit 1 of ``age + 1`` stuck at 1                          differs only from an age of 0
slice 23     meter 159's tick written to meter 157                    meter 159 stays at 2 instead of 3,
                                                                      both full
slice 92     ``age != 3`` inverted                                    age 2 stays 2 at the first tick, full
slice 103    ``age != 3`` stuck at 1                                  differs only from an age of 3
slice 109    reset age 0 instead of 2                                 a reset also clears the
                                                                      configuration, and a write sets the
                                                                      age to 2, so zero buckets hide it
slice 96     every bank read on a scanner lookup                      the extra reads go to banks no
                                                                      update reads in that cycle, and
                                                                      their data is not used
slice 110    write clock gate always on (``fcm_meter_cmd``)           the write word is used only in the
                                                                      cycle of ``write_apply``
============ ======================================================== =====================================

Open points
~~~~~~~~~~~

``rec_tdata`` still shows the record it held when ``rst_n`` fell, with
``rec_tvalid`` low, through the reset and the clear (``resets`` run, first
core reset at 2.3 us: the record of flow 2672, at commit f8d0c47). The skid buffer's
two data entries have no reset. The specification (Core reset) says that no
port shows a value from before the reset, while AXI4-Stream leaves TDATA free
while TVALID is low. The bench does not check ``rec_tdata`` in reset until
the specification settles which applies.

Gate-level simulation, the other sign-off checks and the slice's own run on
the final layout were not run here.
