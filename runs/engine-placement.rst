.. _engine-placement:

Engine placement
----------------

``make top-place`` placed the top on a die of 712.368 by 194.4 um with the
eight slices from the slice's placed views: the north row R0 and the south
row MX, 11.664 um plain channels, a 12.96 um center channel holding the eight
fenced stations, and west and east ends of 10.368 um. Utilization is 27.1%
in the west end, 36.1% in the center channel and 28.2% in the east end.

The first placement missed by 1,037 ps. ``repair_design`` had buffered
``scan_en``, which has 7,128 loads, as one serial chain; a fanout cap in the
flow fixed it. The west-end blocks had drifted into the channels, and
inclusive regions brought them back. The ``scan_en`` pin moved to the middle
of the north edge. The result was +6.1 ps with TNS 0, with ``scan_en`` given
no outside delay.

``scan_en`` was then given the west-edge budget of 470 ps, which the
sign-off configuration asks of every test input in func. Its paths to the
slices' ``scan_en`` pins now miss by up to 166 ps (TNS -9,213.6 ps), and no
other path fails. These paths do not exist in operation: ``scan_en`` is low
through functional mode and changes only around shift, so the functional
constraints are to hold it at 0 by case analysis, and the shift constraints
time it at the 10 ns shift clock. Sign-off's early run on this database
passed lock, placement, sdc, constrained and exceptions.

.. image:: fcm_engine_place.png
   :width: 800
