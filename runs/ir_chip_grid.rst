IR drop at the chip grid's crossings
====================================

Sign-off used to feed each supply net over its TopMetal1 pin shapes along
their whole length, and the flow's vectorless estimate fed the same straps
every 10 um. The chip reaches the straps only where its own TopMetal2 straps
cross them, so neither figure was the drop the chip will see. The chip grid
is now stated in the integration notes (Power): TopMetal2 straps 10 um wide,
one of each net every 100 um, ``VDD`` centred at 25 um and ``VSS`` at 75 um
above the die's bottom edge. ``flow/power_sources.py`` reads each net's
TopMetal1 straps from the final DEF and writes the crossings as sign-off's
feed points into ``signoff/iqc.sources.toml``, which ``signoff/iqc.toml``
now includes beside the locked limits.

Every run reads the routed layout of commit ``c089b81``
(``build/flow/final/final.def``, unchanged). The run fed over the pins used
the configuration of commit ``1a75831``, and the runs fed at the crossings
used commit ``cc214a7`` with this change.

.. code-block:: text

   make power-sources              # 748 VDD and 688 VSS crossings
   signoff run signoff/iqc.toml --only power,ir --out build/power/ir0 -j 4   # pins
   signoff run signoff/iqc.toml --only power,ir --out build/power/ir1 -j 4   # crossings
   make check-power-em POWER_IR=build/power/ir1/ir
   make check-power-sources        # list against the final layout

The vectorless figures come from ``flow/ir_estimate.tcl``'s steps repeated
in openroad on ``build/flow/cts/cts.def`` (activity 0.2 on the inputs, slow
corner), once with the flow's feed along the straps and once at the
crossings, with the solver's current output turned on. That script was a
one-off in ``build/power/est`` and is not part of the project.

Result
------

The drop hardly moves. Between two crossings 100 um apart a 3.0 um
TopMetal1 strap adds about 0.01 mV at the workload, while the drop is set by
the via stacks from Metal1 to TopMetal1 and by the rail ends at the west
edge. No change to the grid is needed for the 3% limit.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 514 s
           note: static, with ideal supplies: VDD at the 748 points of
           power.sources; VSS at the 688 points of power.sources
   drop/VDD  0.03375 % (at most 3), 0.405 mV at _049438_ (1326.83, 552.211)
   drop/VSS  0.040417 % (at most 3), 0.485 mV at _053735_ (29.26, 1197.97)

.. list-table::
   :header-rows: 1

   * - Figure
     - Fed over the TopMetal1 pins
     - Fed at the crossings
   * - Sign-off run
     - ``build/power/ir0``
     - ``build/power/ir1``
   * - Feed
     - 132 ``VDD`` and 129 ``VSS`` pin shapes
     - 748 ``VDD`` and 688 ``VSS`` points
   * - Workload power, typical corner
     - 59.709 mW
     - 59.709 mW
   * - ``VDD``, worst
     - 0.396 mV (0.033%)
     - 0.405 mV (0.034%)
   * - ``VSS``, worst
     - 0.476 mV (0.040%)
     - 0.485 mV (0.040%)
   * - ``VDD`` and ``VSS``, average
     - 0.091 mV, 0.091 mV
     - 0.096 mV, 0.097 mV
   * - Vectorless estimate, ``VDD`` (``build/power/est``)
     - 13.38 mV (1.239%)
     - 13.44 mV (1.244%)
   * - Vectorless estimate, ``VSS``
     - 13.19 mV (1.221%)
     - 13.40 mV (1.241%)
   * - Worst TopMetal1 segment, workload
     - 0.000 mA
     - 0.099 mA

The worst ``VSS`` point is a row of fill cells at y = 1198.26 um, x = 14 to
31 um. The rails west of the first ``VSS`` strap (x = 76.08 um) are fed from
that strap's stack alone, over up to 66 um. The worst ``VDD`` point lies
beside the stack at (1318.08, 551.88), which carries 0.031 mA, the most of
any stack, and its 12.8 ohm account for almost all of the 0.405 mV.

