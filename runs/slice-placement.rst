.. _slice-placement:

Slice placement
---------------

``make slice-place`` on the planned outline of 164.16 by 82.08 um placed the
slice at 55.6% utilization (cells, taps and macros over the core; 40.4% of
the core that the macros leave free). The twelve macros stand in six
back-to-back pairs along the north edge with the meter macros in the middle,
the south third carries no M6, and the 238 ports sit on M5 along the south
edge. Four scan chains of 1,122 to 1,123 flip-flops are stitched by location.

Global placement alone ended at -11.1 ps (TNS -67.8 ps) at SS with scan
flip-flops, clock gates, derates and uncertainty in. The worst paths were the
meter's elapsed-time subtraction after the S1 compare, the 64-bit
engine-time increment, the S5 recurrence and the counter's C3 forward select
with its 57 loads. ``repair_timing -setup`` after ``repair_design`` closed
them. ABC maps for an 850 ps target: at the full 1,176 ps it built the 64-bit
packet increment as a serial chain, and placed slack was then only +5.3 ps.

====================== ========== ==========
Figure                 Before     After
====================== ========== ==========
WNS at SS              -11.1 ps   +24.8 ps
TNS at SS              -67.8 ps   0
Hold WNS (ideal clock) n/a        -6.9 ps
====================== ========== ==========

Hold was left to the clock-tree stage. Sign-off's early run on this database
(``signoff run signoff/fcm_slice.toml --early build/fcm_slice/4_place.odb``)
passed lock, sdc, constrained, exceptions and the tap rule in both modes.

.. image:: fcm_slice_place.png
   :width: 600
