Runs
====

Each row is one run of the flow that decided something. Slack is in ps at
SS (setup) and at the worst of SS and FF (hold); ``n/a`` marks a figure that
the stage does not produce yet. Area is standard-cell area without macros.
The record named in the last column gives the cause and the fix.

=============== ============ ========== ========= ========== ========== ======== ========= ========== ==============================
Level           Stage        WNS        TNS       Hold WNS   Overflow   DRC      Cells     Area um2   Record
=============== ============ ========== ========= ========== ========== ======== ========= ========== ==============================
fcm_slice       synthesis    n/a        n/a       n/a        n/a        n/a      28,460    3,721      `slice-window-depth`_ (W 8)
fcm_slice       synthesis    n/a        n/a       n/a        n/a        n/a      27,203    3,523      `slice-window-depth`_ (W 6)
fcm_slice       global place -11.1      -67.8     n/a        n/a        n/a      n/a       n/a        `slice-placement`_
fcm_slice       placement    +24.8      0         -6.9       n/a        n/a      30,446    3,980      `slice-placement`_
fcm_slice       clock tree   -88.6      -384      -62.1      n/a        n/a      n/a       n/a        `slice-clock-tree`_ (before repair)
fcm_slice       clock tree   +3.6       0         +11.7      n/a        n/a      n/a       n/a        `slice-clock-tree`_
fcm_slice       global route -11.8      -29.4     -6.3       0          n/a      n/a       n/a        `slice-clock-tree`_
fcm_slice       detail route n/a        n/a       n/a        0          17       n/a       n/a        `slice-route`_ (first, stopped)
fcm_slice       detail route n/a        n/a       n/a        0          0        n/a       n/a        `slice-route`_
fcm_slice       extracted    +11.1      0         -8.5       0          0        34,959    4,415      `slice-route`_
fcm_slice       placement    +2.2       0         n/a        n/a        n/a      30,737    4,042      `slice-second-pass`_
fcm_slice       clock tree   +2.9       0         +8.9       n/a        n/a      n/a       n/a        `slice-second-pass`_
fcm_slice       global route -34.7      -56.8     +17.8      0          n/a      n/a       n/a        `slice-second-pass`_
fcm_slice       extracted    -25.3      -40.4     +15.7      0          0        39,239    4,770      `slice-second-pass`_
fcm_slice       ECO          +6.0       0         +11.0      0          0        n/a       n/a        `slice-eco`_ (not taken)
fcm_slice       clock tree   +2.9       0         -51.6      n/a        n/a      n/a       n/a        `slice-closure`_ (no hold repair)
fcm_slice       global route +12.0      0         +5.2       0          n/a      33,765    4,444      `slice-closure`_
fcm_slice       detail route n/a        n/a       n/a        0          0        33,765    4,444      `slice-closure`_
fcm_slice       extracted    +11.9      0         +7.6       0          0        33,765    4,444      `slice-closure`_ (before ECO)
fcm_slice       ECO          +12.1      0         +9.8       0          0        33,780    4,446      `slice-closure`_
fcm_slice       sign-off     +12.1      0         +9.8       n/a        0        33,780    4,446      `slice-closure`_
fcm_slice       global route -85.1      -339.9    -57.5      0          n/a      n/a       n/a        `slice-budget-v2`_ (rebuilt, stopped)
fcm_slice       extracted    +11.9      0         -90.0      0          0        33,765    4,444      `slice-budget-v2`_ (before ECO)
fcm_slice       ECO          +11.7      0         +1.2       0          0        34,091    4,400      `slice-budget-v2`_
fcm_slice       sign-off     +11.7      0         +1.1       n/a        0        34,091    4,400      `slice-budget-v2`_
fcm_slice       global route +10.9      0         +6.5       0          n/a      n/a       n/a        `slice-clean-build`_
fcm_slice       extracted    -8.3       -10.3     +3.6       0          0        n/a       n/a        `slice-clean-build`_ (before ECO)
fcm_slice       ECO          +9.1       0         +9.2       0          0        34,302    4,517      `slice-clean-build`_
fcm_slice       sign-off     +9.1       0         +9.2       n/a        0        34,302    4,440      `slice-clean-build`_
fcm_engine      synthesis    n/a        n/a       n/a        n/a        n/a      20,090    n/a        `engine-placement`_
fcm_engine      placement    -1,037     n/a       n/a        n/a        n/a      n/a       n/a        `engine-placement`_
fcm_engine      placement    +6.1       0         n/a        n/a        n/a      30,715    n/a        `engine-placement`_
fcm_engine      placement    -166.2     -9,213.6  n/a        n/a        n/a      n/a       n/a        `engine-placement`_
fcm_engine      clock tree   -128.1     -3,532.7  -57.4      n/a        n/a      32,326    n/a        `engine-clock-tree`_
fcm_engine      global route n/a        n/a       n/a        4,818      n/a      n/a       n/a        `engine-global-route`_
fcm_engine      clock tree   -893.9     -132,831  -271.2     n/a        n/a      34,795    n/a        `engine-global-route`_
fcm_engine      clock tree   -1,141.8   -109,330  -328.0     n/a        n/a      34,881    4,810      `engine-route`_ (before)
fcm_engine      placement    +1.2       0         n/a        n/a        n/a      30,805    4,351      `engine-route`_
fcm_engine      clock tree   -317.9     -698.7    -196.1     n/a        n/a      34,738    4,763      `engine-route`_
fcm_engine      global route -286.2     -4,143.1  -168.4     3,645      n/a      36,717    4,928      `engine-route`_ (repaired, not taken)
fcm_engine      global route -377.4     -8,052.1  -176.5     1,174      n/a      34,738    4,763      `engine-route`_
fcm_engine      detail route n/a        n/a       n/a        1,174      23       34,738    4,763      `engine-route`_ (12 passes)
fcm_engine      extracted    -376.0     -27,668.7 -162.8     1,174      23       34,738    4,763      `engine-route`_ (flow's extraction)
fcm_engine      sign-off     -378.7     -26,510   -162.8     n/a        23       34,738    4,763      `engine-signoff-first`_
fcm_engine      placement    +1.2       0         n/a        n/a        n/a      30,809    4,352      `engine-signoff-first`_ (chains after the slices)
fcm_engine      clock tree   -69.5      -123.3    -4.8       n/a        n/a      34,755    4,764      `engine-signoff-first`_ (tapped tree)
fcm_engine      global route -66.0      -1,393.1  -14.5      1,205      n/a      35,052    4,805      `engine-signoff-first`_ (tapped tree)
fcm_engine      global route -104.4     -236.4    -21.6      1,511      n/a      35,078    4,808      `engine-signoff-first`_ (denser grid)
fcm_engine      global route -106.7     -16,213   -15.4      1,207      n/a      35,027    4,796      `engine-power-grid`_
fcm_engine      global route -75.1      -504.3    +4.7       96         n/a      35,363    4,794      `engine-closure-floorplan`_ (21.6 um channel)
fcm_engine      global route -94.1      -902.8    +3.8       0          n/a      35,060    4,764      `engine-closure-floorplan`_ (looped chains)
fcm_engine      global route -131.5     -13,303.6 +0.7       399        n/a      41,241    5,894      `engine-closure-floorplan`_ (wire stations)
fcm_engine      placement    +7.2       0         n/a        n/a        n/a      36,174    5,306      `engine-closure-floorplan`_ (pins placed again)
fcm_engine      global route +4.6       0         +3.6       95         n/a      42,097    5,908      `engine-closure-floorplan`_ (pins placed again)
fcm_engine      extracted    -34.6      -505.1    -8.2       n/a        0        42,097    5,908      `engine-closure-route`_ (t11, before ECO)
fcm_engine      ECO          +2.9       0         -8.2       n/a        0        42,097    5,908      `engine-closure-route`_ (t11)
fcm_engine      extracted    -15.8      -86.5     -5.9       n/a        0        42,093    5,909      `engine-closure-route`_ (t12, before ECO)
fcm_engine      ECO          +0.3       0         -5.9       n/a        0        42,093    5,909      `engine-closure-route`_ (t12)
fcm_engine      sign-off     -0.6       -1.0      -5.9       n/a        0        42,093    5,671      `engine-closure-signoff`_
fcm_engine      global route -11.1      -11.1     +4.7       95         n/a      n/a       n/a        `engine-rebuild-v2`_ (t13e, tree fixes)
fcm_engine      global route -4.5       -4.5      +12.1      95         n/a      42,792    6,027      `engine-rebuild-v2`_ (t14)
fcm_engine      extracted    -26.8      -265.2    -1.2       n/a        0        42,792    6,027      `engine-rebuild-v2`_ (t14, before ECO)
fcm_engine      ECO          +10.1      0         -1.2       n/a        0        42,792    6,027      `engine-rebuild-v2`_ (t14)
fcm_engine      sign-off     +9.5       0         -1.2       n/a        0        42,792    5,790      `engine-rebuild-v2`_ (t14)
fcm_engine      hold ECO     +6.2       0         +3.6       n/a        0        42,799    6,028      `engine-rebuild-v2`_ (t14h)
fcm_engine      sign-off     +3.8       0         +3.6       n/a        0        42,799    5,791      `engine-rebuild-v2`_ (t14h)
fcm_engine      clock tree   -15.3      -15.3     +13.2      n/a        n/a      n/a       n/a        `engine-flat-reference`_ (t15, register mean)
fcm_engine      global route -11.2      -11.2     +11.6      95         n/a      42,814    6,030      `engine-flat-reference`_ (t15)
fcm_engine      global route -10.8      -10.8     +13.3      95         n/a      44,953    6,186      `engine-flat-reference`_ (t16, 20 ps hold margin, not taken)
fcm_engine      extracted    -7.6       -38.3     -1.8       n/a        0        n/a       n/a        `engine-flat-reference`_ (t15, before ECO)
fcm_engine      ECO          +11.4      0         -1.8       n/a        0        n/a       n/a        `engine-flat-reference`_ (t15)
fcm_engine      hold ECO     +11.8      0         +4.5       n/a        0        42,824    6,031      `engine-flat-reference`_ (t15)
fcm_engine      sign-off     +10.6      0         +4.5       n/a        0        42,824    5,794      `engine-flat-reference`_ (t15)
fcm_engine      clock tree   -18.0      -18.0     n/a        n/a        n/a      n/a       n/a        `engine-flat-reference`_ (t17, far buffers)
fcm_engine      global route +19.9      0         +11.1      95         n/a      n/a       n/a        `engine-flat-reference`_ (t17)
fcm_engine      extracted    -13.9      -102.6    -4.4       n/a        0        n/a       n/a        `engine-flat-reference`_ (t17, before ECO)
fcm_engine      hold ECO     +9.8       0         +3.8       n/a        0        n/a       6,029      `engine-flat-reference`_ (t17, not signed off)
fcm_engine      hold ECO     +9.8       0         +3.8       n/a        0        42,854    6,044      `engine-slice-input-edge`_ (t18, not signed off)
fcm_slice       sign-off     +9.1       0         +9.2       0          0        31,653    4,440      `release-1.0`_
fcm_engine      global route -5.7       -5.7      +11.6      480        n/a      42,850    6,041      `release-1.0`_
fcm_engine      ECO          +18.9      0         -1.7       n/a        0        n/a       n/a        `release-1.0`_
fcm_engine      hold ECO     +17.7      0         +1.9       n/a        0        42,852    6,041      `release-1.0`_
fcm_engine      sign-off     +18.7      0         +1.9       n/a        0        34,704    5,804      `release-1.0`_ (OPEN, tool rows)
fcm_engine      global route +30.6      0         +12.2      0          n/a      43,275    6,070      `engine-edge-margin`_ (t19)
fcm_slice       sign-off     +9.1       0         +9.2       0          0        31,653    4,440      `release-1.1`_
fcm_engine      global route +30.6      0         +12.2      0          n/a      43,275    6,070      `release-1.1`_
fcm_engine      extracted    +43.3      0         -4.8       n/a        0        n/a       n/a        `release-1.1`_ (before ECO)
fcm_engine      hold ECO     +43.9      0         +3.9       n/a        0        43,285    6,071      `release-1.1`_
fcm_engine      sign-off     +46.4      0         +3.9       n/a        0        35,137    5,833      `release-1.1`_ (OPEN, tool rows)
fcm_slice       sign-off     +6.7       0         +6.1       0          0        31,287    4,379      `slice-macro-gates`_ (g1, clock slew fail)
fcm_slice       global route -25.6      -32.5     +3.5       0          n/a      n/a       n/a        `slice-macro-gates`_ (g3)
fcm_slice       extracted    -26.7      -26.7     -2.5       0          0        n/a       n/a        `slice-macro-gates`_ (g3, before ECO)
fcm_slice       ECO          +6.2       0         +10.0      0          0        n/a       n/a        `slice-macro-gates`_ (g3)
fcm_slice       sign-off     +6.2       0         +10.7      0          0        30,490    4,316      `slice-macro-gates`_ (g3, PASS)
fcm_slice       clock tree   -291.4     -787,529  -89.7      n/a        n/a      n/a       n/a        `scan-restitch`_ (chains by leaf, no hold repair)
fcm_slice       global route +3.0       0         +10.7      0          n/a      33,252    4,408      `scan-restitch`_ (m15)
fcm_slice       global route -0.7       -0.7      +9.4       0          n/a      33,187    4,402      `scan-restitch`_ (m14)
fcm_slice       detail route n/a        n/a       n/a        0          0        33,187    4,402      `scan-restitch`_ (m14)
fcm_slice       extracted    -13.1      -35.2     +4.5       0          0        33,187    4,402      `scan-restitch`_ (m14, before ECO)
fcm_slice       ECO          +10.2      0         +8.2       0          0        33,242    4,409      `scan-restitch`_ (m14)
fcm_slice       sign-off     +10.2      0         +7.8       n/a        n/a      33,242    4,409      `scan-restitch`_ (m14, timing only)
fcm_engine      clock tree   -18.5      -18.5     +13.8      n/a        n/a      38,563    5,655      `scan-restitch`_ (chains by leaf)
fcm_engine      global route +11.5      0         +9.4       1          n/a      39,589    5,803      `scan-restitch`_ (chains by leaf)
fcm_engine      clock tree   -18.3      -18.3     +15.7      n/a        n/a      38,761    5,669      `scan-restitch`_ (m17, not taken)
fcm_engine      global route -10.5      -12.8     +13.6      1          n/a      39,803    5,816      `scan-restitch`_ (m17, not taken)
fcm_slice       global route -25.6      -32.5     +3.5       0          n/a      n/a       n/a        `release-1.2`_
fcm_slice       extracted    -30.8      -30.8     -2.4       0          0        n/a       n/a        `release-1.2`_ (before ECO)
fcm_slice       ECO          +8.6       0         +10.3      0          0        n/a       n/a        `release-1.2`_
fcm_slice       sign-off     +8.6       0         +10.3      0          0        30,493    4,316      `release-1.2`_ (PASS)
fcm_engine      clock tree   -18.5      -18.5     +13.6      n/a        n/a      38,546    5,654      `release-1.2`_
fcm_engine      global route +16.0      0         +9.6       0          n/a      39,582    5,802      `release-1.2`_
fcm_engine      extracted    +26.9      0         -1.3       n/a        0        n/a       n/a        `release-1.2`_ (before ECO)
fcm_engine      hold ECO     +26.9      0         +5.9       n/a        0        39,586    5,803      `release-1.2`_
fcm_engine      sign-off     +25.9      0         +5.9       n/a        0        31,438    5,565      `release-1.2`_ (OPEN, tool rows)
fcm_slice       sign-off     +8.6       0         +10.3      0          0        30,493    4,316      `release-1.2.1`_ (PASS)
fcm_engine      clock tree   -18.5      -18.5     +13.6      n/a        n/a      n/a       n/a        `release-1.2.1`_
fcm_engine      global route +17.2      0         +9.9       0          n/a      39,587    5,803      `release-1.2.1`_
fcm_engine      extracted    +19.9      0         -2.5       n/a        0        n/a       n/a        `release-1.2.1`_ (before ECO)
fcm_engine      hold ECO     +19.9      0         +5.2       n/a        0        39,592    5,804      `release-1.2.1`_
fcm_engine      sign-off     +18.4      0         +5.2       n/a        0        31,444    5,566      `release-1.2.1`_ (OPEN, tool rows)
fcm_slice       clock tree   -175.5     -400,689  -80.3      n/a        n/a      n/a       n/a        `slice-port-skew`_ (trial, one delay buffer off)
fcm_engine      clock tree   -18.5      -18.5     +13.6      n/a        n/a      38,557    5,654      `engine-slice-clock-balance`_ (trial)
fcm_slice       ECO          +9.6       0         +10.5      0          0        n/a       n/a        `eco-routing`_ (scratch routing)
fcm_engine      hold ECO     +19.9      0         +5.2       n/a        0        39,592    5,804      `eco-routing`_ (scratch routing)
fcm_slice       sign-off     +16.4      0         +0.6       n/a        41       30,067    4,363      `eco-base-trial`_ (FAIL: ECO wires)
fcm_engine      hold ECO     +13.8      0         +4.6       n/a        0        n/a       n/a        `eco-base-trial`_ (6 nets, 44 s)
fcm_slice       sign-off     +13.2      0         +6.8       n/a        0        30,067    4,363      `eco-base-trial`_ (PASS, whole-die ECO)
fcm_slice       global route +0.6       0         -4.2       0          n/a      n/a       n/a        `release-1.3`_
fcm_slice       ECO          +13.2      0         +7.3       0          0        32,716    4,440      `release-1.3`_ (290 nets, 1,321 s)
fcm_slice       sign-off     +13.2      0         +6.8       n/a        0        30,067    4,363      `release-1.3`_ (PASS)
fcm_engine      clock tree   -18.6      -18.6     +13.9      n/a        n/a      n/a       n/a        `release-1.3`_
fcm_engine      global route +16.8      0         +9.3       0          n/a      39,686    n/a        `release-1.3`_
fcm_engine      extracted    +26.5      0         -1.8       n/a        0        n/a       n/a        `release-1.3`_ (before ECO)
fcm_engine      hold ECO     +26.5      0         +5.2       n/a        0        39,690    5,821      `release-1.3`_ (11 nets, 217 s)
fcm_engine      sign-off     +25.8      0         +5.2       n/a        0        31,542    5,583      `release-1.3`_ (OPEN, tool rows)
=============== ============ ========== ========= ========== ========== ======== ========= ========== ==============================

.. include:: slice-window-depth.rst
.. include:: slice-placement.rst
.. include:: engine-placement.rst
.. include:: slice-clock-tree.rst
.. include:: slice-route.rst
.. include:: slice-signoff-first.rst
.. include:: slice-second-pass.rst
.. include:: slice-eco.rst
.. include:: slice-closure.rst
.. include:: slice-budget-v2.rst
.. include:: slice-clean-build.rst
.. include:: engine-clock-tree.rst
.. include:: engine-global-route.rst
.. include:: engine-route.rst
.. include:: engine-signoff-first.rst
.. include:: engine-closure-floorplan.rst
.. include:: engine-closure-route.rst
.. include:: engine-closure-signoff.rst
.. include:: bench-wire-stations.rst
.. include:: engine-power-grid.rst
.. include:: engine-rebuild-v2.rst
.. include:: engine-flat-reference.rst
.. include:: engine-slice-input-edge.rst
.. include:: release-1.0.rst
.. include:: engine-edge-margin.rst
.. include:: release-1.1.rst
.. include:: power-baseline.rst

.. include:: gating-function.rst

.. include:: engine-mutant-proofs.rst
.. include:: scan-restitch.rst
.. include:: slice-macro-gates.rst
.. include:: clock-ndr.rst
.. include:: slice-power-recovery.rst
.. include:: release-1.2.rst
.. include:: slice-view-derates.rst
.. include:: release-1.2.1.rst
.. include:: slice-port-skew.rst
.. include:: engine-slice-clock-balance.rst
.. include:: eco-routing.rst
.. include:: eco-base-trial.rst
.. include:: release-1.3.rst
