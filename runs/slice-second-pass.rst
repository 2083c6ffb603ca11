.. _slice-second-pass:

Slice, second pass
------------------

The first full sign-off of the slice (record `slice-signoff-first`_) failed
on IR drop, port buffers, slew and FF hold. This pass changed the grid and
the flow for each and ran the slice again from the power grid.

IR drop. The worst node sat in the M6 band, at (105.0, 9.5) um, 11 mV
below the supply (1.57%): the band has no M6 of its own, so its rows are fed
through the M5 straps alone, 0.12 um wide at a 4.32 um pitch, from the first
M6 strap 28 um away. The voltage fell almost linearly over the band (0.1 mV
above it, 10.5 mV at its south edge). The straps now take the kit's 0.312 um
width step, which cuts the band's share of the drop by 2.6 times.

::

    VDD  y 0 um 0.6893 V   y 20 um 0.6935 V   y 30 um 0.6990 V   y 80 um 0.6999 V

The wider straps brought wider via stacks from the M2 rails. The first
detailed route on that grid stopped at 36 markers on M3 (27 shorts, 9
spacing) through eight passes and a ninth that ran for 40 minutes, and was
stopped: a stack as wide as the strap blocks a dozen M3 tracks at every rail.
The stacks are now held to two cuts across the strap
(``add_pdn_connect -max_columns 2``).

Port buffers. Every port now meets a buffer (``buffer_ports`` after global
placement). Slew. ``repair_design`` keeps a 15 ps slew margin at placement
and after global routing.

Global routing. Repair after global routing runs with ``scan_en`` held at 0
for setup, as sign-off times the shift enable in shift mode only; before, its
paths to the clock gates' test pins read -189 ps. The incremental route after
repair stopped on congestion (GRT-0116), and a full route with its rip-up
passes now follows the repair. Hold is repaired there with a 30 ps margin,
since 15 ps left -8.5 ps at FF after extraction.

====================================== ============ ============
Figure                                 First pass   Second pass
====================================== ============ ============
Placement WNS at SS                    +24.8 ps     +2.2 ps
Cells after placement                  30,446       30,737
Tree, setup WNS at SS after repair     +3.6 ps      +2.9 ps
Tree, hold WNS at FF after repair      +11.7 ps     +8.9 ps
Hold buffers at the tree               3,088        2,920
Global route, setup WNS at SS          -11.8 ps     -34.7 ps
Global route, hold WNS at FF           -6.3 ps      +17.8 ps
Cells added by repair at global route  n/a          4,823
Detailed route markers                 0            0 (3,703 s)
Extracted setup WNS at SS (func)       +11.1 ps     -25.3 ps, 3 endpoints
Extracted hold WNS at FF               -8.5 ps      +15.7 ps
Slew pins over 0.32 ns at SS           8            23 (worst 0.4265 ns)
Static IR drop (sign-off)              1.57%        0.73% (5.1 mV)
Power (sign-off workload)              84.4 mW      84.6 mW
Cells with taps, final                 34,959       39,239
Utilization with macros, final         58.9%        61.5%
Sign-off checks passed                 24           25
====================================== ============ ============

The 4,823 cells added after global routing are nearly all hold buffers for
the 30 ps margin, on top of the 2,920 placed after the tree: far above the
plan's 1,500 (review row R11).

The ECO stage (``flow/slice/6_3_eco.tcl``) was then run on the routed
database to repair the 3 setup endpoints and the 23 slew pins. Its repair
added 86 cells and resized 57, but the detailed route that followed
rerouted every net (510,933 violations in its first pass) and stopped after
an hour with ``Error: checkConnectivity break, net upd_flow[7]``. Its write
of an unpatched database after extraction had also dropped the router's
patches, which sign-off showed as 16,080 M2 minimum-area markers and five M2
shapes missing from the GDS; the stage now copies the routed database
instead. The patch is off by default (``SLICE_ECO=1`` turns it on), so the
final slice carries the misses.

The full sign-off run (``signoff run -j 8 signoff/fcm_slice.toml --record``)
on this slice passed 25 checks, among them routing, drc, lvs, power, ir,
bench, gatesim, coverage, mutants (26 of 30, 15 of 20), equiv and rtl, and
failed slack (the setup above), electrical (the slew above) and record,
which wrote ``runs/signoff.csv`` for the first time.

::

    FAIL  slack  setup/func/SS: -0.025294 ns, u_meter.u_age.config_meter[5]$_DFF_P_/QN to
                 u_meter.u_cfg_bank0.u_macro/raddr_in[0]; 3 of 9970 endpoints miss
    FAIL  electrical  slew/func/SS: 23 pins over; worst _32396_/A 0.4265 ns (at most 0.32)
    PASS  ir     ir_drop_pct 0.725

The functional constraints now hold ``scan_en`` at 0, as the top's do. The
first sign-off run of this layout timed ``scan_en`` at 1,176 ps and read
-112 ps on its paths to the clock gates' test pins. The flow frees
``scan_en`` again after reading the constraints, so the layout was built as
before.

.. image:: fcm_slice_route.png
   :width: 700
