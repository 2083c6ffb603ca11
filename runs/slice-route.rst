.. _slice-route:

Slice route
-----------

``make slice-route`` with eight routing threads took 3,781 s of detailed
routing and ended with no markers (``route: 0 DRC markers`` in
``build/fcm_slice/logs/6_route.log``). The markers fell from 14,140 after
the first pass to 17 after the sixth, and the stubborn-tile passes cleared
the last 17, which the first run had been stopped short of.
``make slice-finish slice-gds`` then filled every row (42,746 filler and
decap cells), extracted parasitics, timed the slice at each corner with its
own SPEF and streamed the GDS (118 cells, the macro's cell empty as the kit
ships it).

======================== ==========
Figure (extracted)       Value
======================== ==========
Setup WNS at SS          +11.1 ps
Setup WNS at TT          +242.8 ps
Hold WNS at SS           +30.0 ps
Hold WNS at TT           +11.5 ps
Hold WNS at FF           -8.5 ps (10 endpoints, TNS -38.3 ps)
Mean clock arrival, SS   311.6 ps
Cells with taps          34,959 (4,414.5 um2)
Utilization              58.9% of the core with macros
SLVT share               0%
======================== ==========

The ten hold misses at FF are left for a scripted ECO on the routed
database. The full sign-off run on this layout is recorded under First full
sign-off of the slice.

.. image:: fcm_slice_route.png
   :width: 600
