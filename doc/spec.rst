Flow counter and meter engine
=============================

The flow counter and meter engine (``fcm_engine``) counts bytes and packets
for 4,096 flows and polices traffic with 2,048 two-rate three-color meters,
color-aware as in RFC 2698 (A Two Rate Three Color Marker, section 4). It
accepts one update per core cycle at 850 MHz and returns the color of every
update exactly 16 cycles after it was accepted. Eight identical slices
(``fcm_slice``, instances ``u_slice0`` to ``u_slice7``) hold all counter and
meter state. The top steers each update to its slice, merges the results,
streams counter snapshots to the host-ring DMA over AXI4-Stream and carries
the APB configuration port on its own clock.

The slice is hardened once and placed eight times, so it has one layout, one
abstract and one constraint set. Ports, registers and the outcome of every
collision are listed in the interface description (Interface).
This document gives the formats, the arithmetic, the pipelines, the
floorplan, the clocking and the budgets.

Levels and names
----------------

========== ================= ===================== =========== =====================
Level      Module            Instances             Cells       Macros
========== ================= ===================== =========== =====================
Top        ``fcm_engine``    1                     14,000 own  none of its own
Partition  ``fcm_slice``     ``u_slice0..7``       24,000      12 ``fakeregfile_128x64``
========== ================= ===================== =========== =====================

Slice *s* owns the flows whose index has ``flow[2:0] = s``, at local index
``flow[11:3]`` (512 flows), and the meters with ``meter[2:0] = s``, at local
index ``meter[10:3]`` (256 meters). ``u_slice0`` to ``u_slice3`` form the
north row and ``u_slice4`` to ``u_slice7`` the south row, each numbered from
west to east.

Clocks and modes
----------------

============ ============ ===================== ========
SDC clock    Port         Mode func             Mode shift
============ ============ ===================== ========
``core_clk`` ``clk``      1176 ps (850 MHz)     10 ns
``apb_clk``  ``apb_pclk`` 8 ns, asynchronous    10 ns
============ ============ ===================== ========

``apb_pclk`` may run at any frequency from 12.5 MHz to 125 MHz, asynchronous to ``clk``.
The slice has ``core_clk`` only. Uncertainty is 35 ps for setup and 8 ps for
hold in both modes. Cell and net delays are derated by 5% early and late, and
the SRAM macros by 10%, because their Liberty view is typical only. Timing is
signed off for setup at SS (0.63 V, 100 C) and for hold at SS and FF. Constraint
files are written in ps and fF.

Request and result
------------------

A request is one 64-bit word on ``req_data``, transferred when ``req_valid``
and ``req_ready`` are both high at a rising edge of ``clk``.

========= ======== ======================================================
Bits      Field    Meaning
========= ======== ======================================================
[11:0]    flow     flow index, 0 to 4,095
[22:12]   meter    meter index, 0 to 2,047
[23]      meter_en the update is metered
[39:24]   bytes    packet length in bytes, 0 to 65,535
[41:40]   color    input color: green 0, yellow 1, red 2, uncolored 3
[63:42]   tag      returned unchanged with the result
========= ======== ======================================================

A result is one 24-bit word on ``res_data``, valid for the single cycle in
which ``res_valid`` is high. There is no ready: the receiver must take every
result.

========= ======== ======================================================
Bits      Field    Meaning
========= ======== ======================================================
[1:0]     color    green 0, yellow 1, red 2 (never 3)
[23:2]    tag      the request's tag
========= ======== ======================================================

Every accepted request increments its flow's byte count by ``bytes`` and its
packet count by one. Both counts are 64 bits wide and wrap. The color is then
chosen as follows.

* With ``meter_en`` low the input color is returned, with uncolored returned
  as green.
* With ``meter_en`` high and ``meter[2:0]`` different from ``flow[2:0]`` the
  meter lies in another slice. The request is counted but not metered, the
  result is red, and the misrouted-meter counter (32 bits, saturating) is
  incremented.
* Otherwise the meter decides, as described under `Meter arithmetic`_.

Latency
-------

A request accepted in cycle *a* (``req_valid`` and ``req_ready`` high at the
edge that ends cycle *a*) has its result on ``res_valid`` and ``res_data`` in
cycle *a* + 16. Results leave in the order in which requests were accepted,
one per cycle at most.

===== ==========================================================================
Cycle Stage
===== ==========================================================================
a+1   request register
a+2   distributor
a+3   wire station at boundary 0/1
a+4   wire station at boundary 2/3 (column 3), or the station's own update
      delay (columns 0 to 2)
