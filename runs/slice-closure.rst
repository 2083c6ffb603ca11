.. _slice-closure:

Slice closure
-------------

The second pass (record `slice-second-pass`_) left the slice with 7,694 hold
buffers, setup 25.3 ps short at SS and 23 slew pins over the limit. This pass
found where the hold buffers came from before changing the repair, then ran
the slice again from the clock tree in its own build folder
(``SLICE_BUILD_DIR``). Synthesis, floorplan, grid and placement were taken
over from the second pass, since nothing they read had changed.

Where the hold buffers sat
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every hold buffer was a BUFx2, and each one was traced forward to the pin
that it delays. Three quarters of them sat on scan shift paths, where a
flip-flop's output goes straight to the next one's SI pin:

=============================== ============ ============
Hold cells delaying             Second pass  This pass
=============================== ============ ============
SI pins (shift paths)           5,848        1,553
Logic, D pins and macro inputs  1,830        492
SE pins                         16           0
Total                           7,694        2,045
=============================== ============ ============

Before any repair, 5,076 endpoints at FF lay under 30 ps of hold slack,
3,540 of them SI pins. A shift path has no logic, so its slack is the
flip-flop's clock-to-output less the skew between the two flip-flops, and
the chains, stitched by location, run across gated and ungated branches of
the tree. The margins then decided the count. The tree stage repaired to
15 ps and global routing to 30 ps, both on top of the 8 ps uncertainty, so
each of those endpoints took at least one buffer, and with BUFx2 (12 to
18 ps at FF) often three or four.

To size the margin, the FF hold slack of the second pass at global routing
was set beside its extracted value at each of 8,469 endpoints that lay under
60 ps. The slack moved by -0.9 ps at the median, -6.0 ps at the 5% tail,
-12.5 ps at the 0.1% tail and -24.2 ps at worst (three SI pins of
``u_meter.u_cfg_bank0.bypass_data``, which still ended at +15.7 ps or more).

The macros are clocked late. Their clock pins see 189.7 to 216.0 ps at FF
against a register mean of 168.0 ps (342.9 to 382.6 ps against 316.4 ps at
SS), because each macro's leaf buffer drives both clock pins, 50 fF, in
77 ps at FF. A macro input therefore needs its 50 ps of hold plus that lag.
An earlier macro clock would help hold, but the second pass's setup misses
ended at the configuration bank's read address, which a later macro clock
helps. With one hold cell enough for most macro
inputs, the macro branch was left as it was.

Fix
~~~

- Hold is no longer repaired after the tree. Cells placed there on placement
  estimates landed on paths whose setup then fell by up to 65 ps on routed
  wires (one HB4xp67 of 133 ps at SS sat on the worst path after
  ``u_meter.u_age.config_meter[0]``).
- After global routing, hold is repaired to 15 ps, which covers the 0.1%
  tail measured above, and each hold cell must leave 20 ps of setup slack.
  The full reroute that follows moved FF hold by up to -20 ps on a few
  endpoints, so a second, incremental round of slew, setup and hold repair
  comes after it.
- Hold repair may use the kit's hold cells HB1xp67 to HB4xp67, which the
  platform bars along with every other ``*xp*`` cell. The repair picks
  HB4xp67, about 43 ps at FF. On the same tree and margin it needed 1,927
  cells where BUFx2 needed 2,920.
- Hold repair holds ``scan_en`` at 0, as the functional constraints do.
  Sign-off holds it constant in both modes, so its paths to the SE pins are
  never timed, while the shift paths into SI stay timed.
- Setup repair after global routing works to 10 ps and slew repair keeps a
  30% margin, against 0 and 15% before.

Results
~~~~~~~

The trial ran in ``/var/cache/fcm-trial/slice-c`` with four threads a
stage and eight for detailed routing. Global routing ended with::

    route: repair added 2269 cells, 2045 for hold
    route: ss   setup core_clk   WNS     12.0 ps  TNS        0.0 ps  0 failing endpoints
    route: ff   hold  core_clk   WNS      5.2 ps  TNS        0.0 ps  0 failing endpoints

Detailed routing took 2,683 s and left no marker. Extracted, the layout met
setup and hold but had four slew pins on two nets at SS, up to 0.3387 ns
(an AO21x1 driving 22 um and a placement buffer driving 84 um). The ECO
stage, now on by default, patched them: it added 5 cells for slew and 10
hold cells for its 10 ps margin, resized 2 cells, routed 85 nets again
(2,424 s with four threads, no marker) and left no slew or capacitance
miss, and no new slew miss appeared on the rerouted nets::

    eco: 0 slew and 0 capacitance misses after
    eco: after ss   setup core_clk   WNS     12.1 ps  TNS        0.0 ps  0 failing endpoints
    eco: after ff   hold  core_clk   WNS      9.8 ps  TNS        0.0 ps  0 failing endpoints

======================================== ============== ==============
Figure                                   Second pass    This pass
======================================== ============== ==============
Hold cells after the tree                2,920          0
Hold cells after global routing          4,774          2,045
Hold cells in the ECO                    n/a            10
Global route, setup WNS at SS            -34.7 ps       +12.0 ps
Global route, hold WNS at FF             +17.8 ps       +5.2 ps
Detailed route                           3,703 s        2,683 s, 0 markers
Extracted setup WNS at SS, before ECO    -25.3 ps (3)   +11.9 ps
Extracted hold WNS at FF, before ECO     +15.7 ps       +7.6 ps
Slew pins over 0.32 ns at SS, before ECO 23             4 (worst 0.3387 ns)
Final setup WNS at SS                    -25.3 ps       +12.1 ps
Final hold WNS at SS                     +47.5 ps       +31.4 ps
Final hold WNS at FF                     +15.7 ps       +9.8 ps
Final slew pins over 0.32 ns             23             0
Cells with taps, final                   39,239         33,780
Cell area with taps, final               4,770 um2      4,446 um2
======================================== ============== ==============

The sign-off command ran on this layout from a copy of
``signoff/fcm_slice.toml`` whose ``[files]`` named the trial folder, first
with ``--record`` (which rewrote the slice's rows of ``runs/signoff.csv``)
and then without it::

    SIGNOFF PASS fcm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========== =============== ============ ============ ====================
Corner     Setup (func)    Hold (func)  Slew, worst  Worst hold endpoint
========== =============== ============ ============ ====================
SS         +12.1 ps        +31.4 ps     0.3038 ns    D pin
TT         +311.2 ps       +17.8 ps     0.2243 ns    D pin
FF         +451.6 ps       +9.8 ps      0.2235 ns    SI pin
========== =============== ============ ============ ====================

Shift mode reads the same hold slack. The slice's own clock, scan shift and
four-state reset checks (``make check-clock-slice check-scan-slice
check-fourstate-slice`` on the trial folder) passed.

Flat timing with the top and the top on these views were not run. FF hold
inside the slice is now +9.8 ps against +15.7 ps before, and flat timing
has read hold inside a block 4 to 6 ps worse than alone. Most hold cells
still sit on shift paths, which a chain order that follows the tree's leaf
buffers would shorten. The ECO stage ran with four threads
(``ECO_THREADS=4``), where the flow's default is eight.
