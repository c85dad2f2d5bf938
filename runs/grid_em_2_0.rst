Rail stacks of release 2.0 at the vectorless estimate
=====================================================

With the core clock at 150 MHz the flow's vectorless estimate (activity 0.2
on every input, slow corner) reads 389 mW, 360 mA a net, and the grid that
release 1.2 built at the floorplan stage no longer holds it. We now give every
rail a stack of its own net under every TopMetal1 strap, and placement adds a
stack midway wherever the cells between two stacks draw more than 0.2 mA.
The TopMetal1 straps, which are the block's supply pins, stay where they
were.

Every figure below comes from the flow rebuilt with ``make views
FLOW_THREADS=4`` with the grid commits named on top of ``b127191``, before
the clock schedule of ``672e585`` to ``7342166`` joined them, and the runs
named beside it. The layout of both together is timed in the release runs. The
layout before the change is the flow at ``b127191``. The commit of this
record only adds the list of hot stretches to the place stage, and its
final DEF is the same byte for byte as that of ``c6a3de3``.

Cause
-----

At the estimate the correlator's product registers (``u_gi_corr.b_add_*``,
``sg13g2_sdfrbpq_1``, 16.8 um wide) draw 0.46 to 0.71 mA each. With the
correlator's other registers and adder cells they fill the rows from x = 667
to 906 um, y = 1247 to 1338 um, often on both sides of one rail. A rail met
a stack of its net every 9 um, so a stack took the current of about two
registers' worth of rail.

.. code-block:: text

   check_power_em: VDD Metal1       0.5345 mA    1.2148 mA/um  limit  1.00 margin      0.8 at (760.7300, 1292.7600) FAIL
   check_power_em: VDD Via1         0.7002 mA    0.3501 mA/cut limit  0.40 margin      1.1 at (707.5300, 1269.3800) pass
   check_power_em: VSS Metal1       0.4893 mA    1.1120 mA/um  limit  1.00 margin      0.9 at (719.6500, 1266.3000) FAIL

The failing ``VDD`` segment is 0.26 um of rail under the last ``VDD`` finger
of ``u_gi_corr.b_add_i[17]``, which faces ``b_add_i[16]`` across the rail at
y = 1292.76 um. Together they draw 1.0 mA over 17 um, and the stacks at
x = 752.58 and 761.58 um took 0.45 and 0.46 mA of it. The drop solver ties a
cell's supply pin to the rail at its fingers, so nearly all of a stack's
current reaches it through the one finger beside it. Ten ``VDD`` and three
``VSS`` segments were over 0.44 mA, and 73 over 0.30 mA, all in that region.

Derivation
----------

The rail is 0.44 um wide and may carry 0.44 mA. We aim for a margin of 1.2,
0.37 mA, on the segment that feeds a stack from one side.

Under each TopMetal1 strap the rails of the other net pass unused. A stack
from such a rail up to Metal5, with a 1.0 um Metal5 bridge over the rail to
the net's own full stack 4.5 um away, halves the stretch between two stacks
of a net to 4.5 um for the whole block. The new stacks stand in the columns
that the full stacks already take from Metal2 and Metal4, and the bridges
cover half of each rail's length on Metal5. This is ``1f3fff5``: 26,738
stacks on ``VDD`` and 26,753 on ``VSS``, 108,086 rail stacks in all where
there were 54,595.

That run left one segment over the limit, 0.465 mA at (684.34, 1292.76) um,
beside the ``VDD`` stack at 685.08 um. The solver ties its neighbour at
680.58 um to a cell's supply finger at y = 1293.23 um instead of the rail,
so that stack took only 0.16 mA and the one at 685.08 took 0.56 mA. The
cells of the stretch between them draw 0.353 mA by the place stage's sum
below. Over the four worst segments of that run a segment carried up to 1.5
times the current of the stretch beside it (0.363 mA beside a stretch of
0.235 mA at x = 760.73 um).

A stack every 2.25 um everywhere would cover this, but new columns between
the straps close Metal2 and Metal4 tracks that the full stacks leave open.
In two trial runs, not kept, a stack midway in every gap between straps cut
the global router's Metal2 resources after placement from 285,097 to
172,841, and one in every other gap to 198,078. Both passed the estimate
(worst rail segments 0.236 and 0.306 mA), and both left overflow at the
route stage. So the extra stacks go only where the estimate needs them.
After legal placement ``flow/place.tcl`` spreads each cell's current at the
estimate over the stretches of its two rails, by width. A stretch over
0.2 mA gets a stack midway, bridged on Metal5 to the full stack beside it,
and is listed in ``place.hot_stretches.rpt``. The hottest stretch draws
0.463 mA, so after the split none draws more than 0.232 mA, 0.35 mA at a
factor of 1.5, a margin of 1.26. In this layout 83 stretches on ``VDD`` and
78 on ``VSS`` pass 0.2 mA, all in the region above but one at (510, 1017) um.

The sums use the place stage's estimate, which reads about 10% below the
final layout's because the clock is still ideal (0.687 against 0.770 mW for
``b_add_q[13]``, the first from a one-off report on the place stage's
layout). The factor of 1.5 compares the final segments with these sums, so
it covers that difference.

Results
-------

.. code-block:: text

   make power-em-vectorless FLOW_THREADS=4        # on c6a3de3
   check_power_em: VDD Metal1       0.2609 mA    0.5930 mA/um  limit  1.00 margin      1.7 at (905.2100, 1338.1200) pass
   check_power_em: VDD Via1         0.3001 mA    0.1500 mA/cut limit  0.40 margin      2.7 at (684.6000, 1292.7600) pass
   check_power_em: VSS Metal1       0.2528 mA    0.5745 mA/um  limit  1.00 margin      1.7 at (686.7050, 1288.9800) pass
   check_power_em: PASS

