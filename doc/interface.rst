Interface
=========

This is what you see at the ports and registers of ``fcm_engine`` and of its
slice ``fcm_slice``. Formats, arithmetic and latencies are given in the
specification (Flow counter and meter engine), which this description does
not repeat.

Engine ports
------------

All ports are on ``clk`` except the APB group, which is on ``apb_pclk``.

================ ===== ====== ====== =========================================
Port             Dir   Width  Edge   Meaning
================ ===== ====== ====== =========================================
clk              in    1      west   core clock, 850 MHz
rst_n            in    1      west   core reset, asynchronous assert, low
req_valid        in    1      west   request valid
req_ready        out   1      west   request accepted when both are high
req_data         in    64     west   request word
res_valid        out   1      west   result valid, one cycle, no ready
res_data         out   24     west   result word
rec_tvalid       out   1      east   AXI4-Stream valid
rec_tready       in    1      east   AXI4-Stream ready
rec_tdata        out   256    east   record
rec_tlast        out   1      east   last record of a pass
apb_pclk         in    1      north  APB clock, 125 MHz
apb_presetn      in    1      north  APB reset, asynchronous assert, low
apb_psel         in    1      north  APB select
apb_penable      in    1      north  APB enable
apb_pwrite       in    1      north  APB write
apb_paddr        in    12     north  APB byte address
apb_pwdata       in    32     north  APB write data
apb_prdata       out   32     north  APB read data
apb_pready       out   1      north  APB ready
apb_pslverr      out   1      north  APB error
scan_en          in    1      north  scan shift enable
test_mode        in    1      north  test mode: reset synchronizers bypassed
scan_in          in    5      north  scan chain inputs (4 is the APB chain)
scan_out         out   5      north  scan chain outputs
================ ===== ====== ====== =========================================

``req_ready`` is low while the core domain is in reset or clearing and high
otherwise. The engine never stalls requests for any other reason.

``rec_tvalid``, once high, stays high with ``rec_tdata`` and ``rec_tlast``
unchanged until ``rec_tready`` is high, as AXI4-Stream requires. A record
moves at every edge at which both are high, and a record that is already
waiting follows in the next cycle. ``rec_tready`` enters the engine only at
four registers at the east edge, through the AND with ``rec_tvalid`` that
marks a record as moved. The three outputs come from a buffer of two records
through a select that one of those registers drives, so each output leaves a
register through a select of two.
``rec_tvalid`` then passes one AND gate with a reset synchronizer at the east
end, which ``rst_n`` clears directly. It is therefore low from the moment
``rst_n`` is asserted, and the record shown then is lost with its pass. If
you reset the receiver with ``rst_n``, no record moves during the reset.

APB registers
-------------

The APB slave decodes ``apb_paddr[11:2]``. ``pready`` is low at the first
three rising edges of ``apb_pclk`` after ``apb_presetn`` rises and high from
the fourth, and from then on every transfer completes without wait states.
``prdata`` is zero for writes and for reads that fail.

======== ========== ====== =========== ==========================================
Offset   Name       Access Reset       Fields
======== ========== ====== =========== ==========================================
0x000    ID         RO     0x46434D31  engine identifier
0x004    CTRL       RW     0x00000000  [0] scan_enable
0x008    STATUS     RO     0x00000000  [0] busy, [1] retry
0x00C    INDEX      RW     0x00000000  [10:0] meter index
0x010    DATA_LO    RW     0x00000000  low word of the data
0x014    DATA_HI    RW     0x00000000  high word of the data
0x018    COMMAND    WO     0x00000000  [2:0] command code, reads as zero
======== ========== ====== =========== ==========================================

``pslverr`` is high, and the transfer has no effect, for:

* an address that is not listed, or whose ``paddr[1:0]`` is not zero;
* a write to ID or STATUS;
* a write to INDEX, DATA_LO, DATA_HI or COMMAND while ``busy`` is 1;
* a write to COMMAND with a code that is not 1 to 5.

Unused register bits read as zero and ignore writes. Writing COMMAND sets
``busy``, clears ``retry`` and starts the command on the core side. When the
command's acknowledge arrives, read data is loaded into DATA_LO and DATA_HI
(reads only) and ``retry`` is set if a read found no idle slot. ``busy``
falls two or three ``apb_pclk`` cycles later, once the request and the
acknowledge are both low. Read the results after ``busy`` reads 0.

Slice ports
-----------

Every slice input is captured by a port register, and every slice output is
driven by a register. All ports are on ``clk``.

