Release 1.1
===========

Release 1.1 is the design of commit ``cad047c``: the RTL after the area
recovery (run record *Area recovery for release 1.1*), synthesis at maximum
effort, the outline frozen again at 1542.24 x 1542.24 um of core, spare
cells, the grid with TopMetal1 straps every 9 um a net, the shift-mode
removal repair and the ECO timed at each corner's RC corner. The testbench
is the locked one of release 1.0.

``make signoff SIGNOFF_ARGS=--record`` at ``cad047c`` rebuilt the level from
synthesis to GDS and the views on an empty ``build/flow``, ran sign-off and
every own check, and renewed ``runs/signoff.csv``:

.. code-block:: text

   signoff          pass  1016 s  SIGNOFF PASS iqc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan  pass     8 s  check_floorplan: all passed
   scan_shift       pass     1 s  scan_shift: all 8 chains shift
   four_state       pass     1 s  four_state: control outputs known in 1500 core and 547 bus cycles (1375 with output samples, 9 APB transfers ended)
   loop_slack       pass    32 s  loop_slack: PASS
   insertion_delay  pass    65 s  insertion_delay: PASS at both corners
   views            pass   124 s  check_views: PASS
   pin_table        pass     1 s  pin_table: PASS doc/pins.rst matches build/flow/views/iqc.lef (443 pins)
   spare_table      pass     1 s  spare_table: PASS doc/spares.rst matches build/flow/final/final.def (442 cells)
   power_sources    pass     6 s  check_power_sources: PASS
   power_em         pass     3 s  check_power_em: PASS
   power_em_vectorless FAIL   157 s  check_power_em: FAIL
   bench_long       pass   262 s  bench_long: PASS, 3 runs

   figures: bench_samples_per_kcycle=1000 bench_latency_cycles=13 synth_cells=39768
            die_area_um2=2.445e+06 core_area_um2=2.3785e+06 cell_area_um2=7.9672e+05
            wire_length_um=2.9547e+06 power_mw=48.264 period_ns=7.3
            setup_slack_ns=0.27559 hold_slack_ns=0.097479

The one own check that fails is the grid at the flow's vectorless estimate:

.. code-block:: text

   check_power_em: VSS Metal1       0.4670 mA    1.0614 mA/um  limit  1.00 margin      0.9 at (746.2950, 1273.8600) FAIL
   check_power_em: VDD Metal1       0.4003 mA    0.9098 mA/um  limit  1.00 margin      1.1 at (752.0900, 1307.8800) pass
   check_power_em: VDD Via1         0.5227 mA    0.2613 mA/cut limit  0.40 margin      1.5 at (743.3450, 1300.3200) pass

One ``VSS`` rail segment is over the limit, beside the correlator's product
registers, each of which the estimate gives up to 0.50 mA (0.54 mW), more
than a 0.44 um rail may carry from one cell. A trial with TopMetal1 straps
8 um apart instead of 9 left the same segment at 0.455 mA (1.033 mA/um), so
a finer grid does not cure it. It stands in ``tb/pending``. At the workload
every grid element keeps a margin of 11.8 or more.

Release from a clean checkout
-----------------------------

The release was repeated from a clean checkout of ``1a50736``, which differs
from ``cad047c`` only in documents, records and ``tb/pending``, with an empty
``build/``:

.. code-block:: text

   git clone ... && cd main
   make signoff
   signoff run signoff/iqc.toml --release -j 8 --out build/release

``make signoff`` gave the same sign-off verdict, now with the record check
against the committed ``runs/signoff.csv``, and the same own checks, with the
same failure of the grid check at the vectorless estimate (so the target
ends with an error):

.. code-block:: text

   signoff          pass  1039 s  SIGNOFF PASS iqc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   power_em_vectorless FAIL   142 s  check_power_em: FAIL
   bench_long       pass   232 s  bench_long: PASS, 3 runs

The release run then judged the same build against the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1071 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=39768 die_area_um2=2.445e+06 ... power_mw=48.264 period_ns=7.3
            setup_slack_ns=0.27559 hold_slack_ns=0.097479 ...
   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's release verdict does not judge the rows of ``tb/pending``, whose
keys are the project's own: the five mutants that survive the locked
testbench and the rail segment above. Both runs gave the figures of the
recorded run exactly, so the flow repeats from a clean checkout.

Figures of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Setup, slow corner, func / shift
     - +0.276 ns (window's SRAM write path) / +0.817 ns
     - sign-off slack
   * - Recovery, ``rst_n`` in shift mode
     - +0.538 ns, against the 7.30 ns bound of the ``pclk`` to ``clk``
       crossing (run record *Reset removal margin and spare cells*)
     - sign-off slack
   * - Hold, fast corner
     - +0.101 ns (``scan_in[2]`` to a capture register's scan input)
     - sign-off slack
   * - Removal of the reset pins
     - +0.097 ns (``rst_n`` in shift mode, fast corner); ``presetn``
       +0.188 ns at the typical corner, every other at least +0.33 ns
     - sign-off slack
   * - Tap loop
     - +0.510 ns
     - ``loop_slack.rpt``
   * - Insertion delay ``clk`` / ``pclk``, slow and fast
     - 1.724 / 0.839 ns, 0.768 / 0.358 ns
     - ``insertion_delay_*.rpt``
   * - Cells after synthesis, registers
     - 39,768, 6,041
     - sign-off size
   * - Placed cells, cell area, utilization
     - 48,595, 796,716 um2, 53.2%
     - sign-off placement
   * - Spare cells
     - 340 and 102 tie cells in 34 groups, 5,059 um2
     - ``doc/spares.rst``
   * - Workload power, typical corner
     - 48.26 mW
     - sign-off power
   * - Static IR drop, ``VDD`` / ``VSS``
     - 0.026% / 0.028%
     - sign-off ir
   * - Electromigration, workload / vectorless estimate
     - smallest margin 11.8 / one rail segment at 0.94
     - ``checks/power_em.py``
   * - Wire length, vias
     - 2.955 m, 387,413
     - sign-off routing
   * - DRC, LVS, antennas, router violations
     - none
     - sign-off
   * - Coverage, mutants
     - 98.5% lines, 97.9% branches; 90% and 85%
     - sign-off

Not run or not applicable: the kit's extra DRC rules, which sign-off leaves
out over 10,000 cells; ``frozen`` and ``rebuilt``, since no ECO
configuration or committed view is listed; ``levels``, since the block has
one level; ``faults``, since no project-specific fault is listed (each own
check was shown failing on its own bad input instead); the doubled-coupling
estimate of the clock tree, which was made on the 1.0 layout only.
