.. _power-baseline:

Power baseline
--------------

Release 1.1 (commit 0c1c034, record Release 1.1) is the baseline for the
power and area recovery work. This record splits the power of its two
sign-off runs, ``signoff run signoff/fcm_slice.toml --record`` and
``signoff run signoff/fcm_engine.toml --record`` inside ``make signoff``,
by cell class and by RTL unit. Nothing was run again: the tables come from
the runs' own power reports.

How sign-off measures power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's power check (``power/power.tcl``, ``power.log``) reads the final
layout and its TT extraction into OpenSTA, at the typical corner (TT) in
functional mode, with only the ports' drivers and loads taken from the
mode's SDC. The activity of every pin (100% annotated) comes from a
simulation of the final netlist without cell delays, so glitch power is left
out: the slice bench's run ``test=workload`` for the slice (4,457 updates at
one per cycle into the one slice, two snapshot passes) and the engine bench's
run ``test=workload`` for the top, both at the 1.176 ns clock. OpenSTA writes
each leaf cell's internal, switching and leakage power to
``power/instances.tsv``. Sign-off then adds a fixed figure to some
instances, which ``instances.tsv`` does not hold:

- in the slice, ``power.macro_mw`` (``signoff/fcm_slice.limits.toml``) adds
  the specification's 1.5 mW estimate to each of the twelve
  ``fakeregfile_128x64`` macros, on top of the power that their Liberty
  gives;
- in the top, each ``fcm_slice`` instance counts with the 84.27 mW of the
  slice's own run (its timing model carries no power), so the slices stand
  at the slice bench's activity, not at what the engine's workload gives
  each of them.

Its clock, sequential and combinational figures split the standard cells by
the GROUP lines of ``power/clocks.log``: every cell with a clock on an
output is clock (clock buffers and clock gates), every register is
sequential, the rest combinational; macros and blocks are counted apart.

The macros
~~~~~~~~~~

The register file's Liberty (``power/macro0.lib``, the kit's
``fakeregfile_128x64.lib``) charges 1.345 pJ on every rise and every fall
of ``rclk`` and of ``wclk``, whatever ``ren_in`` and ``wen_in`` say. In
release 1.1 both clocks of every macro run ungated (the activity file gives
each ``rclk`` and ``wclk`` 1.70 x 10^9 transitions a second, two per
1.176 ns cycle), so each macro draws 4 x 1.345 pJ / 1.176 ns = 4.575 mW of
clock-pin power whether it is used or not. Per macro, from
``instances.tsv``: internal 4.579 to 4.584 mW (the rest is 0.013 pJ on each
read-data transition), switching 0.004 to 0.077 mW on its output nets,
leakage 0.129 mW (128.9 uW in the Liberty), so 4.71 to 4.79 mW from the
Liberty, and 6.21 to 6.29 mW with the 1.5 mW added. The twelve take
56.79 mW from their Liberty and 18.00 mW added, 74.79 mW in all: 89% of the
slice.

The slice
~~~~~~~~~

``fcm_slice``, sign-off run of release 1.1, 84.274 mW (report.json
``power_mw``). Added is the 1.5 mW per macro; Total is what sign-off
counts.

fcm_slice, by cell class (mW):

================ ===== ======== ========= ======= ====== ======
                 Cells Internal Switching Leakage  Added  Total
================ ===== ======== ========= ======= ====== ======
macros              12   54.981     0.261   1.547 18.000 74.789
flip-flops        4491    3.333     0.223   0.001  0.000  3.557
clock gates         28    0.020     0.008   0.000  0.000  0.028
clock buffers      751    1.743     1.650   0.000  0.000  3.393
hold cells        2300    0.041     0.049   0.000  0.000  0.089
repair buffers    2566    0.194     0.827   0.003  0.000  1.024
tie cells          772    0.000     0.000   0.000  0.000  0.000
logic            20745    0.685     0.704   0.003  0.000  1.393
taps and endcaps  2649    0.000     0.000   0.000  0.000  0.000
fill and decap   42304    0.000     0.000   0.000  0.000  0.000
all              76618   60.997     3.722   1.555 18.000 84.274
================ ===== ======== ========= ======= ====== ======

fcm_slice, by unit (mW):

============================= ===== ======== ========= ======= ====== ======
                              Cells Internal Switching Leakage  Added  Total
