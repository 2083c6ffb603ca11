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
Cells added by repair at global route  649          4,823
====================================== ============ ============

The 4,823 cells added after global routing are nearly all hold buffers for
the 30 ps margin, on top of the 2,920 placed after the tree: far above the
plan's 1,500 (review row R11).
