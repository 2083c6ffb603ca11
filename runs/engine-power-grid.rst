.. _engine-power-grid:

Engine power grid
-----------------

On the routed top of the record Engine route, ``make check-ir-engine`` read
4.60% on VDD and 11.73% on VSS against 2.0%. The south slices' VSS straps
dropped 78.5 to 82.1 mV, while the north slices' VDD straps, which face the
same way on the other rail, dropped 27.1 to 30.6 mV.

Cause
~~~~~

The M7 straps were the first suspect, since the south row is flipped about
x. They are not the cause. Counted on the routed database, every slice of
either row has the same V6 arrays on both rails (165, or 176 where an extra
M7 strap falls inside the slice). Above M7 the south slices had three VSS M8
straps against four VDD straps, so 45 V7 and 12 V8 arrays against 60 and
16. That is a quarter fewer, not a factor of 2.3.

The extra drop sat on M9. Averaged over each slice, from the check's own
decks:

========== =========== =========== =========== ===========
Net, row   M9          M8          M7          Slice pins
========== =========== =========== =========== ===========
VDD north  11.3-12.1   15.1-15.9   17.5-18.1   18.6-19.4
VDD south  6.7-7.4     13.7-14.6   15.9-16.5   16.9-17.8
VSS north  7.5-7.8     17.6-18.2   21.2-22.2   23.4-24.6
VSS south  27.0-28.5   44.1-46.4   49.5-52.0   52.2-54.9
========== =========== =========== =========== ===========

(Mean drop in mV over each slice of the row, earlier grid rebuilt on a copy
of the routed top.)

PSM builds a wide strap by linking each of its nodes to the nearest node not
yet visited.
Along an M9 strap that chain breaks where the strap crosses an M8 strap of
its rail, and each piece between two crossings hangs from the crossing at
its north end only (442 VDD and 459 VSS links missing in the deck). A bump
point between two crossings can then feed only northward. Each bump is three
points 8 um apart, and VSS rows sit at 43.2 um and every 43.2 um above it.
The points of the VSS row at 43.2 um lay 6.5, 14.5 and 20.1 um below the
crossing that their piece hangs from, so the south slices' current went up
M9 and came back down. The points of the VDD row at 21.6 um lay 1.7, 9.7 and
17.7 um below theirs. With the missing links put back in a copy of the deck
(and the long links that stood in for them removed), the south slices' VSS
worst fell from 82.1 to 41.4 mV and the VDD worst from 32.2 to 31.3 mV.

The rest is the bump plan and the sparse mesh. With the VSS rows starting
one pitch above the die's south edge and the VDD rows ending one pitch below
its north edge, each rail has one edge 43.2 um from its nearest bump row,
and the flipped row's VSS pins lie along that edge for VSS. Through M8 at
21.6 um and M9 at 43.2 um pitch this left 39.2 to 41.4 mV on the south
slices' VSS against 26.0 to 29.5 mV on the north slices' VDD.

Fix
~~~

The mesh keeps the M8 and M9 straps 1.6 um wide at 5.4 um pitch, which take
no routing from the top (it routes on M1 to M7). M8 now takes 1.1 um spacing
instead of 1.0, so both rails sit on a 2.7 um lattice, and its offset puts
every M8 strap a multiple of 2.7 um from the channel's centre line. Each
rail's M8 is then its own mirror image, and the flipped slices meet the same
mesh as the north row. M7 goes back to 10.8 um pitch.

The top's own cells were limited by their rails. One M6 pair at 10.8 um
pitch sat 3.9 um below the channel's north edge, so the M5 straps fed the
channel's south half from one end over 9 um, 7 mV down the strap at 10.8 um
M5 pitch. A run fed from one end drops r i L^2 / 2 and a run between two
pairs r i L^2 / 8, so wherever the run from a strip's edge to its nearest
pair is longer than half the pitch, a pair is added a third of the way from
that edge to the pair, where both new runs drop alike. That puts pairs at
93.74 um in the channel, 6.62 um in the south strip and 190.94 um in the
north strip. On the floorplan with the 21.6 um channel (record Engine,
closure floorplan) the same rule adds one pair at 93.74 um in the channel
and one in the south strip, and none in the north strip. The grid was built
there and is connected, but not checked for drop. In the corners beside the east
end, 170 and 68 output buffers of the record stream draw about 15 uA on
each um of M1 and M2 rail, which dropped 8 mV between M5 straps 10.8 um
apart. M5 keeps 10.8 um pitch everywhere else and takes three more pairs
east of the last slice column (from 699.18 um), 2 mV between straps 5.4 um
apart.

Results
~~~~~~~

Each grid was built on a copy of the routed top (signal wiring left as it
was, so this judges the grid and is no layout) and checked with the bump
points of ``flow/top/bump_sources.py``. The last row is
``flow/top/3_pdn.tcl`` itself, run on that copy with its supply wires
removed, then ``make check-ir-engine`` with the inputs pointed at the copy.