============================= ===== ======== ========= ======= ====== ======
fcm_slice (own logic)          2749    0.368     0.256   0.001  0.000  0.624
u_counter                      5759    1.292     0.840   0.001  0.000  2.132
u_counter/u_bytes_bank*         730   18.428     0.200   0.516  6.000 25.145
u_counter/u_packets_bank*       542   18.400     0.118   0.516  6.000 25.034
u_counter/u_scanner            2938    0.304     0.184   0.001  0.000  0.489
u_counter/u_window             1757    0.441     0.183   0.001  0.000  0.625
u_meter                       11395    2.092     1.051   0.003  0.000  3.146
u_meter/u_age                  4343    0.538     0.025   0.001  0.000  0.564
u_meter/u_cfg_bank*             458    9.228     0.030   0.258  3.000 12.516
u_meter/u_cmd                   389    0.020     0.008   0.000  0.000  0.029
u_meter/u_state_bank*           411    9.251     0.050   0.258  3.000 12.559
clock tree from the root        194    0.634     0.777   0.000  0.000  1.411
taps, endcaps, fill and decap 44953    0.000     0.000   0.000  0.000  0.000
all                           76618   60.997     3.722   1.555 18.000 84.274
============================= ===== ======== ========= ======= ====== ======

The slice's synthesis flattened the design (``flow/slice/1_synth.tcl``), so
only its registers, clock gates, macros and the ties on the macros' pins
keep a hierarchical name (``u_meter.read_bank$_DFFE_PP_``); the 20,745
cells of logic are ``_NNNNN_`` and the flow's own cells have flow names. The
generator gives each of these the unit of most of its loads, followed
forward through such cells to the registers and clock gates that they feed,
else the unit of most of its drivers (1,281 cells, mostly the output
buffers and the hold cells before the output ports). A clock buffer takes
the unit of the clock gate that feeds it, through other clock buffers; the
194 between the clock port and the gates (the main tree to the registers
and the macros' clock trunks) are the shared tree. So the unit figures are
by connection, not by the RTL's boundaries: the meter's purely combinational modules
(``fcm_meter_product``, ``fcm_meter_bound``, ``fcm_meter_decide``,
``fcm_meter_bucket``), which have no register of their own, fall in
``u_meter``, and the logic that drives a macro's address or data in the
pipeline that drives it. The four tie cells with only macro pins around them
go to the slice's own module. The ``*_bank*`` rows are the twelve
``sram_128x64_1r1w`` wrappers (four, four, two and two), each with its
macro, the 64 TIEHI cells on its write mask and what synthesis left of its
bypass registers (it merged those that banks with the same addresses and
write data hold alike, so 65, 64 or 1 per bank).

Against the known figures: 84.27 mW in all; the twelve macros 74.79 mW;
the standard cells 9.485 mW, of which clock 3.421 mW (751 clock buffers
3.393, 28 clock gates 0.028), sequential 3.557 mW (4,491 flip-flops) and
combinational 2.507 mW (logic 1.393, repair buffers 1.024, hold cells
0.089), as sign-off's ``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw``. Sign-off's leakage figure, 1.555 mW, is the
leakage of the whole slice, and 1.547 mW of it is the macros' (12 x
0.129 mW): the standard cells leak 0.008 mW, inside the 9.485 mW. The clock
tree and the flip-flops take three quarters of the standard cells' power;
the 2,300 hold cells take 0.089 mW.

The top
~~~~~~~

``fcm_engine``, sign-off run of release 1.1, 679.165 mW (report.json
``power_mw``). The eight slices appear as instances of the hardened block
``fcm_slice``, each at the slice run's 84.274 mW (Added); all the other
rows are the top's own cells.

fcm_engine, by cell class (mW):

=========================== ====== ======== ========= ======= ======= =======
                             Cells Internal Switching Leakage   Added   Total
=========================== ====== ======== ========= ======= ======= =======
hardened blocks                  8    0.000     0.000   0.000 674.192 674.192
flip-flops                    8984    1.658     0.059   0.003   0.000   1.720
clock gates                    118    0.054     0.007   0.000   0.000   0.061
clock buffers                 1093    1.163     0.971   0.001   0.000   2.135
hold cells                    4932    0.034     0.021   0.001   0.000   0.055
repair buffers                3825    0.122     0.222   0.002   0.000   0.347
tie cells                      328    0.000     0.000   0.000   0.000   0.000
logic                        15857    0.190     0.463   0.002   0.000   0.655
taps and endcaps              8148    0.000     0.000   0.000   0.000   0.000
fill and decap              777570    0.000     0.000   0.000   0.000   0.000
all but the hardened blocks 820855    3.221     1.744   0.009   0.000   4.973
all                         820863    3.221     1.744   0.009 674.192 679.165
=========================== ====== ======== ========= ======= ======= =======

fcm_engine, by unit (mW):

=============================== ====== ======== ========= ======= ======= =======
                                 Cells Internal Switching Leakage   Added   Total
