Release 2.1
===========

Release 2.1 is release 2.0 at lower power, a drop-in for 2.0 at 150 MHz.
This record covers the record run and the release run from a clean
checkout. The changes and their layouts are in the run records *Power of
release 2.1*, *Write path and late clock of release 2.1* and *Unit
equivalence of release 2.1*.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` at ``95a591c`` removed ``build/flow``,
built the layout and views again, and ran sign-off and the own checks. The
layout came out equal to the one of ``so_int3`` (same power, slack and
breakdown to the last digit), since the RTL and scripts had not changed.

.. code-block:: text

   SIGNOFF PASS iqc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   figures: synth_cells=40923 cell_area_um2=814566 wire_length_um=2937287
     power_mw=46.105 period_ns=6.667 setup_slack_ns=0.08494 hold_slack_ns=0.092266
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
   lockstep         pass  lockstep: PASS against c4c64c2 in [the simulator], 8 seeds of 500000 clk cycles
   power_breakdown  pass  power_breakdown: PASS, 47.248 mW

The goals ``period_ns`` at most 6.667 and ``power_mw`` at most 48.25 pass.
The lock check was not applicable in this run, because it ran in a folder
without the lock beside it; the release run below includes it. The worst
setup path runs from ``u_window.corr_read_ack`` to the crossing's response
register ``u_cdc.response[10]`` (+0.085 ns). Hold is +0.107 ns into
``u_gi_corr.a_operand[7]`` at the fast corner, and the least removal +0.092
ns, ``rst_n`` into the core's reset synchronizer in shift mode. The clocks
check reads a port skew of 0.08 ns in functional mode and 0.40 ns in shift
mode, at ``u_window.w2_first``.

.. list-table:: Record run against release 2.0's
   :header-rows: 1

   * - Figure
     - 2.0 (``a6c62e3``)
     - 2.1 (``95a591c``)
   * - Workload power, typical corner
     - 53.70 mW
     - 46.11 mW
   * - Internal / switching power
     - 34.94 / 18.74 mW
     - 28.30 / 17.79 mW
   * - Workload energy of the run (30,000 samples)
     - 15,262 nJ
     - 13,105 nJ
   * - Setup / hold
     - +0.265 / +0.106 ns
     - +0.085 / +0.092 ns
   * - Tap loop
     - +0.463 ns
     - +0.258 ns
   * - Insertion delay ``clk``, slow / fast
     - 2.045 / 0.847 ns
     - 2.198 / 0.945 ns
   * - Vectorless estimate, worst Metal1 segment
     - 389 mW, 0.301 mA
     - 345 mW, 0.360 mA
   * - IR drop, worse rail
     - 0.019%
     - 0.026%

Release run
-----------

A clean checkout of ``1fc995e`` (the design of ``95a591c``; the commits
between change documents, records, the unit equivalence targets and the
lockstep's summary line, none of which the layout or sign-off reads), with an
empty build folder and the lock beside it, ran ``make signoff`` and then
``signoff run signoff/iqc.toml --release -j 8``. The layout, the figures and
the breakdown came out equal to the record run's.

.. code-block:: text

   make signoff:  SIGNOFF PASS iqc: 31 passed; not applicable: frozen, rebuilt, levels
                  every own check passes (15), power_breakdown 47.248 mW
   --release:     SIGNOFF PASS iqc: 31 passed; not applicable: frozen, rebuilt, levels
                  release true, nothing unrun
   figures: synth_cells=40923 cell_area_um2=8.1457e+05 wire_length_um=2.9373e+06
     power_mw=46.105 period_ns=6.667 setup_slack_ns=0.08494 hold_slack_ns=0.092266

CI (``make check``) in a fresh clone of ``1fc995e`` with an empty home folder
passed its 8 steps in 1,093 s, with the release run on the same machine:

.. code-block:: text

   function     pass    623 s
   lockstep     pass     70 s
   flow         pass    269 s
   place-check  pass     58 s
   equivalence  pass     12 s
   early        pass     50 s
   floorplan    pass     10 s
   scan-shift   pass      1 s

Not run in this record: the kit's extra DRC rules and density (as in every
release, over 10,000 cells), and a crosstalk analysis.
