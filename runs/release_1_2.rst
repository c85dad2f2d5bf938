Release 1.2
===========

Release 1.2 is release 1.1's layout with a metal-only ECO. ``ADAPT_EN``
resets to 0 wherever the configuration is held, and ``ID`` reads
0x49514302. The frozen RTL in ``rtl/`` and the flow's scripts are those of
``cad047c``, so ``make gds`` rebuilds 1.1's final layout, and the change is
``eco/rtl_1_2.patch``, which ``make eco-rtl`` applies to a copy in
``build/eco12/rtl``. ``eco/metal_eco.tcl`` makes the change on 1.1's routed
database, and ``eco/grid_em.tcl`` adds the grid shapes of run record *Rail
stacks under the product registers for release 1.2* in the same stage.

The base is 1.1 itself: the clean build of ``make signoff`` below wrote a
``build/flow/final/final.def`` and ``final.gds`` byte for byte equal to
those of the 1.1 release run from a clean checkout of ``1a50736`` (sha256
``f430fa60...`` and ``005ac491...``), so the frozen check's start is 1.1's
released layout.

First ECO
---------

1.1's layout has no register that resets to 1, so synthesis kept the three
``ADAPT_EN`` registers as complements in reset-low flops. The ECO moves the
data input of the committed bit and of the core's copy from the inverted
held bit to the held bit itself, turns the inverter that this frees into the
complement for the committed bit's two readers, and gives the corrector's
slot copy a spare inverter for its one reader. ``ID`` gets a spare
multiplexer on each of the two local read data bits that change, selected by
the existing decode of index 0. The scan inputs stay on the flops' outputs,
so the chains shift as before. The stage took 4 s in the layout tool, with
no router violation and no antenna violation.

The first runs on that layout (``9c64b52``, without the grid change):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 106 s
   PASS  electrical   19 of 19 items passed, 145 s
   PASS  slack        42 of 42 items passed, 146 s
   figures: period_ns=7.3 setup_slack_ns=0.27525 hold_slack_ns=0.097466
   PASS  equiv        6 of 6 items passed, 22 s
   PASS  rtl          7 of 7 items passed, 196 s
         note: not a full proof: 80 of 19736 compare points rest on 20000 random cycles