.. list-table:: Worst elements and drop
   :header-rows: 1

   * - Figure
     - ``b127191``
     - ``1f3fff5``
     - ``c6a3de3``
   * - Estimate, worst Metal1 segment (margin)
     - 0.535 mA ``VDD`` (0.82), fails
     - 0.465 mA ``VDD`` (0.95), fails
     - 0.261 mA ``VDD`` (1.69)
   * - Estimate, worst ``VSS`` Metal1 segment
     - 0.489 mA (0.90), fails
     - 0.365 mA (1.21)
     - 0.253 mA (1.74)
   * - Estimate, Metal1 segments over 0.30 mA
     - 73
     - 5
     - 0
   * - Estimate, worst Via1 array (margin)
     - 0.700 mA (1.14)
     - 0.558 mA (1.43)
     - 0.300 mA (2.67)
   * - Estimate, worst TopVia1 array (margin)
     - 0.700 mA (4.0)
     - 0.794 mA (3.5)
     - 0.809 mA (3.5)
   * - Estimate, worst Metal5 segment (margin)
     - 0.114 mA (17.6)
     - 0.558 mA (3.6)
     - 0.380 mA (5.3)
   * - Estimate, drop ``VDD`` / ``VSS``
     - 2.47% / 1.02%
     - 0.43% / 0.53%
     - 0.43% / 0.19%
   * - Workload, power
     - 52.97 mW
     - not run
     - 53.34 mW
   * - Workload, drop ``VDD`` / ``VSS``
     - 0.341 mV / 0.335 mV
     - not run
     - 0.225 mV / 0.215 mV
   * - Workload, smallest EM margin
     - 11.3 (``VDD`` Metal1, 0.039 mA)
     - not run
     - 11.1 (``VDD`` Metal1, 0.040 mA)
   * - Global route, Metal2 / Metal4 / Metal5 resources after placement
     - 306,293 / 344,641 / 382,402
     - 285,097 / 323,428 / 318,820
     - 284,849 / 323,166 / 318,820
   * - Global route at the route stage, overflow
     - 0
     - 0
     - 0
   * - Detailed routing, violations
     - 0
     - 0
     - 0
   * - Setup at the slow corner, func
     - +0.132 ns
     - not run
     - +0.080 ns
   * - Hold at the fast corner, func / shift removal
     - +0.130 / +0.116 ns
     - not run
     - +0.120 / +0.115 ns

The estimate rows come from ``make power-em-vectorless`` on each layout.
The workload rows come from ``signoff run signoff/iqc.toml --only
grid,ir,power,routing -j 4 --out build/so_grid`` and ``make check-power-em
POWER_IR=build/so_grid/ir``, and for ``b127191`` from the same checks
(``--only ir,power``) on a copy of its final layout. Setup and hold come from
``--only slack,electrical`` (``build/so_grid_slack``, and the same on the
copy). Resources and overflow are the router's own reports in ``place.log``
and ``route.log``. The full stacks' TopVia1 cuts and the bridges now carry
the current of the new stacks as well, with margins of 3.5 and 5.3.

The worst segment is now 0.261 mA at (905.21, 1338.12) um, under the last
``VDD`` finger of ``u_gi_corr.b_remove_i[12]``, in a stretch that draws less
than 0.2 mA. The register draws 0.379 mA at placement (one-off report), and
the solver brings 69% of that through the finger beside the stack at
905.58 um, which the stretch sums do not foresee. A lone cell of more than
about 0.53 mA at placement could reach the limit the same way. A second rule
that also split every stretch under a cell of more than 0.5 mA added 63
stacks, left this segment at 0.261 mA, and gave one track of overflow at the
route stage in the window unit's tightest gcells at (1029.6, 676.8) um, so
it was not kept.

Sign-off's grid check (7 of 7 items), routing check (no open, short or rule
violation), power and ir checks pass, and so do electrical (19 of 19) and
slack (42 of 42). ``make check-power-sources`` passes, since the TopMetal1
straps did not move. The kit's DRC deck finds nothing in the final GDS, and
the GDS holds every shape of the database:

.. code-block:: text

   signoff run signoff/iqc.toml --only drc -j 4 --out build/so_grid_drc
   PASS  drc          3 of 3 items passed, 622 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

The setup slack fell by 52 ps, on the path from
``u_window.captured[114]`` to ``A_DIN[18]`` of ``u_window.g_ram[1]``, far
from the hot stretches. The route stage had to run one ECO round (setup
-0.049 ns before it, +0.109 ns after), where the layout of ``b127191``
needed none. The path was not traced further. The likely cause is the
bridges, which take Metal5 tracks over half of every rail that the window's
write data crosses.

Checks seen to fail
-------------------

``make power-em-vectorless`` fails on the layouts of ``b127191`` and
``1f3fff5``, above, and passes on ``c6a3de3``.

Not run or not checked
----------------------

- The global route of the placement stage's congestion report, which runs
  with congestion allowed, ends with one track over on one Metal4 edge at
  (1015.2, 676.8) um, in the window unit and away from the new stacks. The
  route stage's own global routing reports none.
- The workload, slack and DRC runs of ``1f3fff5``, and the timing of the two
  trial grids, which were not kept.
- The whole sign-off, LVS, antennas, and the kit's extra DRC rules and
  density.
- ``checks/power_em.py`` judges every Metal5 segment at 1.0 um, and every
  Metal5 shape of the grid is at least that wide. The solver's tie of some
  stacks to a cell's finger instead of the rail is kept as it is, and the
  factor of 1.5 holds for this layout only.