a+5   station, toward the slice
a+6   slice S0 and C0, port registers
a+7   slice S1 and C1
a+8   slice S2 and C2
a+9   slice S3 and C3
a+10  slice S4 and C4
a+11  slice S5, color register
a+12  station, toward the top
a+13  wire station at boundary 2/3 (column 3), or the station's own result
      delay (columns 0 to 2)
a+14  wire station at boundary 0/1
a+15  merge
a+16  result register
===== ==========================================================================

The four cycles that the 16-cycle bound left in reserve are all taken by the
wire stations below, two on the way to the slices and two on the way back.
Every slice sees the same latency, which the merge needs because it ORs the
results of all eight.

Stations and wire stations
--------------------------

Each slice has a station in the center channel beside its ports, with one
register stage for every signal in each direction (``u_station0`` to
``u_station7``). Between the west end and the stations, and between the
stations and the east end, the top's signals are registered again at the
boundaries between columns. A path of one cycle then runs along at most about
one column (175.8 um) plus the logic of a station, except the middle hop of
updates and results, which runs two columns as described below. Column *k* of a row
holds slice *k* (north) or 4 + *k* (south). Each row has its own wire
stations in its half of the center channel, at the junctions with the plain
channels, because no station fence covers a junction and the junctions lie
exactly one column apart.

======== ============================ ============================================
Boundary Instances                    Groups
======== ============================ ============================================
0/1      ``u_wire_station_01_north``, updates, commands, results, read data,
         ``u_wire_station_01_south``  reset, scan start, ready, row stall,
                                      pass done (north only)
1/2      ``u_wire_station_12_north``, commands, read data, reset, scan start,
         ``u_wire_station_12_south``  ready, row stall, pass done (north only)
2/3      ``u_wire_station_23_north``, updates, commands, results, read data,
         ``u_wire_station_23_south``  reset, the east end's reset (north only),
                                      scan start, ready, row stall, pass done
                                      (north only)
======== ============================ ============================================

Every group runs along a row as one bus, and each station takes its signals
from the part of the bus that passes it, so no bus is laid twice over a
column. A station delays some groups with registers of its own, so that the
signal reaches it in the same cycle in every column.

============ ============= ===================== ============================
Group        Direction     Wire station          Station delays in columns
                           registers             0, 1, 2, 3
============ ============= ===================== ============================
updates      west to east  0/1, 2/3              2, 1, 1, 0
results      east to west  2/3, 0/1              1, 1, 1, 0
commands     west to east  0/1, 1/2, 2/3         none
read data    east to west  2/3, 1/2, 0/1         none
slice reset  west to east  0/1, 1/2, 2/3         3, 2, 1, 0
scan start   west to east  0/1, 1/2, 2/3         none
slice ready  east to west  2/3, 1/2, 0/1         none
row stall    east to west  2/3, 1/2, 0/1         0, 1, 2, 3
pass done    east to west  2/3, 1/2, 0/1         none
============ ============= ===================== ============================

The latency bound leaves updates and results two wire station registers each
way, so they skip boundary 1/2. Their middle hop runs two columns (about
352 um) between the registers at 0/1 and 2/3. On the way east it ends in a
register at 2/3 or in the update delay of station 1 or 2, and on the way west
it passes one OR gate that adds the delayed results of columns 0 to 2. These
two-column hops are the top's longest paths of one cycle along a row, so
watch them first in the top's timing.

Commands, scan start and read data have no station delays, so a slice in
column *k* sees them *k* cycles after a slice in column 0 (see `Configuration
and status`_). Read data is ORed along the bus in each station, since at most
one command is outstanding, and the ready of a row is the AND of its slices'
ready along the bus.

Snapshot beats need no wire station, because they already move one column
per cycle from station to station and from the last station of a row to the
east end.

Engine time
-----------

The engine time is a 64-bit count of core cycles. It is 3 in the first cycle
in which ``req_ready`` is high after a core reset and increases by one in
every cycle after that. The top keeps the count, and each slice keeps a copy
that equals it from that cycle on. The copies are cleared by the slices'
synchronous reset, which reaches every slice in the same cycle through equal
delays, so no copy needs to be corrected later.