The frozen check reported 0 cells added, removed, resized or moved, and 13
nets rerouted. ``equiv`` compares the ECO's netlist with a fresh synthesis
of the 1.2 RTL (40,342 cells at maximum effort, against 39,768 for the 1.1
RTL; the layout keeps 1.1's netlist). The equivalence checker proved the ECO's netlist equal
to the 1.2 RTL in 72 s (``make eqcheck`` with the base's synthesis stages),
and CI now repeats that proof on every landing.

A whole sign-off of that ECO with the 1.2 testbench (``build/so12_full`` at
``d81cc15``) gave ``SIGNOFF PASS iqc: 31 passed``, with the same figures.
Its mutant check still had the six survivors of 1.1 (the five listed ones
and the saturation compare that changes no output), since the runs for them
came later, and the own checks (``build/so12_checks``) passed but the grid at
the vectorless estimate, as in 1.1.

Testbench
---------

The testbench is no longer locked. Every case that ran the corrector wrote
no ``CTRL`` and relied on adaptation from reset, so on the 1.2 RTL seven of
eleven runs failed from case cycle 17 to 73. The cases now write ``CTRL``
first (``workload`` last, as firmware does), with the outputs of 1.1, and
the new run ``adapt_default`` checks the change after each kind of reset
(DR25). On the 1.1 RTL it fails, as do ``apb_resets`` and six case runs on
the ``ID`` read. Sign-off's faults check plants the 1.1 RTL under the 1.2
bench, which fails it.

Runs for the five mutants that survived 1.1's bench catch two of them
(``guard_change`` for mutant 20, ``apb_resets`` for mutant 90). The other
three reach the changed logic in the new scenarios but change no output, or
only the wait states of an APB read, and stay in ``tb/pending`` with the
reason. The end of ``fade`` writes ``FADE`` so that its capture falls among
the slots of four deciding samples, and fails when the logger's gated copies
load one cycle early or late. ``make -f tb/bench.mk bench-taps`` runs the RTL
at two and three taps against the model. Faults check: 5 of 5 caught
(``build/so12_faults2``).

Sign-off of release 1.2
-----------------------

``make signoff SIGNOFF_ARGS=--record`` at ``23b6656`` removed ``build/flow``
and ``build/eco12``, rebuilt 1.1's layout, ran the ECO with the grid change,
wrote its GDS and views and the synthesis of the 1.2 RTL, ran sign-off and
every own check on the ECO's final layout, and renewed ``runs/signoff.csv``:

.. code-block:: text

   signoff          pass  1299 s  SIGNOFF PASS iqc: 31 passed; not applicable: rebuilt, levels, record
   check_floorplan  pass     8 s  check_floorplan: all passed
   scan_shift       pass     1 s  scan_shift: all 8 chains shift
   four_state       pass     1 s  four_state: control outputs known in 1500 core and 547 bus cycles (1375 with output samples, 9 APB transfers ended)
   loop_slack       pass    35 s  loop_slack: PASS
   insertion_delay  pass    60 s  insertion_delay: PASS at both corners
   views            pass    89 s  check_views: PASS
   pin_table        pass     0 s  pin_table: PASS doc/pins.rst matches build/eco12/views/iqc.lef (443 pins)
   spare_table      pass     2 s  spare_table: PASS doc/spares.rst matches build/eco12/final/final.def (442 cells)
   eco_record       pass     0 s  eco_record: PASS doc/eco_1_2.rst matches the ECO
   power_sources    pass     4 s  check_power_sources: PASS
   power_em         pass     4 s  check_power_em: PASS
   power_em_vectorless pass   145 s  check_power_em: PASS
   bench_long       pass   359 s  bench_long: PASS, 3 runs
   bench_taps       pass   709 s  bench_taps: PASS, 2 runs

   figures: bench_samples_per_kcycle=1000 bench_latency_cycles=13 synth_cells=40342
            die_area_um2=2.445e+06 core_area_um2=2.3785e+06 cell_area_um2=7.9672e+05
            wire_length_um=2.9554e+06 power_mw=48.248 period_ns=7.3
            setup_slack_ns=0.27525 hold_slack_ns=0.097466

The frozen check passed 11 of 11 items (base layers, placement, ports, pins,
pin order, outline, clock tree, and TopVia1 to TopMetal2 unchanged), with 0
cells added, removed, resized or moved and 14 nets rerouted (the 13 signal
nets of the record and ``VSS``). The mutant check caught 28 of 30 and 18 of
20 in control logic (93% and 90%). Its survivors are mutants 23, 103 and 107
of ``tb/pending`` and mutant 30, which cannot change an output. The faults
check caught 5 of 5. The testbench's runs took 33.8 s. Coverage is 98.5% of
lines and 97.9% of branches.

.. list-table:: Release 1.1 against 1.2, both from ``make signoff`` on a clean build
   :header-rows: 1

   * - Figure
     - 1.1 (``cad047c``)
     - 1.2 (``23b6656``)
   * - Setup func / shift recovery
     - +0.2756 / +0.538 ns
     - +0.2753 / +0.537 ns
   * - Hold func / shift removal, fast corner
     - +0.101 / +0.0975 ns
     - +0.101 / +0.0975 ns
   * - Tap loop
     - +0.510 ns
     - +0.510 ns
   * - Insertion delay ``clk`` slow / fast, ``pclk`` slow / fast
     - 1.724 / 0.768, 0.839 / 0.358 ns
     - 1.724 / 0.768, 0.839 / 0.358 ns
   * - IR drop, worse rail, workload
     - 0.028% (0.34 mV)
     - 0.028% (0.34 mV)
   * - Worst Metal1 rail segment at the vectorless estimate
     - 0.467 mA, fails
     - 0.425 mA, margin 1.03
   * - Wire length
     - 2,954,730 um
     - 2,955,435 um (702 um of signal wire added, 19.5 um of Metal5 strap)
   * - Workload power
     - 48.264 mW
     - 48.248 mW
   * - Synthesized cells
     - 39,768
     - 40,342 (synthesis of the 1.2 RTL, for the equivalence check only)
   * - Mutants, all / control
     - 90% / 85%
     - 93% / 90%

Setup reads 0.3 ps less on the same worst path, from
``u_window.captured[113]`` to the first correlation SRAM's data input, which
the ECO does not touch; the cause of that last digit was not looked into.
Power is 0.02 mW lower, since the workload now starts adaptation when it
writes ``CTRL`` after its configuration, where 1.1 adapted from reset.

Release from a clean checkout
-----------------------------

The release was repeated from a clean checkout of ``00479d9``, which differs
from ``23b6656`` only in records, with an empty ``build/``:

.. code-block:: text

   make signoff
   signoff          pass  1370 s  SIGNOFF PASS iqc: 32 passed; not applicable: rebuilt, levels
   check_floorplan  pass     9 s  check_floorplan: all passed
   scan_shift       pass     1 s  scan_shift: all 8 chains shift
   four_state       pass     1 s  four_state: control outputs known in 1500 core and 547 bus cycles (1375 with output samples, 9 APB transfers ended)
   loop_slack       pass    32 s  loop_slack: PASS
   insertion_delay  pass    71 s  insertion_delay: PASS at both corners
   views            pass   128 s  check_views: PASS
   pin_table        pass     0 s  pin_table: PASS doc/pins.rst matches build/eco12/views/iqc.lef (443 pins)
   spare_table      pass     3 s  spare_table: PASS doc/spares.rst matches build/eco12/final/final.def (442 cells)
   eco_record       pass     1 s  eco_record: PASS doc/eco_1_2.rst matches the ECO
   power_sources    pass     3 s  check_power_sources: PASS
   power_em         pass     3 s  check_power_em: PASS
   power_em_vectorless pass   194 s  check_power_em: PASS
   bench_long       pass   507 s  bench_long: PASS, 3 runs
   bench_taps       pass   707 s  bench_taps: PASS, 2 runs

   signoff run signoff/iqc.toml --release -j 8
   SIGNOFF PASS iqc: 32 passed; not applicable: rebuilt, levels
   release: true

Every figure equals that of the record run, and its record check passed 17
of 17. sign-off refuses ``--release`` together with ``--record`` ("write it
in a run of your own"), so the record comes from the run above. CI (``make
check``) in a fresh clone of ``00479d9`` with an empty ``HOME`` passed its
8 steps in about 23 minutes, the ECO step (the base routed, the ECO on it,
the equivalence proof of its netlist against the 1.2 RTL) among them.

Not run: synthesis or timing at two or three taps (the block has one), the
kit's extra DRC rules and density (``decks.extra_rules`` false above 10,000
cells, as in 1.1), and any crosstalk analysis.
