.. _engine-global-route:

Engine global route
-------------------

These trials routed the top globally after its clock tree, on slice views
from the first routed slice, with ``-allow_congestion`` and two congestion
passes so that the congestion map came back in about six minutes. None was
taken further.

``scan_en`` was one net of 7,129 pins. The functional constraints hold it at
0 by case analysis, and the resizer leaves a constant net alone, so the
fanout cap set at placement no longer built its tree. Placement now releases
``scan_en`` and ``test_mode`` while it buffers the ports and repairs the
design.

With that fixed, most overflow sat in two places. Vertical overflow filled
the 10.368 um west end, which carried every wire between the APB pins above
the first slice, the west-edge ports and the center channel. Over the
slices only M7 runs north and south. Horizontal overflow sat on the M6 band
beside stations 0 and 4, whose fences spanned only the slice's pins (114 um
for 1,870 cells). Removing the M7, M8 and M9 power straps from a copy of the
database left the M6 overflow unchanged (10,616 against 10,118 gcells), so
the grid was not the cause.

====================================== ========== ========== ========== ==========
Trial (layer adjustment)               M5         M6         M7         Total
====================================== ========== ========== ========== ==========
West end 10.4 um (0.25)                3,801      26,991     4,567      36,716
West end 10.4 um (0.10)                2,689      4,357      3,475      11,154
West end 21.6 um (0.15)                4          10,118     460        10,918
Fences across the slice width (0.15)   195        1,847      2,314      4,818
====================================== ========== ========== ========== ==========

The last trial's vertical overflow came from repair buffers in the north
and south margins, which hung long wires over the first column of slices.
Gathering the west-edge pins beside the channel and cutting the margin rows
were tried next. Cutting the rows and placement blockages in the margins
both made placement fail or stall (GPL-0305, and legalization that had not
finished after 17 minutes), and were dropped. With the pins gathered, the
placement that followed legalized its hold buffers far from their nets, and
setup after the clock tree fell to -893.9 ps (u_cmd_core). The top was not
routed in detail in this pass: the second slice changed its pin positions
(the slice floorplan was rebuilt), so the trial layouts do not fit the final
slice views, and the top was placed again on them.