=============================== ====== ======== ========= ======= ======= =======
u_slice0                             1    0.000     0.000   0.000  84.274  84.274
u_slice1                             1    0.000     0.000   0.000  84.274  84.274
u_slice2                             1    0.000     0.000   0.000  84.274  84.274
u_slice3                             1    0.000     0.000   0.000  84.274  84.274
u_slice4                             1    0.000     0.000   0.000  84.274  84.274
u_slice5                             1    0.000     0.000   0.000  84.274  84.274
u_slice6                             1    0.000     0.000   0.000  84.274  84.274
u_slice7                             1    0.000     0.000   0.000  84.274  84.274
fcm_engine (own logic)             145    0.000     0.000   0.000   0.000   0.000
u_apb_regs                         706    0.004     0.002   0.000   0.000   0.006
u_cmd_core                         966    0.091     0.001   0.000   0.000   0.092
u_distributor                      193    0.061     0.024   0.000   0.000   0.085
u_record_builder                   716    0.063     0.049   0.000   0.000   0.112
u_record_builder/u_north_buffer   2086    0.112     0.071   0.001   0.000   0.184
u_record_builder/u_south_buffer   2096    0.111     0.068   0.000   0.000   0.180
u_request_reg                      684    0.080     0.031   0.000   0.000   0.111
u_reset_ctrl                        33    0.004     0.000   0.000   0.000   0.005
u_result_merge                     136    0.028     0.012   0.000   0.000   0.040
u_scan_ctrl                         16    0.004     0.000   0.000   0.000   0.004
u_skid_buffer                     1930    0.154     0.111   0.001   0.000   0.266
u_station0                        2707    0.127     0.038   0.001   0.000   0.166
u_station1                        2499    0.134     0.051   0.001   0.000   0.186
u_station2                        2794    0.161     0.079   0.001   0.000   0.240
u_station3                        2579    0.165     0.084   0.001   0.000   0.249
u_station4                        2720    0.124     0.036   0.001   0.000   0.161
u_station5                        2521    0.141     0.055   0.001   0.000   0.196
u_station6                        2736    0.159     0.084   0.001   0.000   0.244
u_station7                        2655    0.166     0.080   0.001   0.000   0.246
u_tag_pipe                         796    0.239     0.051   0.000   0.000   0.289
u_timestamp                        350    0.069     0.003   0.000   0.000   0.072
u_wire_station_01_north            577    0.052     0.044   0.000   0.000   0.096
u_wire_station_01_south            461    0.035     0.017   0.000   0.000   0.052
u_wire_station_12_north            365    0.009     0.002   0.000   0.000   0.012
u_wire_station_12_south            369    0.008     0.002   0.000   0.000   0.011
u_wire_station_23_north            519    0.023     0.013   0.000   0.000   0.037
u_wire_station_23_south            525    0.024     0.017   0.000   0.000   0.041
clock tree from the root           257    0.873     0.719   0.000   0.000   1.592
taps, endcaps, fill and decap   785718    0.000     0.000   0.000   0.000   0.000
all but the hardened blocks     820855    3.221     1.744   0.009   0.000   4.973
all                             820863    3.221     1.744   0.009 674.192 679.165
=============================== ====== ======== ========= ======= ======= =======

The top was synthesized with its hierarchy kept, so its synthesized cells
carry their unit (``u_station3/_2784_``), and so do the repair and hold
cells that the flow put inside a module. The cells with a flat name are the
top module's own 77 synthesized cells, the shared tapped clock tree and the
flow's buffers at the top level (hold, wire, slew, fanout and port
buffers), which take the unit of their loads or drivers as in the slice.
The 68 that have only ports and slices around them (the scan chains' wire
buffers from the ``scan_in`` pins to the first slice and from slice to
slice, and the buffers of ``scan_en`` into the slices) go to the top
module's own row, whose RTL makes those connections.

Against the known figures: 679.17 mW = 8 x 84.274 mW (674.19 mW) + 4.973 mW
of the top's own cells (clock 2.196, sequential 1.720, combinational
1.057 mW, as sign-off's figures; leakage 0.009 mW). Of the top's own, the
shared clock tree (257 buffers from the clock port to the clock gates and
to the slices' ``clk`` pins) takes 1.59 mW, and the clock buffers in all
2.14 mW. Its 4,932 hold cells (4,922 buffers from the tree stage, 10
``HB4xp67`` from the hold ECO) take 0.055 mW.

How the tables were made
~~~~~~~~~~~~~~~~~~~~~~~~

The tables above were generated by ``checks/power_breakdown.py``, run as
``make power-breakdown POWER_BUILD=/var/cache/fcm-rel11/build`` (20 s),
which writes ``build/power/fcm_slice.rst`` and ``build/power/fcm_engine.rst``.
For each level it reads the power folder of the sign-off run
(``instances.tsv``, the Liberty files that ``power.tcl`` names for pin
directions, ``clocks.log`` for the clock and register groups), the run's
``report.json``, the final netlist ``final.v`` and the synthesized netlist
``1_synth.v`` (one module means flattened), and it fails when its total or
its clock, sequential, combinational and macro sums differ from
``report.json`` by more than 0.001 mW (it failed with the macro estimate
given as 1.4 mW). Classes, in this order:

- macros and hardened blocks: masters that are not the kit's standard cells;
- flip-flops: the registers of sign-off's sequential group;
- clock gates: ``ICG*``;
- clock buffers: the other cells of sign-off's clock group, every one of
  them a buffer named by the tree builder (``clkbuf_*``, ``delaybuf_*``) or
  by the top's tapped tree (``clock_*``, ``tap*_clock_delay_*``,
  ``u_slice*_clock_*``, ``slice_clock_column*``), and no cell so named is
  outside the group;