The figure 3 follows from the ready path. A slice's copy reads
2\ :sup:`64` - 2 in the first cycle in which its ``slice_ready`` is high.
``req_ready`` rises five cycles later (the station, three wire stations and
the top's own ready register), when the copy reads 3, and the top's count
starts at that value.

Meter arithmetic
----------------

Formats
~~~~~~~

Each meter has a 64-bit configuration word and a 64-bit state word.

========= ============= =====================================================
Bits      Field         Meaning
========= ============= =====================================================
[15:0]    cir           committed rate, bytes per time unit
[31:16]   pir           peak rate, bytes per time unit
[46:32]   cbs           committed burst size, in units of 64 bytes
[61:47]   pbs           peak burst size, in units of 64 bytes
[62]      color_aware   1: the input color is honoured; 0: color-blind
[63]      reserved      stored and read back as written, no effect
========= ============= =====================================================

========= ============= =====================================================
Bits      Field         Meaning
========= ============= =====================================================
[20:0]    tc            committed bucket level, bytes
[41:21]   tp            peak bucket level, bytes
[63:42]   last          meter time of the last update, time units
========= ============= =====================================================

The reserved bit fills the configuration word to the macro's 64 bits. A rate
of 0 needs a burst size of 0 (cir = 0 with cbs = 0, pir = 0 with pbs = 0).

Time unit and age
~~~~~~~~~~~~~~~~~

The time unit is 1,024 core cycles (1.205 us at 850 MHz), so rates run from
6.6 Mbit/s to 435 Gbit/s in steps of 6.6 Mbit/s. An update's meter time is
bits [31:10] of the engine time in its S2 cycle (cycle *a* + 8). The
``last`` field therefore wraps after 2\ :sup:`22` units, and its half range
*H* is 2\ :sup:`21` units (2\ :sup:`31` cycles, about 2.5 s). The longest
fill time that a configuration can express is a full burst of
32,767 x 64 = 2,097,088 bytes at one byte per unit, which is below *H*
(2,097,152 units).

Each meter has a two-bit age in flip-flops. An age tick occurs in every cycle
in which bits [30:0] of the engine time are zero, and every age below 3 then
advances by one. The age is sampled with the meter time, in S2, and a tick in that same
cycle is part of the sample. An update that
writes its state in S6 sets the age to the number of ticks that occurred
after its S2 cycle, up to and including its S6 cycle (0 or 1 in practice). If
a tick and an S6 write meet in one cycle, that tick is counted by the write
and not added on top. The age is therefore the number of ticks since the
meter time of the stored state was sampled, saturated at 3. With an age of 0
or 1 the true elapsed time is below 2\ *H*, so the modular difference of two
22-bit meter times is exact. An age of 2 or more proves more than *H* of idle
time, which fills both buckets.

A configuration write sets the age to 2. A core reset sets every age to 2
and clears every configuration word, so a meter that was never configured has
burst sizes of zero: it colors an update of zero bytes green and any longer
one red.

Update rule
~~~~~~~~~~~

Let *B* be the update's byte count, *now* its meter time and *c* its input
color. The base state (*tc*, *tp*, *last*) and configuration of the update are
found in this order of precedence.

1. Forwarded: an earlier update to the same meter is still in the pipeline
   (it was accepted one to five cycles before) and may forward to this one
   (see `Configuration writes and marks`_). The newest such update gives its
   result state and its configuration.
2. Full: the age sampled in S2 is 2 or more. The base is *tc* = 64 x cbs,
   *tp* = 64 x pbs, with the configuration read in S1.
3. Stored: the state and configuration words read in S1.

Then, with *e* = (*now* - *last*) mod 2\ :sup:`22`:

* *tc'* = min(64 x cbs, *tc* + cir x *e*)
* *tp'* = min(64 x pbs, *tp* + pir x *e*)

For the full case *e* is not used. The effective color *c'* is *c* when
color_aware is 1, with uncolored taken as green, and green otherwise.

* If *c'* is red or *tp'* < *B*: the result is red and the new state is
  (*tc'*, *tp'*, *now*).
* Else if *c'* is yellow or *tc'* < *B*: the result is yellow and the new
  state is (*tc'*, *tp'* - *B*, *now*).
* Else the result is green and the new state is (*tc'* - *B*, *tp'* - *B*,
  *now*).

The new state is written back in S6 by every metered update.

Configuration writes and marks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration write to meter *M* is applied in one slice cycle *W*. In that
cycle the configuration macro row is written, the age of *M* is set to 2 at
the edge that ends *W*, and every update to *M* that is in S2 to S6 during *W*
is marked. Updates that are in S1 during *W*, or reach S1 later, are unmarked
and use the new configuration (S1 takes the write data when its address
matches).

* A marked update is colored under the old configuration. It forwards its
  result and configuration only to other marked updates. It writes its state
  in S6 but leaves the age unchanged.
* An unmarked update never takes forwarded state from a marked one.
* The forwarding source is chosen once, in S1, and travels with the update,
  so a second write to the same meter never changes it. The first
  unmarked update after a write therefore samples an age of 2 in S2 and starts
  from full buckets under the new configuration.

A configuration write is applied a fixed number of core cycles after the
core side starts the command, which depends on the slice's column only (see
`Configuration and status`_), and always before the APB status shows the
command as finished. An update to *M* accepted while the command is in
progress may see either configuration; an update accepted after ``busy`` has
been read as 0 sees the new one.

