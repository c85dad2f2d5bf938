Global-route overflow of release 3.0
====================================

The requirements ask for zero overflow at global routing. Release 3.0 was
signed off with gcell edges over the adjusted capacity at every global route
of its layout, which the global router accepts as long as every such edge
still has free tracks. The flow of commit ``8121eee`` rebuilt on the 3.0
netlist showed them at the placement stage's trial route and at each route
of the routing stage:

.. code-block:: text

   place: FAIL global routes 1, reroutes in repair 0, routes over capacity 1 (most edges 43), congestion table total 43
   route: FAIL global routes 5, reroutes in repair 2, routes over capacity 4 (most edges 102), congestion table total -
     65 gcell edges over the adjusted capacity by 66 tracks
     59 gcell edges over the adjusted capacity by 59 tracks
     102 gcell edges over the adjusted capacity by 104 tracks

These lines come from ``tools/route_overflow.py``, the check that now reads
every global route and every reroute of the placement, routing and ECO
stages from their logs and fails on any edge over the adjusted capacity
(``make check-route-overflow``, part of ``make signoff``; CI runs its
placement part). ``make check-route-overflow-fault`` runs it on the routing
lines of the 3.0 logs above, kept in ``tools/logs``, and it fails there.

Cause
-----

The edges lay in and round the gap of the lower correlation row. Every
upright wire between the channel and the middle of the die crosses that row
in its gap or round its ends, because the SRAMs block Metal1 to Metal4. On
the 3.0 netlist 428 nets cross it, 194 of them the read registers' words on
their way to the update logic under the gap. The gap of 140 um, filled to
20% by the placer and carrying rails with a via stack every 4.5 um, gave
them about 320 tracks after the adjustments. The router filled the gap and
left single tracks over at its corners, where the wires turn into the
channel and under the row.

Trials
------

Every trial ran on the 3.0 netlist (41,576 cells) at ``FLOW_THREADS=4`` and
was judged at the placement stage's trial route and at the routing stage.
The figures are gcell edges over the adjusted capacity: the trial route,
then the routing stage's global route, its route after the repair on global
routes, and its reroutes after detailed routing.

.. list-table::
   :header-rows: 1

   * - Layout
     - Edges over capacity
   * - Release 3.0 (gap 140 um, filled to 20%)
     - 43 / 65, 59, 102
   * - Gap 170, 200, 230 um, filled to 20%
     - 23, 47, 27 at the trial route
   * - Gap 140, 170, 200, 230 um, no cells
     - 18, 6, 2, 0 at the trial route; 200 um: 10, 5, 5; 230 um: 14, 6, 6
   * - Gap 200 um, no cells, routability-driven placement
     - 2 / 10, 5
   * - Gap 230.4 um on the gcell grid, no rows, region at 35%
     - 7 / 16
   * - and Metal5 adjustment 0.15
     - 3 / 9, 8, 9
   * - and the read registers' users with the update
     - 1 / 13, 6, 9
   * - the same at a gap of 259.2 um
     - 1 / 5, 1, 1
   * - the same at a gap of 302.4 um
     - 1 / 5, 3, 8
   * - 259.2 um, channel of 180 um
     - 2 / 6, 3, 3
   * - 259.2 um, update region in the channel (845 x 80 um)
     - 1 / 16, 13, 14
   * - 259.2 um without the Metal5 adjustment
     - 3 / 6, 5, 6
   * - 259.2 um, lower pin edge under a gcell boundary (channel 160.64 um)
     - 0 / 0, 0, 0 (setup +0.263 ns after detailed routing)
   * - the same without the Metal5 adjustment
     - 0 / 3 to 21

The netlist with the five mends of the RTL (commits ``c19fbf8`` to
``822aa97``, 654,416 um2 of cells, 46.46% at the start) gave on the same flow no
edge over capacity at the trial route and at the routing stage's global
routes, but five after the repair on extracted wires that followed
detailed routing. That repair changed four nets and rerouted them in three
passes, and the five edges lay at the gap's west corner in the channel.

.. list-table::
   :header-rows: 1

   * - Layout (mended netlist)
     - Trial route / routing stage / ECO stage
   * - flow of ``6494390``
     - 0 / 0, 0, then 5 and 5 after the repair's reroutes
   * - the repair kept off faster layers
     - the same
   * - pin-side keep-out of 27.2 um
     - 1 / 2, 0, 0
   * - channel of 167.84 um
     - 1 / 5, 2, 2, 2
   * - no repair between detailed routing and the ECO stage (``dac43d7``)
     - 0 / 0, 0 / 0, 0; ECO from setup +0.022 ns to +0.248 ns, hold
       +0.109 ns; sign-off slack and electrical pass (setup +0.276 ns,
       hold +0.105 ns)

A partial blockage at the gap's mouth in the channel stopped the placement
(a pinned read register stood in it). Longer router iterations do not help:
with ``-congestion_iterations`` given, the router still ends once every edge
over capacity has free tracks. Routing without timing weights changed one
edge.

Fix
---

Commits ``2edd999`` and ``6494390`` give the lower row a gap of 259.36 um
with no cells and no rows, so that no rails or via stacks take its Metal2
and Metal4 tracks, its edges on the router's 7.2 um gcell grid and the lower
row's pin edge 0.42 um under a gcell boundary, where it had cut one track
from the channel's lowest gcell row. The peak search and the APB read word
join the update's region under the gap, which is filled to 35%, so the read
words end there. Metal5, which has no cell pins and is reached only by vias
from Metal4, keeps 15% of its tracks for detailed routing instead of 30%. The
write word's box grows to a half perimeter of 1,016.74 um (bound 1,020 um).
Commit ``dac43d7`` takes the repair on extracted wires out of the routing
stage, so the ECO stage, whose incremental global route reroutes around
congestion in up to 50 passes, makes it alone.
