Rail stacks under the product registers for release 1.2
=======================================================

Release 1.1 left one grid element over the kit's electromigration limit at
the flow's vectorless estimate (328 mW, slow corner): a ``VSS`` Metal1 rail
segment beside the via stack at (748.08, 1273.86) um, at 0.467 mA where a
0.44 um rail may carry 0.44 mA. Release 1.2 is a metal-only ECO on 1.1's
layout, so the fix is a scripted step, ``eco/grid_em.tcl``, that adds shapes
to the ``VSS`` net of the routed layout and touches nothing else. It runs in
openroad and in the layout tool. ``make grid-em-def`` applies it to a routed
DEF and streams the result to GDS for the checks that read files.

Every run below reads release 1.1's final layout,
``build/flow/final/final.def`` from ``make gds`` at ``9d732ac`` (design of
``cad047c``, every stage up to date).

Cause
-----

The rail at y = 1273.86 um is shared by two product registers of the
correlator, ``u_gi_corr.b_add_q[14]`` (row below, x = 745.44 to 762.24 um)
and ``u_gi_corr.b_add_q[15]`` (row above, x = 744.96 to 761.76 um). The
estimate gives them 0.435 and 0.413 mA, so 0.85 mA enters 17 um of one rail,
and the stretch between the stacks at x = 721.08 and 766.08 um takes 2.1 mA
in all. The failing segment is the 0.235 um of rail under the first ``VSS``
finger of ``b_add_q[14]`` (x = 746.295 to 746.530 um), next to the node
where the solver joins the stack at 748.08 to the rail:

.. code-block:: text

   check_power_em: VSS Metal1       0.4670 mA    1.0614 mA/um  limit  1.00 margin      0.9 at (746.2950, 1273.8600) FAIL
   check_power_em: VSS Via1         0.4838 mA    0.2419 mA/cut limit  0.40 margin      1.7 at (746.5300, 1273.8600) pass

The rail sets the limit, not the stack. The stack at 748.08 carries 0.484 mA
on two cuts a layer (0.24 mA a cut against 0.4), and 0.467 mA of it comes
along the rail from the west. The stacks of that rail carry 0.447, 0.386,
0.484, 0.229 and 0.227 mA from x = 730.08 to 766.08 um.

The solver ties a cell's supply pin to the rail at the edges of every pin
finger, so current from the whole 16.8 um pin reaches the rail at the finger
nearest the strongest stack. The node at x = 746.295 um sends 0.467 mA
towards the stack, more than ``b_add_q[14]`` draws alone. This fits the 1.1
trial with straps 8 um apart, which left 0.455 mA: a denser grid moves the
stacks, but the current still gathers at the finger nearest one of them.

Fix
---

``eco/grid_em.tcl`` finds the two registers by name, the ``VSS`` rail that
both touch, and the stacks on it. Between every two full stacks over the
registers it places one new stack from the rail up to Metal5, copied from an
existing stack (two cuts in each of Via1 to Via4, the Metal3 fill), at the
free point nearest the middle of the stretch that keeps a quarter pitch
(2.25 um) from the full stacks. A free point keeps the technology LEF's
spacing on Via1 to Metal5 to every shape of another net, read from the
database; a routed patch counts as a square of 0.7 um around its point,
since OpenROAD's Tcl cannot read its rectangle. A Metal5 strap, 1.0 um wide
like the core's Metal5 straps, runs over the rail from the full stack before
the first new stack to the one after the last, over their Metal5 pads, and
takes the new stacks' current to TopMetal1 through the existing TopVia1 cuts.

.. code-block:: text

   grid_em: VSS rail at y 1273.860 um, registers from x 744.960 to 762.240 um
   grid_em: no free room for a stack between x 739.080 and 748.080 um; in the way at 745.395 um: _28916_, net3981
   grid_em: stacks up to Metal5 at x 752.775, 760.185 um
   grid_em: Metal5 strap 1.000 um wide from x 747.350 to 766.810 um

