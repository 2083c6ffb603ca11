.. _engine-closure-route:

Engine, closure route
---------------------

The wire-station netlist (RTL at commit f8d0c47) was placed, clocked and
routed globally on the closure floorplan (record Engine, closure floorplan)
and routed in detail twice from the same placement: once on the supply grid
of commit 5fa04a0 (trial t11) and once on the rebuilt grid of commit dbe7dbd
(trial t12, record Engine power grid). Detailed routing ran with eight
threads while other jobs shared the machine.

The first detailed route ended clean::

    route: detailed route took 5311 s
    route: 0 DRC markers

Extracted, it missed setup at SS by 34.6 ps on 54 record outputs and hold at
FF by 8.2 ps on 5 endpoints. A sign-off run of the layout checks on it
(``--only``, without drc) showed what else was left:

=========== ====================================================================
Check       Finding on t11 before the ECO
=========== ====================================================================
structure   ``scan_out[0]`` to ``[3]`` with two drivers in the netlist
crossings   the entry for the skid buffer's reset synchronizer took its second
            stage for its first
macros      the slice abstract differs from the one the top was built with
electrical  506 pins over the 0.32 ns slew limit at SS, 1 at TT
slack       output setup -36.7 ps (66 of 303 endpoints), hold -8.2 ps at FF
clocks      port skew 65.6 ps against 58.8 ps and clock-pin slew 179.4 ps at TT
            against 60 ps, both at the skid buffer's gated entry registers
=========== ====================================================================

The equiv, rtl and lvs checks failed only on their pending rows, which
nothing fails under any more: the stitch change and the clean route closed
them.

Causes and fixes:

* Stitching took each ``scan_out`` port off the slice's output net, which
  kept the port's name, so the Verilog writer showed the port with a second
  driver. The stitch now renames that net, and the finish stage renames any
  net that carries a port's name without reaching the port (4 on the routed
  layout).
* The crossing entry matched the net between the synchronizer's two stages.
  The general reset entry covers both synchronizers of ``rst_n``; with it
  alone the crossings check passes on this layout.
* The slice was closed (record Slice closure) while the top was being built
  on the second pass's abstract. The two abstracts differ only in the top
  edge of their obstructions (82.013 against 82.049 um) and have the same
  pins; the top is rebuilt on the closed slice's abstract in its next pass.
* The slew misses are weak drivers of the stations' and row buffers' long
  nets, which global routing had estimated under the limit. The timing ECO
  below speeds them up.
* The record outputs leave a select through a buffer tree that repair left
  with a 160 ps stage. The ECO speeds the path up.
* The skid buffer's two entry gates each drive 237 registers spread along
  the whole east edge, since the record pins now follow their logic there.
  The tree builder gave each gate two levels of buffers with wires of about
  50 um and leaves of eight to twelve registers, hence the clock slew, the
  port skew and the hold misses, which are scan paths from an ungated to a
  gated register with 120 ps of skew. This needs the tree rebuilt (next
  pass).

The timing ECO (``flow/top/6_3_eco.tcl``) changes no wire. On the extracted
layout it lets repair swap only threshold flavours of the same footprint on
failing setup paths, swaps each driver of a slew miss to its SLVT twin
unless that breaks hold through it, and tries slower twins on hold misses.
The repair updates the global routes of the nets it touches and took the
detailed wires off 510 of them in a first version, so the swaps it chooses
are written to a list and applied to the routed database in a fresh
session, which checks that every net keeps its wires. On t11:

::

    eco: 506 slew misses, 172 drivers swapped, 8 misses left
    eco: 228 cells swapped (0 for hold), to SL 228
    finish: ss  setup core_clk WNS      2.9 ps  TNS        0.0 ps      0 failing
    finish: ff  hold  core_clk WNS     -8.2 ps  TNS      -14.6 ps      5 failing

No hold miss could be fixed by a swap: each path already ends in four RVT
hold buffers, and its launching register also drives record outputs with
only a few picoseconds of setup to spare.

The second detailed route, on the rebuilt grid, also ended clean, in
4,062 s. The ECO took it from -15.8 ps to +0.3 ps of setup at SS and from
488 slew misses to 9 with 201 SLVT swaps, and left 6 hold misses at FF
(worst -5.9 ps), the same scan paths into the skid buffer's gated entries.
This layout (t12) is the one in ``build/`` and the one the top's full
sign-off ran on.

====================================== =============== ===============
Figure                                 t11 (5fa04a0)   t12 (dbe7dbd)
====================================== =============== ===============
Detailed route                         5,311 s         4,062 s
Router markers                         0               0
Extracted setup WNS at SS, before ECO  -34.6 ps (54)   -15.8 ps (14)
Extracted hold WNS at FF, before ECO   -8.2 ps (5)     -5.9 ps (6)
Slew misses, before and after ECO      506, 8          488, 9
SLVT swaps in the ECO                  228             201
Setup WNS at SS after the ECO          +2.9 ps         +0.3 ps
Hold WNS at FF after the ECO           -8.2 ps (5)     -5.9 ps (6)
Cells, with taps and fill removed      42,097          42,093
====================================== =============== ===============
