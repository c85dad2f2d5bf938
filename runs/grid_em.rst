Rail current at the vectorless estimate
=======================================

At the flow's vectorless estimate (375 mW at the slow corner, activity 0.2 on
every input), the rails of release 1.0 carried up to 1.15 mA next to a via
stack, against the 0.44 mA that a 0.44 um Metal1 rail may carry (SG13G2
Process Specification, section 2.15). The 1.0 record of that estimate was a
one-off. It is now a make target, ``make power-em-vectorless``: openroad
reads the final DEF, applies the flow's estimate, feeds both nets at the chip
grid's crossings from ``signoff/iqc.sources.toml``, writes the solver's
segment currents and runs ``checks/power_em.py`` on them. ``make signoff``
runs it among its own checks.

Cause
-----

Every segment over the limit lay between a cell and the Via1 node of a
stack. The estimate gives single flops of the oscillator and of the tap
update 0.3 to 0.47 mW, about 0.4 mA each, so one flop alone nearly fills a
rail. In 1.0 the rail between two stacks of one net (36 um, 11 ohm) was as
resistive as a stack of seven cuts (12.8 ohm). A flop beside a stack sent
about 70% of its current into the rail at that stack, and the cells within
18 um added theirs.

.. code-block:: text

   check_power_em: VDD Metal1  1.1510 mA  2.6159 mA/um  limit 1.00 margin 0.4 at (1461.3900, 597.2400) FAIL
   check_power_em: VSS Metal1  0.8765 mA  1.9920 mA/um  limit 1.00 margin 0.5 at (1408.3650, 601.0200) FAIL

42 ``VDD`` and 47 ``VSS`` rail segments were above 0.44 mA. The 1.0 record
quoted 0.88 mA from the CTS layout; the final layout gives 1.15 mA.

Fix
---

TopMetal1 straps now stand 9.0 um apart for each net (36 um before), 2.1 um
wide (3.0 um), and each rail stack has two cuts in every via layer (seven,
and three of TopVia1). A stack is then 42 ohm against 2.8 ohm of rail between
two stacks, so a hot cell's current spreads over the stacks on both sides:
about 56% goes into the rail on the near side, and only the cells within
4.5 um add to it. The strap search in ``flow/pdn.tcl`` asks for some ``VDD``
strap inside each supply band of both side SRAMs, because the 1.0 rule (the
second strap in the periphery band) fails below a pitch of about 13 um.
``checks/power_em.py`` takes the new widths and cut counts, and its fault
target also plants a Via1 array at 0.9 mA.

A first trial with straps 13.0 um apart and five-cut stacks cut the worst
rail to 0.49 mA, still over the limit, and left global-route overflow on two
gcell edges, because its 2.1 um pads took 16% of the Metal2 and 17% of the
Metal4 capacity. Two cuts a layer keep the pads 0.61 um wide.

Development runs on the 1.0 design and outline (``make gds`` on
``fb4723a`` with the new grid; ``signoff run signoff/iqc.toml --only
power,ir`` for the workload):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 grid
     - New grid
   * - Metal1, worst segment, estimate
     - 1.151 mA, margin 0.4
     - 0.319 mA, margin 1.4
   * - Via1 to Via4, worst array, estimate
     - 1.196 mA on 7 cuts, margin 2.3
     - 0.482 mA on 2 cuts, margin 1.7
   * - Drop at the crossings, estimate, ``VDD`` / ``VSS``
     - 2.09% / 1.38%
     - 0.31% / 0.46%
   * - Metal1, worst segment, workload
     - 0.050 mA, margin 8.8
     - 0.035 mA, margin 12
   * - Global routing capacity at placement, Metal2 / Metal4 / Metal5
     - 358,202 / 417,245 / 468,702
     - 357,479 / 400,112 / 414,312
   * - Final overflow at placement and routing
     - 0
     - 0

The figures of the 1.1 layout are in the record *Release 1.1*.

Checks seen to fail
-------------------

- ``make power-em-vectorless`` on the 1.0 grid, above.
- ``make check-power-em-fault``: the Metal1 segment at 0.5 mA fails at
  1.1364 mA/um, and the Via1 array at 0.9 mA fails at 0.45 mA a cut.
- ``make power-em-vectorless`` with a sources list that has no ``VSS`` block
  stops with an error before the solver runs.

Not checked
-----------

- The solver attaches a cell's whole current to one rail node, so the figures
  next to a stack hold for a lumped cell, not for the current spread over the
  cell's rail pin.
- The estimate propagates activity without vectors, which gives single flops
  far more power than the workload does. The grid is sized for it all the
  same.
- ``checks/power_em.py`` assumes that the cuts of an array share the current
  evenly and uses 1.0 um for every Metal5 strap.