Counters and coalescing window
------------------------------

Each slice counts its 512 flows in eight macros: four byte banks and four
packet banks, with bank = local ``flow[1:0]`` and row = local ``flow[8:2]``.
Counts that were updated recently sit in the coalescing window, a write-back
buffer of ``WINDOW_DEPTH`` entries (*W*, the sizing parameter, 6 to 12). Each
entry holds a local flow index and both 64-bit counts.

======= ============================================================
Stage   Work
======= ============================================================
C0      port register
C1      look the flow up in the window and among updates in C2 to C4;
        read the byte and packet banks only on a miss
C2      read data
C3      select the newest value (previous C3 result, then C4, then the
        window, then the macro) and add *B* and one, 64 bits each
C4      write the result into the window entry found by flow index, or
        allocate one and evict the victim to its banks' write ports
======= ============================================================

An entry that an update in C1 to C3 has matched, or that holds the flow for
which the scanner waits, is held and is never evicted. The victim is the oldest entry by allocation that is not
held, and a hit does not renew an entry. The scanner starts its lookups at
least two cycles apart and holds one entry at a time, so at most four entries
are held at once and a window of six always has a victim. Even a scanner with
two lookups in flight would hold five, which six entries still serve (see
`Pipeline models`_). Each update evicts at most one entry, so throughput does not depend
on *W*.

Snapshot scanner
----------------

While scanning is enabled (register ``CTRL``), the top starts a pass over all
4,096 flows, and each slice walks its 512 local flows in ascending order. In a
cycle in which the bank of its next flow has an idle read port, the scanner
looks the flow up (the lookup cycle *L*), takes its counts from the window,
from updates in flight or from the banks, and sends a snapshot to its
station. A record whose time field is *T* holds exactly the requests to that
flow accepted in cycles whose engine time is less than *T* - 7, where *T* is
the engine time of the lookup cycle.

Under a flood of bank misses to one bank the scan waits for that bank. A
pass that a slice is told to start during its post-reset clear makes no
lookup before the clear has finished, so its records hold the cleared
counts. A new start during a pass begins the pass again at local flow 0. The
scanner starts a lookup only while it holds two credits from its station
(one a beat), so no snapshot is ever dropped.

Snapshot flow control
~~~~~~~~~~~~~~~~~~~~~

A slice starts with four credits, and its station has a FIFO of four beats.
The station returns a credit in the cycle after a beat leaves its FIFO. The
station sits beside its slice, so this loop is the same in every column and
the wire stations do not lengthen it.

The stations of a row pass beats east in lockstep, one slot a cycle, and
every station of the row moves in the same cycle unless the row is stalled.
The record builder at the east end drives one stall register for each row,
which reaches every station of the row exactly three cycles later: the wire
stations at 2/3, 1/2 and 0/1 delay it for column 0, and the other stations
make up the difference with delays of their own. The builder cannot refuse a
beat that has already been sent, so it takes every beat that arrives and
holds up to six beats (three records) for each row. It stalls a row while it
holds two or more of that row's beats.

The depth of six follows from the round trip. The stall rises at the start
of a cycle in which the builder holds two beats. The stations see it three
cycles later, so they still move in that cycle and the next two, and the
beat that the last station sent in the cycle before arrives as well. At most
four beats arrive after the stall rises, which makes six. Once the builder
has passed a record on and holds fewer than two beats, the stall falls and
the row moves again three cycles later. A row may therefore wait, but it
never loses a beat, and every pass ends with its 4,096th record.

When all 4,096 records of a pass have left on the record stream, the next
pass starts if scanning is still enabled. Clearing ``scan_enable`` lets the
current pass finish. The pass number is 0 for the first pass after a core
reset and increases by one for each pass.

Record format
~~~~~~~~~~~~~