- hold cells: ``HB*`` delay cells and buffers named ``hold*`` by
  ``repair_timing -hold`` (slice: 2,195 ``HB4xp67`` and 105 buffers; top:
  4,922 buffers from the tree stage, 10 ``HB4xp67`` from the hold ECO);
- repair buffers: the names that ``repair_design``, ``repair_timing`` and
  ``buffer_ports`` give (``place*`` from timing-driven global placement,
  ``wire*``, ``load_slew*``, ``fanout*``, ``rebuffer*``, ``clone*``,
  ``input*``, ``output*``), every one a ``BUF*``;
- tie cells, taps and endcaps, fill and decap by master; logic is the rest.

Masters of each class (fcm_slice):

- macros: fakeregfile_128x64 12
- flip-flops: SDFHx1 4,474, SDFHx2 14, SDFHx4 3
- clock gates: ICGx1 28
- clock buffers: BUFx12 450, BUFx8 301
- hold cells: BUFx2 104, BUFx4 1, HB4xp67 2,195
- repair buffers: BUFx10 23, BUFx12 4, BUFx12f 103, BUFx16f 159, BUFx2 1,105, BUFx24 24, BUFx3 301, BUFx4 240, BUFx4f 29, BUFx5 238, BUFx6f 298, BUFx8 42
- tie cells: TIEHIx1 768, TIELOx1 4
- repair buffers by name: place* 1,645, wire* 264, clone* 162, output* 149, load_slew* 131, rebuffer* 127, input* 88

Masters of each class (fcm_engine):

- hardened blocks: fcm_slice 8
- flip-flops: DFFASRHQNx1 12, SDFHx1 8,937, SDFHx2 35
- clock gates: ICGx4 118
- clock buffers: BUFx12 942, BUFx4 54, BUFx8 97
- hold cells: BUFx2 4,922, HB4xp67 10
- repair buffers: BUFx10 1,422, BUFx12 395, BUFx12f 271, BUFx16f 42, BUFx2 408, BUFx3 578, BUFx4 421, BUFx4f 46, BUFx5 1, BUFx6f 240, BUFx8 1
- tie cells: TIEHIx1 16, TIELOx1 312
- repair buffers by name: wire* 2,464, load_slew* 483, fanout* 453, output* 303, input* 120, rebuffer* 2

fcm_slice, how each cell's unit was found (mW):

======================================== ===== ======== ========= ======= ====== ======
                                         Cells Internal Switching Leakage  Added  Total
======================================== ===== ======== ========= ======= ====== ======
class                                    44953    0.000     0.000   0.000  0.000  0.000
clock gate upstream                        751    1.743     1.650   0.000  0.000  3.393
connections (drivers)                     1281    0.048     0.188   0.000  0.000  0.237
connections (loads)                      24330    0.872     1.392   0.006  0.000  2.270
connections (only ports, macros, blocks)     4    0.000     0.000   0.000  0.000  0.000
instance name                             5299   58.334     0.492   1.548 18.000 78.374
======================================== ===== ======== ========= ======= ====== ======

fcm_engine, how each cell's unit was found (mW):

======================================== ====== ======== ========= ======= ======= =======
                                          Cells Internal Switching Leakage   Added   Total
======================================== ====== ======== ========= ======= ======= =======
class                                    785718    0.000     0.000   0.000   0.000   0.000
clock gate upstream                        1093    1.163     0.971   0.001   0.000   2.135
connections (drivers)                       313    0.005     0.013   0.000   0.000   0.018
connections (loads)                        6613    0.097     0.132   0.001   0.000   0.230
connections (only ports, macros, blocks)     68    0.000     0.000   0.000   0.000   0.000
instance name                             27058    1.956     0.627   0.007 674.192 676.782
======================================== ====== ======== ========= ======= ======= =======