West of the stack at 748.08 every point from x = 730.4 to 746.5 um is taken
by Metal2 and Metal4 wires that cross the rail and by two Metal3 wires on the
rail's own track, so no stack fits there without moving a signal wire. The
nearest points would move one net each, ``_28916_`` (Metal2 at x = 744.96
um) or ``net3981`` (Metal2 at x = 745.92 um). The two new stacks east of it
need no signal wire moved, and the Metal5 tracks over the rail are free from
x = 700 to 790 um. The ECO adds 11 shapes: 8 via arrays, 2 Metal3 fill
pieces and the strap.

Before the script we tried the same kind of shapes in a one-off copy of the
estimate for ``VSS`` alone (``build/scratch``, not part of the project). A
stack placed just east of the failing segment, at x = 746.7 um, joined the
same rail node as the stack at 748.08 and raised the segment to 0.611 mA,
hence the quarter-pitch rule. Stacks at 743.58 and 752.58 um with a strap
from 739.08 to 757.08 um gave 0.295 mA, but the one at 743.58 needs two
signal nets moved.

Results
-------

.. code-block:: text

   make grid-em-def                 # build/eco12/grid_em/grid_em.def and .gds
   make power-em-vectorless EM_VECTORLESS_DEF=build/eco12/grid_em/grid_em.def

.. code-block:: text

   check_power_em: VDD Metal1       0.4003 mA    0.9098 mA/um  limit  1.00 margin      1.1 at (752.0900, 1307.8800) pass
   check_power_em: VDD Via1         0.5227 mA    0.2613 mA/cut limit  0.40 margin      1.5 at (743.3450, 1300.3200) pass
   check_power_em: VSS Metal1       0.4254 mA    0.9668 mA/um  limit  1.00 margin      1.0 at (729.3950, 1273.8600) pass
   check_power_em: VSS Metal5       0.1365 mA    0.1365 mA/um  limit  2.00 margin     14.7 at (757.0800, 1273.8600) pass
   check_power_em: VSS Via1         0.4709 mA    0.2354 mA/cut limit  0.40 margin      1.7 at (729.8750, 1266.3000) pass
   check_power_em: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 layout
     - With the ECO
   * - Estimate run
     - ``make power-em-vectorless``
     - ``make power-em-vectorless EM_VECTORLESS_DEF=build/eco12/grid_em/grid_em.def``
   * - Metal1, worst segment, estimate
     - ``VSS`` 0.4670 mA, 1.061 mA/um, margin 0.94 at (746.295,
       1273.86), fails
     - ``VSS`` 0.4254 mA, 0.967 mA/um, margin 1.03 at (729.395, 1273.86)
   * - The segment that failed
     - 0.4670 mA
     - 0.2469 mA, margin 1.78
   * - Via1 to Via4, worst array, estimate
     - ``VDD`` 0.5227 mA on 2 cuts, margin 1.53 at (743.58, 1300.32), and
       ``VSS`` 0.4838 mA, margin 1.65 at (748.08, 1273.86)
     - ``VDD`` the same, ``VSS`` 0.4709 mA, margin 1.70 at (730.08,
       1266.30)
   * - Stacks of the rail from x = 748.08 to 766.08 um, Via1 current
     - 0.484, 0.229, 0.227 mA
     - 0.256, 0.250 (new), 0.118, 0.238 (new), 0.162 mA
   * - Metal5, worst segment, estimate
     - 0.0515 mA, margin 38.9
     - 0.1365 mA on the new strap, margin 14.7
   * - Drop at the crossings, estimate, ``VDD`` / ``VSS``
     - 0.34% / 0.81%
     - 0.34% / 0.81%
   * - Static drop, workload, ``VDD`` / ``VSS``
     - 0.026% / 0.028% (0.34 mV), record *Release 1.1*
     - 0.026% / 0.028% (0.339 mV), ``build/so_grid``
   * - Smallest EM margin, workload
     - 11.8, record *Release 1.1*
     - 11.8, ``make check-power-em POWER_IR=build/so_grid/ir``