========== ============= ===================================================
Bits       Field         Meaning
========== ============= ===================================================
[63:0]     bytes         byte count
[127:64]   packets       packet count
[191:128]  time          engine time of the lookup cycle
[203:192]  flow          flow index, 0 to 4,095
[235:204]  pass          scan pass number, wraps
[255:236]  reserved      zero
========== ============= ===================================================

The reserved field fills the record to one 256-bit beat. ``rec_tlast`` is
high on the last record of each pass. The order of records within a pass is
free across slices; within one slice it is ascending local index.

Memories
--------

============= ====== ============================================= ==================== ==========================
Role          Macros Organization                                  Written by           Read by
============= ====== ============================================= ==================== ==========================
Byte counts   4      bank = local flow[1:0], row = local flow[8:2] window evictions     window misses, scanner
Packet counts 4      same address as the byte bank                 window evictions     window misses, scanner
Configuration 2      bank = local meter[0], row = local meter[7:1] configuration writes metered updates, APB reads
Meter state   2      same address as configuration                 every metered update metered updates, APB reads
============= ====== ============================================= ==================== ==========================

Every macro sits behind ``sram_128x64_1r1w`` on ``core_clk``. Read data comes
one cycle after the read (218 ps after the edge, 240 ps with the 10% derate).
The simulation model of ``fakeregfile_128x64`` returns unknown data for a read
of the row that is written in the same cycle. The wrapper compares its write
row with its read row in each cycle and, on a match, returns the write data
in the next cycle, so the design never depends on the collision. The banks
that share write data (the four byte banks, the four packet banks, the two
configuration banks, the two state banks) keep it in one register for each
group, which loads only in a cycle in which the group writes.

The macro charges its clock pins on every edge, whatever its enables say, so
each macro's read clock and write clock run behind a clock gate in the
wrapper. The write clock runs only in cycles with a write. The read enable
arrives too late for a gate, so the read clock opens on a wider condition
built from registers, which holds in every cycle with a read:

================================= =============================================================
Macros                            Read clock runs in a cycle with
================================= =============================================================
Byte and packet bank *b*          an update in C1 whose local flow[1:0] is *b*, or a scanner
                                  lookup pending for a flow of bank *b*
Configuration bank *b*            a metered update in S0 whose local meter[0] is *b*, or an APB
                                  configuration read waiting for bank *b*
Meter state bank *b*              a metered update in S0 whose local meter[0] is *b*, or an APB
                                  state read waiting for bank *b*
================================= =============================================================

A cycle in which the read clock runs without a read returns unknown data in
the model, and a cycle in which the read clock is stopped leaves the read
data at its last value. No logic uses the read data of a cycle without a
read.

Configuration and status
------------------------

APB reaches meters indirectly, through an index register, two data registers
and a command register with a busy bit, so every APB transfer completes at
once. The registers are listed in the interface description. A command
crosses to ``core_clk`` through a four-phase request and acknowledge handshake
with two-flop synchronizers, while the index and data registers are held.

======= ============================ ==========================================
Code    Command                      Result
======= ============================ ==========================================
1       write configuration          DATA_HI:DATA_LO written to meter INDEX
2       read configuration           configuration word into DATA_HI:DATA_LO
3       read state                   state word into DATA_HI:DATA_LO
4       read misrouted-meter counter count into DATA_LO, DATA_HI zero
5       read engine time             engine time into DATA_HI:DATA_LO
======= ============================ ==========================================

Commands 4 and 5 return the value in the cycle in which the core side
serves them, so read them with traffic stopped when you need an exact figure.
A read of configuration or state takes the first idle read slot of its bank
within 64 core cycles after its command beat reaches the slice. It returns
the word as committed at that slot (configuration writes that have finished,
and state written by updates that have passed S6). If no slot is idle in 64
cycles, the command ends with ``STATUS.retry`` set and the data registers
unchanged. Updates to one meter that forward to each other skip the macro
reads, so a single hot flow never blocks a read.

Command beats reach a slice in column *k* (slice *k* or 4 + *k*) *k* cycles
after they would reach one in column 0, and its read data returns *k* cycles
later too. With *c* the cycle in which the core side starts a command and *w*
the number of cycles that a read waits for an idle slot (0 to 63):

================================ ============================================
Event                            Cycle
================================ ============================================
write applied in the slice       *c* + 5 + *k*
write acknowledged               *c* + 12
read acknowledged, with data     *c* + 10 + 2\ *k* + *w*
read acknowledged, with retry    *c* + 71 + 2\ *k*
================================ ============================================

