Release 2.0
===========

Release 2.0 is the block at 150 MHz (6.667 ns), a drop-in for release 1.2.
This record covers the runs that signed it off: the layout with the clock
schedule and the new grid together, the ECO margin that followed, the record
run, and the release run from a clean checkout.

Clock schedule and grid together
--------------------------------

The clock schedule (run record *Clock schedule of release 2.0*) and the rail
stacks (run record *Rail stacks of release 2.0 at the vectorless estimate*)
were made on separate layouts. Together, at commit ``dce0d22``, sign-off
read setup +0.077 ns (``build/so_main1``), all of it on one write into the
third correlation SRAM, from ``u_window.captured`` to ``A_DIN``. The ECO
stage had timed that path at +0.114 ns and stopped at its 0.1 ns margin.
The Metal5 bridges of the grid take tracks over half of every rail, and the
window's long write nets came out slower than on the clock schedule's own
layout.

.. code-block:: text

   eco_round 0
   setup_wns_before_ns 0.114
   figures: period_ns=6.667 setup_slack_ns=0.076994 hold_slack_ns=0.10613

The ECO stage now repairs setup to 0.25 ns (commit ``de8766b``). It takes
one round on the routed database and leaves every other figure as it was.

.. code-block:: text

   eco_round 1
   setup_wns_before_ns 0.114
   setup_wns_ns 0.243
   figures: period_ns=6.667 setup_slack_ns=0.26488 hold_slack_ns=0.10613

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` at ``a6c62e3`` removed ``build/flow``,
built the layout and views again, and ran sign-off and the own checks.

.. code-block:: text

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: bench_samples_per_kcycle=1000 bench_latency_cycles=13 synth_cells=41044
     die_area_um2=2.445e+06 core_area_um2=2.3785e+06 cell_area_um2=8.1065e+05
     wire_length_um=2.9373e+06 power_mw=53.696 period_ns=6.667
     setup_slack_ns=0.26488 hold_slack_ns=0.10613
   check_floorplan  pass  check_floorplan: all passed
   scan_shift       pass  scan_shift: all 8 chains shift
   four_state       pass  four_state: control outputs known in 1500 core and 547 bus cycles
   loop_slack       pass  loop_slack: PASS
   insertion_delay  pass  insertion_delay: PASS at both corners
   views            pass  check_views: PASS
   pin_table        pass  pin_table: PASS doc/pins.rst matches build/flow/views/iqc.lef (443 pins)
   spare_table      pass  spare_table: PASS doc/spares.rst matches build/flow/final/final.def (455 cells)
   power_sources    pass  check_power_sources: PASS
   power_em         pass  check_power_em: PASS
   power_em_vectorless pass  check_power_em: PASS
   bench_long       pass  bench_long: PASS, 3 runs
   bench_taps       pass  bench_taps: PASS, 2 runs

The worst setup path is a correlation SRAM's read, ``A_DOUT[0]`` of the
fourth into ``u_window.captured[144]``, now that the write has more. Hold is
+0.106 ns from ``sym_data[47]`` into its answer register at the fast
corner, and the least removal +0.111 ns, ``presetn`` into the bus side's
reset synchronizer in shift mode. The clocks check reads a port skew of
0.31 ns in functional mode and 0.41 ns in shift mode, both at the window's
late registers (DR30). The goal ``period_ns`` at most 6.667 passes.

Not run in this record: the kit's extra DRC rules and density (as in every
release, over 10,000 cells), and a crosstalk analysis.

Release run
-----------

A clean checkout of ``586e7c8`` (the design of ``a6c62e3``; the commits
between change documents and records only), with an empty build folder,
ran ``make signoff`` and then ``signoff run signoff/iqc.toml --release -j 8
--out build/release``.

.. code-block:: text

   make signoff:      SIGNOFF PASS iqc: 31 passed; not applicable: frozen, rebuilt, levels
   own checks:        13 of 13 pass (bench_long 354 s, bench_taps 616 s)
   signoff --release: SIGNOFF PASS iqc: 31 passed; not applicable: frozen, rebuilt, levels
                      release true, nothing left unrun
   figures: synth_cells=41044 cell_area_um2=8.1065e+05 wire_length_um=2.9373e+06
     power_mw=53.696 period_ns=6.667 setup_slack_ns=0.26488 hold_slack_ns=0.10613

Every figure equals the record run's, which the record check confirms. The
three mutant rows of ``tb/pending`` are project keys, which the lock's
pending row allows; no locked check is open.

CI (``make check``) in a fresh clone of ``a6c62e3`` with an empty home
folder passed its seven steps in 1,273 s: function 734 s, flow 372 s, place
check 74 s, equivalence 16 s, early sign-off 62 s, floorplan 13 s, scan shift
2 s.