============================= ======= ======= ============ ============= ========= =============
Grid                          VDD     VSS     South slices North slices  M7 cover  M2 to M5 via
                                              VSS          VDD                     stacks in the
                                                                                   channel
============================= ======= ======= ============ ============= ========= =============
As routed                     4.60%   11.73%  78.5-82.1 mV 27.1-30.6 mV  10.1%     6,933
Flow's grid before this run   1.78%   1.85%   11.4-12.1 mV 7.6-8.9 mV    20.1%     13,746
As this, earlier M8 offset    1.68%   2.11%   14.1-14.8 mV 8.8-11.7 mV   10.1%     7,278
This grid                     1.55%   1.72%   11.4-12.1 mV 8.0-10.8 mV   10.1%     7,278
============================= ======= ======= ============ ============= ========= =============

The M8 offset's gain in the check (2.11% to 1.72% on VSS) is almost all
in how PSM feeds the bumps. With the new offset the VSS points at 35.2 and
51.2 um land on M8 crossings of their rail. With the M9 chains put back in
copies of both decks, the earlier offset reads 1.56% and 1.59% and this grid
1.38% and 1.62%, so the metal of the two is equally good, and the symmetry
is kept for the flipped row rather than for the figure.

The supply metal of the channel is 1.6% of M5 (3.0% before this run) and
8.8% of M6 (4.4%). Over the slices the top adds nothing to M5 and M6, and
M7 is back at 10.1% of its area. Worst top cells now read 10.65 mV (VDD, an
output buffer in the north-east corner) and 9.56 mV (VSS, south-east
corner); the channel reads 9.70 and 8.32 mV.

::

   ir: VDD: worst drop 10.83 mV, 1.55% of 0.7 V, at M6 (455.328, 183.624) um
   ir: VSS: worst drop 12.06 mV, 1.72% of 0.7 V, at M6 (103.680, 11.160) um
   ir: PASS every rail within the 2.0% limit
   ir: PASS the starved grid fails (VDD 6.55%, VSS 6.58%) with a larger drop on every net

The row with the earlier M8 offset had its second M6 pairs at 93.0, 6.6
and 191.4 um. The self-test fed this grid from one bump point in ten and
failed as it must.

Global routing
~~~~~~~~~~~~~~

The committed flow (this grid, with the same 68,605 supply shapes as
``flow/top/3_pdn.tcl`` builds now, then placement, clock tree and global
route with repair, 4 threads) ran from the same floorplan as the two runs of the record
Engine, first sign-off that it is set beside. The channel column counts the
gcells after repair whose box lies between the rows (90.72 to 103.68 um).

=================== ============ ============ ============= ===================
Grid                Congested    After repair In the        Setup after repair
                    gcells                    channel       (SS, WNS / TNS ps)
=================== ============ ============ ============= ===================
Earlier grid        1,350        1,205        327           -66.0 / -1,393.1
Flow's grid before  1,052        1,511        446           -104.4 / -236.4
This grid           1,363        1,207        314           -106.7 / -16,213.0
=================== ============ ============ ============= ===================

The grid gives back the routing room that the doubled M5 and M7 straps took.
Setup after repair is no guide here. Before repair this run read -84.8 ps
(TNS -1,647.8 ps) against -136.6 and -121.4 ps for the other two, and repair
then added 253 cells and left 360 endpoints failing. One run of each grid
cannot separate that from placement noise, and it is left to the closure of
the top's timing. Hold at FF after repair reads -15.4 ps (192 endpoints).
The M6 band's busiest cut uses at most 128 of its 427 tracks (30.0%,
``u_slice1``).

Not run and open
~~~~~~~~~~~~~~~~

The routed top in ``build/`` still carries the earlier grid, so
``make check-ir-engine`` on it still fails until the top is rebuilt, and
``signoff/fcm_engine.sources.toml`` is regenerated by the flow from the new
grid then. No detailed route, DRC or LVS was run on this grid. The check's
drop still includes PSM's broken M9 chains. Put back in a copy of this
grid's deck, they read 9.64 mV (1.38%) on VDD and 11.32 mV (1.62%) on VSS,
so the check errs high by about 1 mV. Two changes to the bump plan were
measured, on the grid with the second M6 pairs at 93.0, 6.6 and 191.4 um,
but not taken, because the plan belongs to chip integration. Rows symmetric
about the centre line (VDD rows from 10.8 um, VSS rows from 32.4 um) read
1.33% and 1.27% there (1.55% and 1.72% with the present rows), and the
north and south slices then drop alike. Moving each bump point as well onto
the nearest crossing of its strap with an M8 strap of its rail, which
sidesteps the broken chains, read 1.26% and 1.25%. The extra M5 straps assume the output buffers stay in the east
corners. If placement moves them, the rail drop there must be checked again.