The acknowledge then crosses to the APB domain through its synchronizer.
Retry and the data registers are loaded when it arrives, and ``busy`` falls
two or three ``apb_pclk`` cycles later, once the request and the acknowledge
are both low. Read them after ``busy`` reads 0.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Each is
asserted asynchronously at its pin and released through a two-flop
synchronizer in its own domain. Functional flip-flops use synchronous resets.

Core reset
~~~~~~~~~~

``req_ready`` and ``rec_tvalid`` fall as soon as ``rst_n`` is asserted. The
synchronized reset travels to the slices through the wire stations and the
stations, and reaches every slice and the east end in the same cycle. After
it is released each slice clears its counters, meter state, configuration
and ages in 128 cycles, and ``req_ready`` stays low until every slice has
finished. ``res_valid`` is low from the cycle after the synchronized reset
reaches it until new traffic produces a result.

The east end takes the synchronized reset five registers after the
synchronizer, so its own registers clear up to six edges after ``rst_n``
falls. To keep ``rec_tvalid`` low for those edges, the skid buffer holds a
second synchronizer of ``rst_n`` (``u_skid_buffer.u_stream_reset_sync``),
which ``rst_n`` clears at once and which gates ``rec_tvalid``. The record
shown when ``rst_n`` falls does not move, even if ``rec_tready`` is high,
and it is lost with the rest of its pass, as AXI4-Stream allows at a reset.
``rec_tvalid`` stays low until a new pass produces a record.

``rst_n`` must stay low for at least 7 cycles of ``clk``.
The synchronized reset reaches the east end and the stations five registers
after the synchronizer and the slices' own registers six after it, so at
that length every register has been reset before ``rst_n`` rises, and no
port shows a value from before the reset. The exceptions are ``rec_tdata``
and ``rec_tlast``, which come from the skid buffer's two entries. The
entries have no reset, so the outputs keep the last record's value while
``rec_tvalid`` is low, which AXI4-Stream allows. The synchronized reset then stays
low for at least nine cycles at every register it reaches, which also clears
the three-cycle stall path and the ready path before either is used again.

While the core domain is in reset, an APB command waits with ``busy`` high and
is carried out once the clear has finished. The APB side keeps working. A
command that has finished when the reset comes ends with its own result,
retry included, if its acknowledge has already reached the APB side's
synchronizer. Otherwise it is carried out again after the clear, so a
configuration write is then applied a second time.

APB reset
~~~~~~~~~

``pready`` is low while the APB domain is in reset, so no APB transfer
completes then. ``apb_presetn`` must stay low for at least 4 cycles of
``apb_pclk``. A command in progress is dropped. The APB side lowers its
request, and the core side notes the fall of its synchronized request but
still finishes the command, so that a read's late response cannot reach a
later command. It then ends the command without an acknowledge and returns
to idle, even if a new request has risen in the meantime. A configuration
write that the core side has started is applied in full. After the reset
``busy`` is 0 and every APB register holds its reset value. The core domain
keeps counting and metering throughout.

A command that you write after the reset can find the dropped one still
running, most often a read that waits for an idle slot. It then waits with
``busy`` high, and the core side starts it in the cycle in which the dropped
command would have been acknowledged (see `Configuration and status`_).

``pready`` is low at the first three rising edges of ``apb_pclk`` after
``apb_presetn`` rises and high from the fourth. A transfer that starts in
either of the first two cycles after the rise therefore waits in its access
phase, and ``prdata`` and ``pslverr`` are loaded while it waits, so the
transfer completes with correct data once ``pready`` rises.

Test
----