The vectorless estimate repeated in openroad gives 369 mW, where the flow's
own CTS stage reports 342 mW for the same settings and 1.21% on ``VDD`` and
1.24% on ``VSS``. Its worst points lie in the data path (326, 1233 and 697,
1508), not at the edge.

Electromigration
----------------

``checks/power_em.py`` takes the current of every segment from the solver,
the worst of each layer against the narrowest supply wire of that layer, and
the worst via array against its fewest cuts. It also sums the current that
leaves each feed point, which gives the chip's TopVia2 current per crossing.
The sums come to 49.758 and 49.757 mA, the workload's current of each net.

.. code-block:: text

   check_power_em: VSS Metal1       0.0498 mA    0.1133 mA/um  limit  1.00 margin      8.8 at (829.8500, 926.1000) pass
   check_power_em: VDD Via1         0.0306 mA    0.0044 mA/cut limit  0.40 margin     91.5 at (1317.5800, 551.8800) pass
   check_power_em: VDD TopVia1      0.0306 mA    0.0102 mA/cut limit  1.40 margin    137.3 at (1318.0800, 551.8800) pass
   check_power_em: VSS TopMetal1    0.0990 mA    0.0330 mA/um  limit 15.00 margin    454.3 at (76.0800, 1168.0200) pass
   check_power_em: VSS TopVia2      0.2100 mA    0.0420 mA/cut limit 10.00 margin    238.1 at (76.0800, 1175.0000) pass
   check_power_em: PASS

On the vectorless estimate the same check fails on Metal1:

.. code-block:: text

   check_power_em: VDD Metal1       0.8791 mA    1.9980 mA/um  limit  1.00 margin      0.5 at (849.3350, 1043.2800) FAIL
   check_power_em: VDD Via1         0.9014 mA    0.1288 mA/cut limit  0.40 margin      3.1 at (849.5900, 1043.2800) pass
   check_power_em: VSS Metal1       0.7309 mA    1.6611 mA/um  limit  1.00 margin      0.6 at (759.3400, 1477.9800) FAIL

40 ``VDD`` and 43 ``VSS`` rail segments, each within 7 um of a via stack,
carry more than 0.44 mA there, and the feed makes no difference (0.8823 mA on
the worst segment when fed along the straps). The kit's limits hold for the average
current over the product's life, which the workload represents, so the grid
is kept. The specification's Power grid section gives the full table.

Checks seen to fail
-------------------

- ``make check-power-sources`` with ``FINAL_DIR`` on a copy of the final DEF
  whose ``VDD`` strap at x = 1606.08 um was moved by 0.48 um: the list
  differs in 17 points and the target stops with an error.
- ``make check-power-em-fault`` appends a Metal1 segment of 0.5 mA to a copy
  of the currents: the check prints ``FAIL`` at 1.1364 mA/um and the target
  passes.
- ``flow/power_sources.py`` stops on a DEF without special nets, on a
  TopMetal1 wire with a bend, on TopMetal2 straps narrower than 2.0 um and on
  straps of the two nets closer than 5 um.

Not checked
-----------

- The chip's TopMetal2 straps and TopVia2 cuts are not in the model, since
  sign-off holds each feed point at the ideal supply. Their own drop is
  estimated in the integration notes.
- The solver joins each feed point to the nearest node of its strap, up to
  4.9 um from the crossing's centre.
- The estimate's openroad run is not the flow's own, and its power is 8%
  higher.
- The electromigration check assumes that the cuts of an array share the
  current evenly, and it uses 1.0 um for every Metal5 strap, including the
  2.0 um straps over the SRAM rows.
- Glitch power is left out of the workload's power, as sign-off notes.
- Only the power, ir and lock checks of sign-off ran.