Every element now holds the limit at the estimate. The worst Metal1 segment
is the next one of 1.1 on the same rail, beside the stack at 730.08 um, which
the ECO does not reach: 0.4383 mA in 1.1, 0.4254 mA now, 3% under the limit.
Its current comes from ``remap11769`` (``sg13g2_a21o_2``, 0.295 mA at the
estimate), a cell beside that stack.

The router's checker and sign-off see no rule broken and nothing cut off:

.. code-block:: text

   signoff run build/signoff_config/iqc_grid_em.toml --only grid,ir,routing -j 4 --out build/so_grid
   PASS  grid         7 of 7 items passed, 124 s
   PASS  routing      6 of 6 items passed, 296 s
   PASS  ir           2 of 2 items passed, 754 s
   drop/VSS  0.02825 % (at most 3), 0.339 mV at _54091_ (706.67, 600.772)

``build/signoff_config/iqc_grid_em.toml`` is ``signoff/iqc.toml`` with
``name = "iqc"`` and ``[files]`` ``def`` and ``gds`` on the ECO's outputs.
Sign-off reads the 1.2 RTL copy that ``design.json`` names, so ``make
eco-rtl`` has to run first. Without it the ir check stopped with ``there is
no file build/eco12/rtl/iqc_pkg.sv``. Sign-off's run of the kit's DRC deck
on the ECO's GDS of the whole block finds nothing, and the GDS holds every
shape of the DEF:

.. code-block:: text

   signoff run build/signoff_config/iqc_grid_em.toml --only drc -j 4 --out build/so_grid_drc
   PASS  drc          3 of 3 items passed, 572 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

``drt::check_drc`` over x = 700 to 800 um, y = 1240 to 1310 um finds no
marker on either layout. The kit's deck (``run_drc.py --mp=2
--disable_extra_rules --no_density``) on a clip of both GDS files over x =
700 to 800 um, y = 1230 to 1320 um gives the same 195 markers, every one of
them within 2 um of the clip's edge.

Applied to ``build/flow/eco/eco.odb`` in the layout tool and written as DEF,
the script gives the same 11 shapes as in openroad. The DEF written by
openroad differs from 1.1's final DEF in those 11 lines alone, and a second
``make grid-em-def`` gives the same DEF and GDS byte for byte. Sourced a
second time in one session, the script finds its stacks in place and adds
nothing (``grid_em: no stack added``).

Checks seen to fail
-------------------

- The script's free-room test rejects the middle of the stretch west of
  748.08 um and names the two nets in the way, as above. It stops with an
  error on registers that do not share a rail (``b_add_q[14]`` with
  ``b_add_i[15]``) and on a register name that the layout lacks.
- A stack placed by hand at x = 745.395 um, on top of those nets: the
  router's checker reports two Metal2 spacing markers against ``net3981`` and
  ``_28916_``, and the clipped run of the kit's deck reports the same two as
  ``M2.b``, while the ECO's own layout gives none.
- ``make power-em-vectorless`` on 1.1's layout fails, above.

Not run or not checked
----------------------

- The release ECO run itself: the script still has to be sourced in the 1.2
  ECO on the routed database, and ``tb/pending``, the README and the
  specification still describe the 1.1 grid.
- The full sign-off. Timing, antennas and LVS were not run, since only
  ``VSS`` shapes changed, nor the kit's extra DRC rules and density.
- ``drt::check_drc`` on the whole layout; sign-off's routing check covers it.
- ``checks/power_em.py`` knows no width or limit for Metal2 and Metal3 and
  fails on any supply segment there, so a Metal2 strap over the rail, which
  would double the rail under the registers, cannot be judged by it. The new
  shapes stay on layers that it judges, Metal5 at 1.0 um and via arrays of
  two cuts.
- The free-room test treats a patch as a 1.4 um square and spacing as a
  rectangle around each shape, so it rejects some points that would be legal.
  It does not check the ``ADJACENTCUTS`` rule of the cut layers; the
  router's checker does.
- The estimate still lumps each cell's current onto its pin fingers, so the
  figures next to a stack hold for that model, not for the current spread
  along the cell's rail.