Both levels have full scan and clock gating. Scan flip-flops have no
asynchronous reset, which is why functional flip-flops reset synchronously.
Clock gates sit behind ``clock_gate`` (the kit's ``ICGx1_ASAP7_75t_R``) with
``scan_en`` on the test enable, so every gated clock runs during shift.
Synchronizers sit behind ``sync_2ff``; they are left out of the scan chains.

The macros are in no chain. Their clock gates have ``scan_en`` on the test
enable too, so every macro clock runs during shift while the write enables
follow what the chains hold, and a shift can write any row. A macro's
contents are undefined after shift. Functional use after a test needs a core
reset, which clears every row of every macro in 128 cycles.

The slice has four chains (``scan_in[3:0]``, ``scan_out[3:0]``), all on
``core_clk``. The top has five: chains 0 to 3 run through the top's own
core-clock flip-flops and then through chain *i* of ``u_slice0`` to
``u_slice7``, and chain 4 holds the APB domain. In shift mode ``test_mode``
is high, which also takes the reset synchronizers out of the path.

Spare flip-flops are in no chain. Each is a scan flip-flop of the design's
register type with D, SI and SE tied low and QN unloaded, so it holds no
state until a metal-only change takes it. A spare threaded into a chain
would make every such change re-thread the chain and its test patterns,
and in a slice it would change all eight copies' chains. The stitching at
both levels, the floorplan check and the chain trace skip them by name
(``u_spare_NN_dff_0`` and ``u_spare_NN_dff_1``) and report their count:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Spare flip-flops
   * - slice
     - ``core_clk``
     - 50 (25 islands)
   * - top
     - ``core_clk``
     - 22 (11 islands)
   * - top
     - ``apb_clk``
     - 2 (the island beside the APB block)

Floorplan
---------

The top is a rectangle with the slices in two rows of four. The south row is
flipped about the x axis (orientation MX), so that every slice faces the
center channel, which holds one station for each slice. The west end holds
the request register, the distributor, the tag pipe, the result merge, the
timestamp, the scanner control and the APB block. The east end merges the
two rows of snapshot beats and drives the record stream. The wire stations
sit in the center channel at the boundaries between columns (see `Stations
and wire stations`_).

The first synthesis gave 27,203 slice cells with a window of six entries,
the depth within the accepted range that comes nearest the planned 24,000
(a window of eight gave 28,460). The planned slice size is therefore
corrected to 27,200 cells; the meter pipeline alone takes about 16,000 of
them. The top's own logic came to 20,090 cells against a plan of 14,000.
On the planned outline below, cells, taps and macros fill 55.6% of the
slice's core after placement (53.6% at the first synthesis), close enough to
the 54% starting point that the outline stands.

The slice is an odd multiple of 4.32 um high and a multiple of 0.432 um wide,
so that a flipped copy keeps its M6 tracks (64 nm pitch) and rows (270 nm) on
the top's grid. Slices are placed at x a multiple of 0.432 um and y a multiple
of 8.64 um. The planned slice is 164.16 by 82.08 um (19 x 4.32 um high) at
54% starting utilization. Its twelve macros stand upright in one row along the
north edge, in back-to-back pairs so that each gap takes the pins of two
macros, with the meter macros in the middle. Its ports are on M5 along the
south edge. The south third of the slice (27.36 um, 427 M6 tracks) carries no
M6 of its own: that band belongs to the top's east-west buses.

The top's die is 723.6 by 203.04 um: a west end of 21.6 um and an east end
of 10.368 um, four slices and three plain channels per row, two rows with
the 21.6 um center channel between them, and an 8.64 um margin at the north
and south edges. The west end is wider than its cells need because it also
carries the vertical wires between the APB pins above it, the west-edge
ports and the center channel; over the slices only M7 runs north and south.
A buffer that the flow moves off a slice goes to the channel or beside the
slice, never into an edge margin, from where its wire back to the channel
would cross the slice; port buffers stand inside the end beside their
ports (run record Port buffers and the edge margins).
The request and result pins stand on the west edge within 40 um of the
center channel, and the APB pins, ``test_mode`` and the scan pins on the
north edge above the west end. Each station is fenced into the half of the
center channel next to its slice, across the slice's full width, and each
wire station into its row's half of the channel where the plain channel
between its two columns meets it, reaching 21.6 um up the plain channel. The
plain channels between slices are 11.664 um wide.

The center channel was first 12.96 um wide, the nearest width that the grid
rule allows above the 4.32 um that would leave no room for the stations. On
that channel the stations filled 39 to 44% of it, and global routing of the
tapped clock tree overflowed in 1,511 gcells, most of them along the channel
beside the second and third columns, where the buses from both ends pass the
stations' own wiring. The next width that the grid rule allows, 21.6 um,
gives the channel two thirds more tracks below M6. On the same netlist it
routed globally with no overflow (run record Engine, closure floorplan).

Both levels carry islands of spare cells for metal-only changes, each of
one fixed set of RVT cells: two NAND2, two NOR2, two inverters, AOI22,
OAI22, XOR2, XNOR2, AND2, OR2, BUFx4, NAND3, NOR3 and two scan flip-flops,
with a TIEHI and a TIELO that hold every spare input. Spare outputs are
unloaded. The flow makes the islands after global placement under the names
``u_spare_NN_*``; the RTL has none. The slice has 25: three rows of six
under the macro pairs and one in each channel beside a pair, so that every
placement site lies within 20 um of an island. The top has 12: beside the
APB block (its flip-flops on ``apb_clk``), the distributor and the result
merge in the west end, at each station's placed cells in the center
channel, and at the record builder in the east end.

The partition routes on M1 to M6, the top on M1 to M7. M8 and M9 carry the
top's power mesh, which reaches the slices' M6 power pins through M7 straps.

Budgets
-------

The top's signals along one row, counted against the M6 band over the
busiest column (column 1), are 39 for updates, 45 for commands, 34 for read
data, 9 for results, 110 for snapshot beats, and 6 for reset, scan start,
ready, row stall and pass end: 243 in all, 57% of the 427 tracks. Columns 0,
2 and 3 carry 242, 239 and 233.

============================================ ========================================
Budget                                        Value
============================================ ========================================
Setup at SS, hold at SS and FF                met flat in all eight contexts
Static IR drop per rail                       1.0% in the slice, 2.0% in the top
Top signals per row in the M6 band            at most 60% of 427 tracks
SLVT share                                    at most 35% of cells at each level
Result latency                                16 cycles, at most 16
Throughput                                    one update per cycle
============================================ ========================================

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice input is driven from a station register and every slice output is
captured by one, with a short wire of the same length for every slice. The
first budget splits the 1,176 ps period between the top's part (station
register clock-to-output and wire, or wire and station setup) and the slice's
part.