================ ===== ====== =================================================
Port             Dir   Width  Meaning
================ ===== ====== =================================================
clk              in    1      core clock
rst_n            in    1      synchronous reset, low
upd_valid        in    1      update valid
upd_flow         in    9      local flow index
upd_meter        in    8      local meter index
upd_meter_en     in    1      metered
upd_bytes        in    16     byte count
upd_color        in    2      input color
res_valid        out   1      color valid, six cycles after ``upd_valid``
res_color        out   2      color
cmd_valid        in    1      command beat valid
cmd_op           in    2      0 write low word, 1 write high word, 2 read configuration, 3 read state
cmd_meter        in    8      local meter index
cmd_data         in    32     write data
rsp_valid        out   1      response beat valid
rsp_retry        out   1      read found no idle slot
rsp_data         out   32     read data, low word first
scan_start       in    1      one-cycle pulse: start a pass
snap_credit      in    1      one-cycle pulse: the station freed one beat
snap_valid       out   1      snapshot beat valid
snap_second      out   1      0 for the first beat of a snapshot, 1 for the second
snap_flow        out   9      local flow index
snap_data        out   96     first beat: byte count, time[31:0]; second beat: packet count, time[63:32]
slice_ready      out   1      the post-reset clear has finished
scan_en          in    1      scan shift enable
scan_in          in    4      scan chain inputs
scan_out         out   4      scan chain outputs
================ ===== ====== =================================================

In ``snap_data`` the count is in bits [63:0] and the half of the time in bits
[95:64]. The two beats of a snapshot leave in consecutive cycles.

A configuration write is two command beats in consecutive cycles: code 0 with
the low word, then code 1 with the high word, for the same meter. With the
second beat on ``cmd_valid`` in cycle *x*, the write is applied in cycle
*x* + 2 (W). An update on ``upd_valid`` in cycles *x* - 5 to *x* - 1 is
marked, and one in cycle *x* or later uses the new configuration. A read is
one beat. Its response is two beats in consecutive cycles, low word
then high word, or one beat with ``rsp_retry`` high and zero data. Only one
command is outstanding at a time.

The slice starts with four credits (``CREDITS``). It spends two when it
starts a snapshot and gets one back with each ``snap_credit`` pulse.
``slice_ready`` falls with the synchronous reset and rises when the 128-cycle
clear has finished. In the first cycle in which ``slice_ready`` is high, the
slice's copy of the engine time reads 2\ :sup:`64` - 2, because the top
raises ``req_ready`` five cycles later, when the engine time is 3. ``res_valid`` is high exactly six cycles after each
``upd_valid``, for metered and unmetered updates alike.

Requests that meet
------------------

============================================= =====================================================
Case                                          Outcome
============================================= =====================================================
Same flow, back to back                       Both counted; the second sees the first (one-cycle
                                              forward and add).
Same flow, any distance                       Counts are exact; the window, forwarding and the
                                              banks give the newest value.
Same meter, distance 1 to 5 cycles            The later update takes the earlier one's result
                                              state by forwarding.
Same meter, distance 6 or more                The later update reads the state macro after the
                                              earlier one's write-back.
Same meter, distance 5, forward blocked       The read comes one cycle before the earlier
by a mark                                     update's write-back and returns the word from
                                              before it, which the full start leaves unused.
Same meter, distance 6                        The read meets the earlier update's write-back of
                                              the same row, and the wrapper bypass returns the
                                              written word.
Window full, miss on a new flow               The oldest entry not held is evicted to its banks.
Update hits the entry being evicted           The entry is held by the update and not evicted.
Scanner lookup against an update, same flow   The record holds the updates that entered C1 before
                                              the lookup, and no others.
Scanner against an update for a bank          The update has the read port; the scan waits.
Configuration write against updates in flight Updates in S2 to S6 keep the old configuration
                                              (marked); later updates start full under the new one.
APB read against updates                      The read takes an idle slot within 64 cycles and
                                              returns the committed word, or ends with retry.
Configuration write and read of the same row  The wrapper bypass gives the written word.
Same row read and written by state write-back The wrapper bypass gives the written word.
Core reset during a command                   The command waits and runs after the clear.
APB reset during a command                    The command runs to its end unacknowledged; a started
                                              write is applied, and the next command waits for it.
Core reset during a record transfer           ``rec_tvalid`` falls with ``rst_n``; the record is lost.
Both resets together                          Each domain clears; no command survives.
============================================= =====================================================
