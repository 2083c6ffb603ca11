.. _slice-power-recovery:

Power recovery in the slice ECO
-------------------------------

The slice's timing ECO was tried with the resizer's power recovery
(``repair_timing -recover_power 100``), which downsizes drivers and swaps
them to a slower threshold on paths with setup slack. The trial ran on the
rebuilt slice of record Clock routing rule, in a build folder of its own.
Recovery ran after the stage's own setup and hold repair, and the stage's
setup repair and hold repair (10 ps at SS and FF) ran again after it, so the
stage's margins held whatever the recovery did. Slew repair was not run
again. The change stayed in a copy of ``flow/slice/6_3_eco.tcl`` outside the
repository. A first attempt, with recovery before the stage's setup repair,
took setup at SS from -16.0 ps to -36.4 ps on 62 endpoints and was stopped
before its route.

Power was computed as sign-off computes it, in an OpenROAD session outside
the repository: TT Liberty of the RVT and LVT cells and sign-off's macro
model, extraction with sign-off's via resistances, sign-off's port loads and
its per-pin activity from the sign-off workload. On release 1.1's ECO
database that session gives 9.4854 mW for the standard cells, the sum of
sign-off's sequential, combinational and clock figures, to the digit. Pins
take their activity by name, and 8 pins of the rebuilt slice find none and
take the default, in both columns below.

======================================= ================= =================
Figure                                  Stage as it is    With recovery
======================================= ================= =================
cells resized by the recovery           n/a               143
nets routed again                       137 and 57 split  461 and 57 split
ECO detailed route                      908 s, CPU 1.49 h 1,084 s, CPU 2.01 h
standard-cell power, TT                 9.4864 mW         9.4813 mW
internal / switching / leakage          6.0167 / 3.4618 / 6.0141 / 3.4594 /
                                        0.0079 mW         0.0078 mW
setup SS, hold SS, hold FF              +13.1 / +10.3 /   +12.5 / +10.7 /
                                        +10.0 ps          +9.6 ps
slew misses after the ECO               0                 9 (up to 352 ps,
                                                          limit 320 ps)
======================================= ================= =================

The recovery changed 143 cells: 93 ``INVx1`` and 24 ``SDFHx1`` from LVT to
RVT, 15 scan flops down to ``SDFHx1`` and a few buffers down to ``BUFx2``.
Inside the session it took setup at SS from +12.3 ps to -28.1 ps on 10
endpoints before it stopped on its own limit::

    [INFO RSZ-0142] 500 successive tries yielded negative slack. Ending power recovery

The stage's setup repair then brought setup back to +2.5 ps by resizing
alone. After routing and extraction the patched slice saves 0.0051 mW, 0.05%
of the standard cells and less than 0.01% of the slice's 84 mW, and leaves
9 slew misses that the stage as it is does not. A larger figure came from a
session that timed the finished ECO database with its wires kept, where the
recovery resized 1,158 cells and lowered the standard-cell power by
0.040 mW (0.4%), while setup fell from +13.1 ps to +6.8 ps.

Sizing on data paths reaches little of the standard cells' power. At TT the
clock tree gives 3.42 mW and the registers 3.56 mW, against 2.51 mW for
all other logic. The recovery was therefore left out of the flow. It was
not tried at the top, whose timing ECO swaps thresholds with every wire
kept, and no sign-off run was made on the trial's database.
