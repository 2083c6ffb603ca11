.. _slice-window-depth:

Slice window depth
------------------

The first synthesis of ``fcm_slice`` (``make slice-synth``, log
``build/fcm_slice/logs/1_synth.log``) used a coalescing window of eight
entries and gave 28,460 standard cells, 4,797 of them flip-flops, for
3,721 um2. The plan sized the slice at 24,000 cells. Every accepted window
depth from 6 to 12 lies above that figure, so the depth was set to six, the
one that comes nearest. A window of six still always has a victim, because at
most four entries are held.

=================== ========== ========== ===========
Window depth        Cells      Flip-flops Area um2
=================== ========== ========== ===========
8                   28,460     4,797      3,721
6                   27,203     4,491      3,523
=================== ========== ========== ===========

The slice stays about 13% above the plan with the window set, so the planned
size of the slice is corrected to 27,200 cells. Most of the excess is in the
meter pipeline (about 16,000 cells on its own): the 256 two-bit ages in
flip-flops, the configuration that travels with every update from S2 to S6
for forwarding, and the two 16 by 22 bit refill products. None of it is
padding, and no function was cut. The top's own logic came to 20,090 cells
against the plan's 14,000, mostly in the eight stations with their snapshot
FIFOs and conveyors (about 7,000 flip-flops in the top).