================================ ===================== ==========
Path                             Top part              Slice part
================================ ===================== ==========
station register to slice input  input delay 350 ps    826 ps
slice output to station register output delay 350 ps   826 ps
================================ ===================== ==========

The slice registers every input and drives every output from a register, so
its part needs less than half of what it is given. The single rebudget, from
flat timing, is recorded beside this first version in the constraints.

RTL freeze
----------

The RTL was frozen at commit b4b36b7. It has changed four times since.
The first, in commits f7d4843 and 5181f6f, was the
routed top's paths of one cycle across the die, which the run record Engine,
first sign-off lists for the tapped clock tree at global route. Stations 3
and 7 reached the command core at -66.0 ps, a record builder register
reached stations 4 and 5 at -42.4 ps, and ``rec_tready`` reached the skid
buffer's clock gate at -44.5 ps. The change added the wire stations, took
the four reserved cycles of latency and registered ``rec_tready``. It left
the slice as it was.

The second, in commit 1b24f3c, was two
faults that the design review found in the wire-station change (rows W1 and
W2). After an APB reset during a read that waited for a slot, the dropped
read acknowledged the next command with its own result, so a time read
ended with retry and a configuration write was lost. The command core now
ends without an acknowledge any command whose request fell while it ran.
``rec_tvalid`` stayed high for up to six edges after ``rst_n`` fell, and the
skid buffer now gates it with its own reset synchronizer. The unit test
``top_reset_tb`` fails on the RTL before the change and passes after it.

The third, in commit f8d0c47, was the record
stream's outputs at global routing of the wire-station netlist (run record
Engine, closure floorplan). The skid buffer chose the record on show by an
exclusive OR of the registered ready and two other registers, and that
select, buffered out to 237 multiplexers, left ``rec_tdata`` 131.5 ps short
of its 650 ps output budget. The head and the fill level for the next cycle
are now registered at the edge that moves a record, so the select comes
straight from a register. The record stream's behavior at the ports is
unchanged, and the unit tests and the engine bench pass on it.

The fourth was the slice's power at sign-off (run record Power baseline):
84.3 mW at the slice bench's workload, of which the twelve macros took
74.8 mW, most of it charged on clock edges in cycles without a read or a
write. Each macro's read and write clocks now run behind clock gates in
``sram_128x64_1r1w``, as the Memories section describes, and the same-row
bypass registers load only with a write. The function at the ports is
unchanged, and the locked benches pass on it unchanged.

The slice outline is 164.16 by 82.08 um (54% at the first synthesis, 56.0%
after placement) and the top's die is 723.6 by 203.04 um, since the center
channel was widened from 12.96 to 21.6 um for the congestion that the
Floorplan section describes. Both stand as goals
in the sign-off configurations. A later RTL change needs a reason from a
report, a review finding or a failing test.

Verification
------------

The Python reference model (``model/fcm_model.py``) is the executable form of
this document at the transaction level. Its unit tests hold it to hand-worked
cases, and ``model/gen_vectors.py`` writes the meter vectors that the engine
testbench replays cycle by cycle.

.. include:: ../model/murphi/models.rst
